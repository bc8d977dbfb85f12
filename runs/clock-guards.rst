Trial run record: delay SRAM clock and band guards
==================================================

These runs looked for the cause of the short clock advance of three delay
SRAMs and measured what each global-placement band guard prevents and costs.
They ran on a trial branch while the base was closed on the kit's Liberty,
and their flow changes (each lane's clock gate fixed halfway towards its delay
SRAM before the tree, and the west guards released) are not in the frozen
base: the base at netlist freeze is run R10's layout, reproduced by run F1
(*Sign-off run record: netlist freeze F1*). Runs D0 to D2 here are the trial's
own and are not runs R11 to R13 of the run table.


Runs D0 to D2 take the netlist of commit ``86e5641`` (SHA-256
``cf8669f48901ff33…``, 123,506 cells, 15,345 flops), which synthesis wrote
from the platform's Liberty, through ``make final`` on 6 threads, each from
the floorplan; D1 and D2 went on through ``make gds``. Run D0 is the flow
as it stood. Run D1 fixes each lane's clock gate halfway towards its delay
SRAM before the tree and releases the band guards. Run D2, the trial's last,
keeps D1's lane gates and the guards of the east SRAM column. The experiments
(G1 to G12 and K1 to K4) ran in work folders of their own and stopped at
global route unless a final figure is given. A second run of D1's inputs
gave the same final DEF byte for byte.

Cause
~~~~~

After D0's tree every delay SRAM was already fed from its lane gate's own
output net, the earliest point of the gated subtree. The flow had left each
gate among the registers that it clocks, 700 to 1,400 um from the SRAM clock
pin, and the chain over that distance took 0.41 to 0.64 ns. The gate's output
arrived 0.21 to 0.49 ns before the target, so no tap of the subtree and no
buffer could reach it. The hop estimate of the ranking (0.16 ns, where the
trees showed 0.19 to 0.24 ns a hop) was not the cause, since the ranking ended
on the gate's output net in all four lanes.

.. list-table::
   :header-rows: 1

   * - Lane (run D0, after the tree, slow corner)
     - Gate at (um)
     - Gate to SRAM pin (um)
     - Gate clock pin (ns)
     - Gate output (ns)
     - SRAM clock pin (ns)
     - Chain
   * - 0
     - 1148, 227
     - 960
     - 0.917
     - 1.148
     - 1.622
     - 2 ``sg13g2_buf_8``
   * - 1
     - 1623, 518
     - 1,385
     - 0.535
     - 0.869
     - 1.512
     - 3 ``sg13g2_buf_16``
   * - 2
     - 1068, 1262
     - 790
     - 0.545
     - 0.865
     - 1.271
     - 2 ``sg13g2_buf_16``
   * - 3
     - 971, 1512
     - 700
     - 0.755
     - 1.034
     - 1.463
     - 2 ``sg13g2_buf_8``

The mean register arrival was 2.355 ns, so the target was 1.355 ns.

Lane gate placement
~~~~~~~~~~~~~~~~~~~

The gate can only move, since the delay SRAM has to stay on its own lane's
gated clock and the netlist may change by buffers alone. The tree builder
balances the gated registers against the others, so a gate nearer the SRAM is
clocked earlier, and the SRAM is fed from its output over a short chain.
A hook of the trial branch (``lane_gates.tcl``) did this before the tree, from the placed centre of
the gate's other loads. Advance is on the mean register arrival at the slow
corner after the tree; hold cells are those in front of the SRAM data,
address and control inputs, for the four delay SRAMs and the four statistics
SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane gate
     - Delay SRAM advance (ns)
     - Statistics SRAM advance (ns)
     - Setup after global route (ns)
     - Hold cells at SRAM inputs
   * - D0
     - where the placer left it
     - 0.73 to 1.08
     - 1.01 to 1.15
     - +0.087
     - 102 + 66
   * - K1
     - fixed at the SRAM clock pin before global placement
     - 1.00 to 1.23
     - 0.73 to 0.90
     - -0.031
     - 3 + 106
   * - K2
     - moved to the pin after placement, a buffer at the old centre takes
       the other loads
     - 0.86 to 1.18
     - 0.90 to 1.07
     - -0.019
     - not counted
   * - K3
     - fixed halfway from the centre to the pin, after D0's placement
     - 0.98 to 1.03
     - 0.80 to 0.93
     - +0.039
     - 0 + 150
   * - D1
     - as K3, guards released
     - 0.95 to 1.08
     - 0.87 to 0.94
     - +0.004
     - 3 + 205
   * - D2
     - as K3, east guards kept
     - 0.92 to 1.04
     - 0.84 to 1.04
     - +0.125
     - 4 + 78
   * - K4
     - as D1, with inverter pairs among the feed cells
     - 1.02 to 1.12
     - 1.10 to 1.16
     - -0.120
     - 1 + 190

K1 built each gate's whole subtree from the core edge and overshot the
advance in lanes 1 and 2. Carried to the final layout it read -0.085 ns of
setup in the flow, and the timing ECO left -0.341 ns. In K2 the tree builder
balanced the SRAM behind the trunk, so the gate's subtree offered lanes 1 to 3
taps only about 0.6 ns early or up to 0.2 ns late. K3 landed all four delay SRAMs
within 0.03 ns of the plan and was kept. In K4 inverter pairs cut the chains
to the statistics SRAMs by about 0.2 ns after the tree, but they routed faster
still, to 1.24 to 1.38 ns at the final layout, and that layout missed setup by
0.213 ns after the timing ECO on a lane-0 centroid path
(``u_centroid.quarter_error``), so the buffer-only chains stay.

Whatever the gate's place, the statistics SRAMs lie 1,900 to 2,200 um of
chain from the clock pin, and the tree's latency moved between 1.87 and 2.36 ns
from run to run (runs D0, D1, G1 to G9 and K1 to K3). After a short tree their
advance falls below 1.0 ns with the placement's wire estimates, though the
final layout restores it.

Band guards
~~~~~~~~~~~

The guards closed four boxes of rows during global placement: lane 0's rows
in the east SRAM column, lane 1's and lane 2's in the west column, and lane
3's in the east column, 0.76 mm2 in all. After placement in run D0 each box
held cells on 1.2 to 1.6% of its area. Runs G1 to G5 release all guards or one
at a time on D0's seed, G6 to G9 compare all against none on two more seeds
(``-random_seed`` of global placement), and G10 to G12 keep the east guards
alone, on the three seeds, with the lane gates moved as in D1 (G10 is run
D2's own global route). Crossing nets
are those with all pins in one SRAM column on both sides of a band, which must
run round its inner end. Overflow is in tracks over the global router's reduced
capacity, at the first routes and after its last round. The slack and loop-1
figures come from the stage reports after the repairs at global route, for the
worst lane.

.. list-table::
   :header-rows: 1

   * - Run
     - Guards kept
     - Seed
     - Overflow: first routes, end, rounds
     - Setup after global route (ns)
     - Loop 1, decision and update (ns)
     - Crossing nets
     - Delay SRAM advance after global route (ns)
   * - D0
     - all
     - 1
     - 6,880, 0, 4
     - +0.087
     - 1.039, 0.254
     - 171
     - 0.87 to 1.15
   * - G1
     - none
     - 1
     - 7,646, 0, 6
     - -0.029
     - 1.085, 0.099
     - 196
     - 0.75 to 0.97
   * - G2
     - lanes 1 to 3
     - 1
     - 7,649, 0, 17
     - -0.024
     - 1.254, 0.093
     - 189
     - 0.59 to 1.10
   * - G3
     - lanes 0, 2, 3
     - 1
     - 7,077, 0, 10
     - +0.075
     - 1.169, 0.115
     - 147
     - 0.72 to 0.96
   * - G4
     - lanes 0, 1, 3
     - 1
     - 4,725, 0, 6
     - -0.064
     - 0.971, 0.197
     - 121
     - 0.59 to 0.86
   * - G5
     - lanes 0 to 2
     - 1
     - 7,448, 9, 24
     - -0.067
     - 1.188, -0.067
     - 175
     - 0.64 to 0.85
   * - G6
     - all
     - 2
     - 8,897, 0, 8
     - -0.193
     - 1.213, 0.069
     - 219
     - 0.80 to 1.08
   * - G7
     - none
     - 2
     - 8,564, 1, 24
     - -0.144
     - 1.193, -0.038
     - 203
     - 0.89 to 1.03
   * - G8
     - all
     - 3
     - 7,872, 0, 7
     - -0.024
     - 0.859, -0.023
     - 180
     - 0.71 to 0.92
   * - G9
     - none
     - 3
     - 6,258, 2, 25
     - +0.059
     - 1.090, 0.107
     - 135
     - 0.78 to 1.07
   * - G10
     - lanes 0 and 3, lane gates moved
     - 1
     - 3,876, 0, 5
     - +0.125
     - 0.965, 0.160
     - -
     - 1.02 to 1.13
   * - G11
     - lanes 0 and 3, lane gates moved
     - 2
     - 4,196, 0, 5
     - -0.006
     - 1.100, 0.080
     - -
     - 1.07 to 1.14
   * - G12
     - lanes 0 and 3, lane gates moved
     - 3
     - 3,793, 0, 5
     - -0.009
     - 1.025, 0.177
     - -
     - 1.00 to 1.13

Released, a guard's box filled to 51 to 72%, with registers of its own lane or
of the lane next to it on the same side of the band (lanes 1 and 2 share the
west boxes). Only G1 put registers across a band, 99 of lane 3's under band 1
in lane 2's rows, and its crossing nets stayed within the range with guards.
The east guards are the ones that routing missed. Released alone, lane 3's
guard (G5) left 9 tracks over after 24 rounds, at the inner end and the outer
corner of the top edge of lane 3's 256x64, and with all guards released two of
three seeds (G7, G9) left 1 and 2 tracks at the same corners. Lane 0's guard
released alone (G2) took 17 rounds to clear, tightest at the inner end of lane
0's 256x64. The west guards only added to the first overflow: with the east
guards alone the first routes overflowed by 3,793 to 4,196 tracks and cleared
in 5 rounds on every seed, against 6,880 to 8,897 and 4 to 8 rounds with all
four. Setup after global route spread from -0.19 to +0.13 ns with no order by
guard. The trial keeps the east guards (``BAND_GUARD_LANES`` = 0 3) and
releases the west ones, which held 0.33 mm2 at the west edge between lanes 1
and 2. Run D1 had released all four. That decision took the overflow before
the router's last round (1 to 9 tracks in every run) for the end figure, and
the end figures above led to G10 to G12 and run D2.

Runs D1 and D2
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D0
     - Run D1
     - Run D2
   * - overflow at global route: first routes, end, rounds (tracks)
     - 6,880, 0, 4
     - 7,793, 0, 5
     - 3,876, 0, 5
   * - setup and hold after global route, flow (ns)
     - +0.087, +0.075
     - +0.004, +0.011
     - +0.125, +0.066
   * - loop 1 after global route, worst decision and update (ns)
     - 1.039, 0.254
     - 0.926, 0.032
     - 0.965, 0.160
   * - detailed route and ECO violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup and hold, final, flow extraction (ns)
     - +0.193, +0.049
     - +0.159, +0.085
     - +0.174, +0.076
   * - setup, ECO model, before and after the ECO (ns)
     - -0.080, +0.018
     - -0.427, +0.039
     - -0.335, +0.036
   * - setup and hold at sign-off (``--only slack``, ns)
     - +0.021, +0.042
     - +0.081, +0.052
     - +0.103, +0.087
   * - loop 1 at sign-off, decision and update (ns)
     - 0.503 to 0.991, 0.177 to 0.269
     - 0.524 to 0.732, 0.225 to 0.344
     - 0.662 to 0.844, 0.337 to 0.384
   * - equivalence of the final netlist (``make equiv-final``)
     - not run
     - passed (111 s)
     - passed (135 s)
   * - clock buffers of the tree, ``clk_core``
     - 3,081
     - 3,713
     - 4,305
   * - mean register arrival, after the tree and final (ns)
     - 2.355, 2.264
     - 1.976, 1.881
     - 1.961, 1.900
   * - hold cells at SRAM inputs, delay + statistics
     - 102 + 66
     - 3 + 205
     - 4 + 78
   * - nets round a band
     - 171
     - 196
     - 84
   * - placement density in 40 um bins: median, bins under 20%, bins over 85%
     - 74.2%, 485, 491
     - 68.3%, 245, 221
     - 69.7%, 309, 228
   * - standard-cell area without fill (mm2)
     - 2.449
     - 2.430
     - 2.460

.. list-table::
   :header-rows: 1

   * - SRAM clock advance (ns), slow and fast
     - D0 after the tree
     - D0 final
     - D2 after the tree
     - D2 final
   * - lane 0 256x48
     - 0.733, 0.261
     - 0.818, 0.315
     - 1.042, 0.440
     - 1.062, 0.418
   * - lane 1 256x48
     - 0.843, 0.285
     - 0.983, 0.372
     - 0.924, 0.391
     - 0.966, 0.384
   * - lane 2 256x48
     - 1.084, 0.416
     - 1.138, 0.433
     - 0.966, 0.411
     - 0.974, 0.385
   * - lane 3 256x48
     - 0.892, 0.352
     - 0.948, 0.364
     - 1.034, 0.429
     - 1.058, 0.416
   * - lane 0 256x64
     - 1.043, 0.355
     - 1.178, 0.446
     - 0.916, 0.296
     - 1.114, 0.426
   * - lane 1 256x64
     - 1.012, 0.368
     - 1.133, 0.444
     - 1.038, 0.349
     - 1.226, 0.472
   * - lane 2 256x64
     - 1.034, 0.364
     - 1.163, 0.448
     - 0.903, 0.287
     - 1.103, 0.422
   * - lane 3 256x64
     - 1.146, 0.433
     - 1.305, 0.527
     - 0.835, 0.234
     - 1.067, 0.404

D2 fixes the lane gates at (564, 280), (852, 707), (536, 1138) and
(573, 1527) um, halfway from their loads' centres, and feeds each delay SRAM
from the gate's output over one or two buffers. The delay SRAMs get 0.92 to
1.04 ns after the tree and 0.97 to 1.06 ns at the final layout, and their
inputs shed all but 4 of their 102 hold cells. Lanes 1 and 2 fall 0.08 and
0.03 ns short after the tree.
The statistics SRAMs get 0.84 to 1.04 ns after the tree, with the placement's
estimates for their long chains, and 1.07 to 1.23 ns at the final layout. Their
inputs carried 78 hold cells in D2, 66 in D0 and 205 in D1. Those inputs
are driven from the ungated registers, which the final extraction puts 0.07 to
0.26 ns before the lanes' gated registers, depending on the run (D2: 1.768 ns
against 1.915 to 1.961 ns), so the advance that their hold sees is smaller
than the advance on the mean. At sign-off D2 keeps 0.103 ns of setup and 0.087 ns of
hold, and D1 kept 0.081 and 0.052 ns, against 0.021 and 0.042 ns for D0.
Loop 1's worst lane gained 0.16 ns in both halves over D0, but stays short of
the 1 ns that the late change needs. The rows between lanes 1 and 2
on the west edge carry 70 to 73% of cells in D2, with only the east guards'
rows empty. The committed pictures show the frozen base, with all four guards.
