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

Open points
-----------

* Loop 1 keeps 0.725 ns in its worst lane, short of 1 ns.
* Three delay SRAMs get 0.66 to 0.80 ns of clock advance, below the planned
  1.0 ns, so their inputs carry hold cells.
* The placement figure before the tree is no guide: the same netlist gave
  -2.634 ns after placement repair with a bound of 4.85 ns (runs R3 to R6 and
  R8) and -0.095 ns with 4.6 ns (run R7), while the tree stage repairs both.
  Repair's new cells that land over a stacked SRAM pair are legalized to either
  side of it.
* The flow's own final report read -0.002 ns for run R7, where sign-off passes.
