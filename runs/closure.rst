Routed layout run record: SRAM clock feed and loop 1
====================================================

These runs take the retimed decision unit of run L1 (*Loop-1 timing run
record*) through the whole layout flow. All of them start from the same
synthesized netlist (SHA-256 ``01d45a0688813906…``, LANES = 4, 120,890 cells,
117,902 logic cells, 15,345 flops) and differ only in the layout settings named
below. Run R3 started from an empty ``build/``; the others restarted from the
stage whose inputs changed, in a work folder of their own. Sign-off figures
come from ``signoff run --only slack,electrical,clocks,sdc,constrained`` on the
final DEF with sign-off's own extraction, and the loop-1 figures from ``make
loop1-report`` on that extraction, with the layout platform's slow Liberty that
sign-off and the flow read.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Threads
     - Flow setup WNS, final (ns)
     - Sign-off setup WNS (ns)
     - Loop-1 slack at sign-off (ns)
     - Equivalence of the final netlist
   * - R3
     - loop-1 bound of 4.85 ns in placement repair (``constraints/margin.sdc``)
     - 8
     - 0.458
     - passed
     - 0.370 to 0.491
     - failed: four ``A_CLK`` pins
   * - R4
     - delay SRAMs fed through a copy of their lane's clock gate
     - 8
     - 0.419
     - not run
     - not run
     - not decided after 34 minutes
   * - R5
     - as R4, and the loop-1 bound of 4.75 ns also in the tree and global
       route repairs
     - 6
     - 0.086
     - passed
     - 0.575 to 0.817
     - not run
   * - R6
     - as R5, but delay SRAMs fed from their own gated subtree
     - 6
     - 0.070
     - -0.021 (1 endpoint)
     - 0.717 to 0.858
     - passed (141 s)
   * - R7
     - as R6, bounds of 4.6 ns in placement and 4.4 ns after it
     - 6
     - -0.002
     - passed
     - 0.725 to 0.915
     - passed (134 s)
   * - R8
     - as R6, with the bound in placement repair alone (R3's settings and
       R6's SRAM feed)
     - 8
     - 0.379
     - passed
     - 0.176 to 0.317
     - passed (110 s)
   * - R9
     - as R7, and the timing ECO on the routed database, setup to 0.1 ns (see
       `Timing ECO on the routed database`_)
     - 6
     - 0.102 (ECO model)
     - passed
     - 0.725 to 0.915 (decision), 0.168 to 0.250 (update)
     - passed (118 s)
   * - R10
     - as R9, with loop 1's update half bound to 0.6 ns in the ECO
     - 6
     - 0.101 (ECO model)
     - passed (+0.159)
     - 0.724 to 0.913 (decision), 0.395 to 0.433 (update)
     - passed (92 s)

Delay SRAM clock
----------------

Sign-off's ``equiv`` check failed on run R3 with 4 of 2,000 macro inputs
different from the synthesized netlist, the ``A_CLK`` pins of the four delay
SRAMs. The project's own equivalence check of the final netlist
(``make equiv-final``) found the same points in 246 s. The SRAM clock feed
(``flow/sram_clock.tcl``) had walked the ``clk_core`` tree from the port and
stopped at clock gates, so it fed every SRAM from the ungated tree. The delay
SRAM runs on its lane's gated clock in the RTL, and the layout would have kept
it clocked while the lane is disabled.

Run R4 fed each delay SRAM through a copy of its lane's gate with the same
enable and test enable. The equivalence check of that netlist had not ended
after 34 minutes, with the machine loaded, and the change adds a gate that the
RTL does not have. Run R6 instead feeds each delay SRAM from a net of its own
lane gate's subtree, so that the netlist changes by buffers alone, and the
check passed in 141 s. The statistics SRAMs run on the ungated clock and keep
their feed from the ungated tree.

The gated subtree starts later than the ungated tree, so the delay SRAMs now
get less advance than the planned 1.0 ns:

.. list-table::
   :header-rows: 1

   * - SRAM (run R6, at the tree)
     - Arrival (ns)
     - Advance on the mean of 2.219 ns
   * - lane 0 256x48
     - 1.416
     - 0.80
   * - lane 1 256x48
     - 1.442
     - 0.78
   * - lane 2 256x48
     - 1.555
     - 0.66
   * - lane 3 256x48
     - 1.219
     - 1.00
   * - 256x64 of lanes 0 to 3
     - 1.204 to 1.253
     - 0.97 to 1.02

Below 0.87 ns the SRAM inputs need hold cells, which the tree stage's hold
repair adds.

Loop 1
------

Loop 1 keeps 0.96 to 1.08 ns after placement in run R3, but only 0.370 to
0.491 ns at sign-off. The tree and global-route repairs work without the bound,
and their power recovery and sizing take back what placement gave. The worst
path of run R5, in lane 2, runs from ``u_phase.d_angle[15]`` through 32 cells
to ``u_centroid.pending_error[0]``. Its data path takes 5.28 ns with the kit's
newer Liberty, against about 4.7 ns at placement, and the launch and capture
clocks differ by 0.10 ns after pessimism removal::

   2.331   g_lane[2].u_lane.u_phase.d_angle[15]$_DFF_PP0_/CLK (sg13g2_sdfrbp_2)
   7.607   g_lane[2].u_lane.u_centroid.pending_error[0]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
   7.941   data required time
   0.335   slack (MET)

Run R5 keeps the bound through the tree and global-route repairs and their
power recovery (``flow/grt_start.tcl`` sets it, ``flow/grt_reports.tcl``
removes it) and gains 0.2 to 0.3 ns. The other paths then get less of the
repairs' margin: run R6 misses setup at sign-off by 0.021 ns on one CORDIC
endpoint (``g_lane[1].u_lane.u_polar.out_angle[13]``). Run R7 tightens the
bounds to 4.6 ns in placement and 4.4 ns after it. Its placement repair ends at
-0.095 ns, where the looser bound had left -2.634 ns, its final netlist passes
setup and hold at sign-off, and loop 1 keeps 0.725 to 0.915 ns. Run R8, with
the bound in placement alone, shows again what the later bound is worth: 0.176
to 0.317 ns.

.. list-table::
   :header-rows: 1

   * - Lane (run R7, sign-off extraction)
     - Loop-1 slack (ns)
     - Worst endpoint
   * - 0
     - 0.806
     - ``u_centroid.pending_ring_radius[14]``
   * - 1
     - 0.915
     - ``u_centroid.pending_ring_radius[15]``
   * - 2
     - 0.836
     - ``u_centroid.pending_error[1]``
   * - 3
     - 0.725
     - ``u_centroid.pending_error[6]``

The project settles on run R7's settings. Three layout attempts (the bound in
placement alone, the bound through every repair, and the tighter bound) have
missed the 1 ns, so ``loop1-report`` stands in ``signoff/pending`` with its
best figure. A further gain needs the decision path itself shortened.

The first loop-1 figures were taken with the kit's newer Liberty
(``libs.ref``, revision 0.1.4), which the flow and sign-off do not read. They
were 0.2 ns lower than those above and are not used. Synthesis still reads
that Liberty.

Timing ECO on the routed database
---------------------------------

Runs R9 and R10 add a stage between routing and fill (``flow/eco_repair.tcl``,
``make eco``). It reads a copy of run R7's first routed database (the flow
reran from the floorplan, since its settings file changed, and gave R7's routed
DEF byte for byte) and times it with the wires extracted as sign-off extracts
them: the technology LEF's via resistances (20 ohm a cut on Via1 to Via4,
where the platform's estimate settings leave 2 ohm), and 1.12 and 0.88 times
the nominal capacitance at the slow and fast corners, the RC corners that
sign-off uses. On R7's database this model reads the worst setup slack at
-0.045 ns where sign-off read +0.005 ns, and loop 1's decision half at 0.704
ns where sign-off read 0.725 ns.

The stage repairs by resizing, pin swaps and buffers, with the clock trees
left as they are, legalizes the changed cells around the others, which stay
locked, and routes again every net on a changed cell. Each trial below started
from the same copy of R7's database and took about two minutes. Loop 1 has two
halves: the decision, into the stage-C registers, and the update, from the
pending-write register ``P`` into the table in the same cycle. The update half
was first read in run R9's sign-off (see below); trials T1 to T6 report only
the decision half.

.. list-table::
   :header-rows: 1

   * - Trial
     - Loop-1 bound
     - Moves; area per period
     - Cells changed
     - Setup WNS after (ns, ECO model)
     - Loop 1 after, decision / update (ns, ECO model)
   * - T1
     - decision, 1.08 ns of slack (5.17 ns)
     - size, swap, buffer, unbuffer; default
     - 0
     - -0.043
     - 0.699 / -
   * - T2
     - decision, 1.08 ns
     - as T1; 20
     - 0
     - -0.042
     - 0.700 / -
   * - T3
     - decision, 1.08 ns
     - as T1 and remap; 30
     - 0
     - -0.042
     - 0.700 / -
   * - T4
     - decision, 0.9 ns (5.35 ns)
     - size; 20
     - 0
     - -0.045
     - 0.704 / -
   * - T5
     - none; setup margin 0.05 ns
     - as T1; 20
     - 6
     - +0.062
     - 0.704 / -
   * - T6 (run R9)
     - none; setup margin 0.1 ns
     - as T1; 20
     - 15
     - +0.102
     - 0.704 / 0.095 before
   * - T7
     - update, 1.08 ns, to every end, with the setup margin in the same
       repair
     - as T1; 20
     - 107
     - -0.045
     - 0.703 / 0.322
   * - T8
     - update, 1.08 ns, to register ends, then setup to 0.1 ns
     - as T1; 20
     - 159
     - +0.102
     - 0.703 / 0.336
   * - T9 (run R10)
     - update, 0.6 ns (5.65 ns), to register ends, then setup to 0.1 ns
     - as T1; 20
     - 184
     - +0.101
     - 0.703 / 0.364

With the decision half bound, the repair found no move on the 134 to 153
endpoints below the bound that gained what it cost, even with the area per
period raised to 30 and logic rebuilding allowed; with the default area per
period it also took back every move on the other paths. T1 to T3 still
rerouted the 585 nets that the repair had touched and taken back. This is the
fourth attempt at the decision half, after the bound in placement alone, the
bound through every repair and the tighter bound: sizing on the routed,
extracted database has nothing left to give on run R7's decision path, whose
cells the earlier bounds had already sized.

The update half starts at ``pending_entry``, whose ``Q_N`` drives an
``sg13g2_inv_1`` with a load of 0.16 pF and a slew of 0.84 ns at sign-off
(run R9, lane 1, into ``neighbour_angle[17]``), and the earlier repairs, which
bound only the decision half, had left it. In T7 the bound from ``P`` also
reached the scan outputs behind it, which took the repair's effort, and the
setup margin went unmet; T8 bounds register ends only and repairs setup in a
second pass. A bound of 0.6 ns (T9), which the repair can nearly reach, gains
more than the 1.08 ns bound, under which 4,174 endpoints miss and the repair
stops early.

Run R9 keeps T6's settings; run R10 keeps T9's (``ECO_*`` in
``flow/config.mk``). Both leave no routing or antenna violation, and hold as
it was. Their whole sign-off runs are recorded in *Sign-off run record: routed
layouts R9 and R10*.

One Liberty at every step
-------------------------

Synthesis reads the kit's Liberty (``libs.ref``, revision 0.1.4), while the
layout, the timing ECO and sign-off read the flow platform's (revision 0.1.3).
Two rebuilds tried synthesis on the platform's files, with every other script
as in run R10 and the core held at its frozen size (``OUTLINE_CORE``, since the
new netlist is 2.2% larger in cell area and the outline is now locked):

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Cells
     - Setup after the timing ECO (ns)
     - Loop 1, decision / update (ns)
   * - R10
     - kit's Liberty
     - 120,890
     - +0.101
     - +0.703 / +0.364
   * - R11
     - platform's Liberty
     - 123,506
     - -0.346
     - +0.314 / -0.192
   * - R12
     - platform's Liberty, high effort
     - -
     - -0.320
     - +0.741 / -0.049

The figures are the ECO stage's own, with sign-off's extraction. In R11 the
worst paths are lane 3's loop-1 copies of the error (``quarter_error``), which
the loop-1 report does not name, and the update half. The repair found no
move that closed them. Synthesis was therefore returned to the kit's Liberty,
so that the base rebuilds as run R10, and the item stays open in
``signoff/pending``.

Open points
-----------

* Loop 1 keeps 0.724 ns in its decision half and 0.395 ns in its update half
  in the worst lane (run R10), short of 1 ns. The decision half did not move in
  four layout attempts, and the decision path itself has to be shortened for
  more.
* Three delay SRAMs get 0.66 to 0.80 ns of clock advance, below the planned
  1.0 ns, so their inputs carry hold cells.
* Synthesis reads a newer Liberty than the layout and sign-off. With the same
  files at every step, runs R11 and R12 missed setup after the timing ECO.
* The loop-1 report names the ``pending_*`` and ``stage_*`` registers, not
  the error copies ``quarter_error`` that close the same loop, so their slack
  is only bounded by the design's worst (+0.159 ns at sign-off of R10), not
  checked against the loop-1 provision.
* The placement figure before the tree is no guide: the same netlist gave
  -2.634 ns after placement repair with a bound of 4.85 ns (runs R3 to R6 and
  R8) and -0.095 ns with 4.6 ns (run R7), while the tree stage repairs both.
  Repair's new cells that land over a stacked SRAM pair are legalized to either
  side of it.
* The flow's own final report read -0.002 ns for run R7, where sign-off passes:
  the flow's extraction uses the platform's 2 ohm vias and nominal
  capacitance. The ECO stage extracts as sign-off does.
