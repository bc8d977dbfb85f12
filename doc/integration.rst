Integration notes
=================

Mudskipper-CPR is delivered as one hardened block, ``mudskipper_cpr``, with
``LANES = 4``. In revision 1.2 its die is 2554.56 x 1837.08 um, its signal
pins lie on the west, east and south edges, and its supplies are TopMetal1
straps. This page tells you what the chip must provide around the block and
how to build the views that you integrate. The ports and registers are in the
interface description and the behaviour in the specification.

The base layout of revision 1.2 is run K20, synthesized from the revision's
RTL and laid out with the flow and settings of release 1.1 in the same
outline, and its whole sign-off, run S20, passed. The release run H3 rebuilt
K20 byte for byte from a clean checkout and passed the base's whole sign-off
under the release bars. The late change, revision
``mudskipper_cpr_eco``, is trial U21, made on K20's routed database, which H3
also rebuilt byte for byte. Run V6
built the base's views from K20's final DEF, and run V7 those of the late
change from U21. Each figure below names the run that made it.

Pins and edges
--------------

The block's west edge faces the frame-sync neighbour across the LDPC decoder,
its east edge the soft demapper, and its south edge the AHB-Lite fabric. The
lanes are horizontal strips stacked from south to north. Each lane's ``sym_``
and ``freq_`` pins lie on the west edge within that lane's strip and its
``dem_`` pins on the east edge within the same strip, so you can route every
lane straight across. Every pin is 0.20 um wide and 0.72 um deep and touches
the die edge. The positions below are the pin centres in the abstract of run
V6. The ECO revision's abstract (run V7) has the same pins at the same
places.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um from the die's south-west corner)
   * - ``sym_*`` and ``freq_estimate`` of lanes 0, 1, 2 and 3
     - west
     - Metal3
     - y 24.36 to 330.96, 599.34 to 905.52, 931.56 to 1238.16 and 1506.54 to
       1812.72
   * - ``clk_core``, ``rst_core_n``
     - west
     - Metal3
     - y 921.06 and 916.02, at the boundary of lanes 1 and 2
   * - ``dem_*`` of lanes 0, 1, 2 and 3
     - east
     - Metal3
     - y 26.46 to 328.86, 601.86 to 903.42, 933.66 to 1236.06 and 1509.06 to
       1810.62
   * - ``ahb_*``, ``clk_fabric``, ``scan_en``, ``scan_mode``, ``scan_in[15]``,
       ``scan_out[15]``
     - south
     - Metal4
     - x 1181.28 to 1375.20
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - south
     - Metal4
     - x 93.60 to 2460.96, spread along the edge

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline,
so the chip reaches the pins at the edges and routes over the block on
TopMetal2 alone.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup and hold
   * - ``clk_core``
     - west
     - 6.25 ns (160 MHz)
     - 40 ns (25 MHz)
     - 0.1875 ns (1.2 ns in ``shift``) and 0.05 ns
   * - ``clk_fabric``
     - south
     - 12.5 ns (80 MHz)
     - 40 ns (25 MHz)
     - 0.375 ns (1.2 ns in ``shift``) and 0.05 ns

The two clocks are asynchronous to each other. The ``clk_fabric`` period must
exceed 1.5 ``clk_core`` periods (the rated clocks keep one ``clk_core`` period
in hand), because the register block clears the data held for the lanes two
``clk_fabric`` edges after ``ahb_hresetn`` falls (specification, section "RTL
structure"). The ``shift`` mode, with both clocks at 25 MHz, is exempt,
because both resets are held released there.

Every port budget counts from the mean arrival of the block's own clock at its
registers, not from the clock pin. The stand-alone constraints of the views
name the register nearest that mean at the slow, typical and fast corners as
``-reference_pin``. In the base's views (run V6) these are
``g_lane[1].u_lane.u_polar.out_angle[0]$_DFF_PN0_/CLK`` for ``clk_core`` and
``u_regs.control[27]$_DFFE_PP_/CLK`` for ``clk_fabric``. The ECO revision's
views (run V7) name ``g_lane[0].u_lane.u_align.s1_address[6]$_DFF_PN0_/CLK``
and ``u_regs.g_lane[3].pending$_DFFE_PN0P_/CLK``, so use the constraints of
the revision that you integrate.

Balance ``clk_core`` between this block and its two neighbours so that their
leaf clocks arrive together, and allow for the block's own clock arrival. The
layout flow's clock report of run K20 gives it from the clock pin, derates
included, late at the slow corner and early at the fast corner (ns):

.. list-table::
   :header-rows: 1

   * - Sink
     - Slow (1.08 V, 125 C), late
     - Fast (1.32 V, -40 C), early
   * - ``clk_core`` registers (14,690)
     - 1.665 to 2.014, mean 1.857
     - 0.676 to 0.807, mean 0.741
   * - ``clk_core`` port registers (328)
     - 1.822 to 1.959
     - 0.721 to 0.781
   * - ``clk_core`` SRAM clock pins (8), fed ahead of the registers
     - 0.779 to 0.848
     - 0.317 to 0.348
   * - ``clk_fabric`` registers (695)
     - 0.581 to 0.599, mean 0.589
     - 0.241 to 0.251, mean 0.249
   * - ``clk_fabric`` port registers (326)
     - 0.583 to 0.599
     - 0.245 to 0.251

Sign-off puts the mean arrival of ``clk_core`` at 1.905, 1.228 and 0.840 ns
at the slow, typical and fast corners, and that of ``clk_fabric`` at 0.627,
0.421 and 0.306 ns (run S20). At the slow corner no port register lies more
than 0.122 ns from the mean on ``clk_core`` or 0.010 ns on ``clk_fabric``
(run S20).

The delay SRAMs get 1.010 to 1.075 ns of clock advance on the mean at the slow
corner and the statistics SRAMs 1.025 to 1.078 ns, so every SRAM gets at least
the planned 1.0 ns (run K20).

The budgets of the functional mode ``func`` leave the share of the period
below to the chip. Minimum delays are hold budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - ``sym_*``
     - ``clk_core``
     - 4.0625 (65%) and 0.6
     -
   * - ``freq_estimate``
     - ``clk_core``
     -
     - 4.0625 (65%) and 0
   * - ``dem_*``
     - ``clk_core``
     -
     - 2.8 and 0
   * - ``ahb_*``
     - ``clk_fabric``
     - 6.25 and 0
     - 6.25 and 0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 3.125 and 0
     - 3.125 and 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fabric``
     - 6.25 and 0
     - 6.25 and 0
   * - ``scan_en``, ``scan_mode``
     - both
     - 3.125 and 0 on ``clk_core``, 6.25 and 0 on ``clk_fabric``
     -
   * - ``rst_core_n``
     - asynchronous
     - 0 on ``clk_core``, with its paths bounded to 6.25 ns and removal not
       timed
     -
   * - ``ahb_hresetn``
     - ``clk_fabric``
     - 6.25 and 0, with its paths into ``clk_core`` bounded to 12.5 ns
     -

In the ``shift`` mode every port has 20 ns (50%) as its maximum delay and 0 as
its minimum on its own clock, and both resets are held released.

The constraints model every input as driven by ``sg13g2_buf_4``, both clocks by
``sg13g2_buf_8``, and every output as loaded with 20 fF. A chip that drives a
port more weakly or loads it more heavily must time the port with its own
driver and load.

Resets
------

``rst_core_n`` may be asserted at any time and must stay low for at least three
``clk_fabric`` cycles. ``ahb_hresetn`` must be released synchronously to
``clk_fabric``, as AMBA requires, and stay low for at least two ``clk_fabric``
edges. Each reset alone has the effects stated in the interface description,
and the statistics memories keep their contents through both. In the ``shift``
mode hold both resets released.

Power
-----

The block's supplies are its TopMetal1 straps, 2.2 um wide, 33 for ``VDD`` and
34 for ``VSS`` (run K20). They run north to south over the full core height,
``VDD`` and ``VSS`` in turn, with 75.6 um between two straps of one net. The
chip feeds them from TopMetal2 straps that run east to west, ``VDD`` and
``VSS`` in turn, with 151.2 um between two straps of one net, the first ``VDD``
strap 37.8 um above the die's south edge and each ``VSS`` strap half a pitch
above a ``VDD`` one. Every crossing of a TopMetal2 strap with a TopMetal1 strap
of the same net is a feed point, 396 on ``VDD`` and 408 on ``VSS`` (run K20),
and the chip must put a via stack at each of them. ``make power-sources``
writes them from the final DEF for the IR drop check.

Sign-off analysed the block's static IR drop from all the feed points and
found 0.174% (2.09 mV) on ``VDD`` and 0.092% (1.10 mV) on ``VSS`` (run S20),
within the block's own limit of 3% a rail. The drop of the chip's TopMetal2
grid and bumps up to the feed points comes on top of the block's, so the
chip's budget must leave room for it. If your TopMetal2
straps have another pitch or offset, write the feed points again with
``scripts/power_sources.py`` (``--pitch`` and ``--offset``) and run the IR
drop check again.

Fill and density
----------------

The block carries no metal fill. Its rows hold filler cells, but no layer has
fill shapes, and sign-off did not check density. Density is the chip's.
Run the chip's fill over the merged GDS, the block's outline included, and
check density there. The obstructions of the abstract serve routing only and
do not stop fill inside the outline.

Test
----

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``.
Every flop is a scan flop with reset, and no chain crosses a clock domain, so
no chain has a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12 and 13
     - ``clk_core``
     - 979
   * - 2, 5, 8, 11 and 14
     - ``clk_core``
     - 980
   * - 15
     - ``clk_fabric``
     - 695

These lengths are those of K20 (15,385 flops), traced from its final DEF by
``scripts/scan_chains.py``, and the scan shift check passed on all 16 chains
(run K20). The late change adds 64 registers to the existing chains, 48 on
``clk_core`` and 16 on ``clk_fabric``. In trial U21 chains 0, 1, 7, 8, 9, 11
and 12 hold 982 flops, the other ``clk_core`` chains 983, and chain 15 holds
711, as traced from U21's final DEF.

The modes are set at the ports:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - free
     - 160 and 80 MHz
   * - ``shift``
     - 1
     - 1
     - both held high
     - both 25 MHz

``scan_mode`` bypasses the core reset synchronizers and opens every clock
gate. Tie ``scan_en`` and ``scan_mode`` low in functional use.

The GATE field
--------------

The base revision keeps bits 27:24 of each lane's ``CTRL`` register reserved:
they read 0 and ignore writes. Only the ECO revision, ``mudskipper_cpr_eco``,
makes them the field ``GATE`` (specification, section "Late change:
centroid-update gate"). Its ports, pins and budgets are those of the base.
The ``ID`` register does not tell the two apart, because its version field is
0x01 in both, so software that uses ``GATE`` writes a nonzero value and reads
it back: the base revision returns 0.

Views
-----

``make views`` writes the views of one revision into
``build/views/REVISION/``. It needs the final DEF, netlist and GDS of the
revision, which it takes from the layout flow's final stage unless you name
them:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``VIEWS_REVISION``
     - folder name of the revision
     - ``base``
   * - ``VIEWS_DESIGN``
     - top cell, which the DEF must name
     - ``mudskipper_cpr``
   * - ``VIEWS_DEF``
     - final DEF
     - ``build/layout/final/mudskipper_cpr.def``
   * - ``VIEWS_NETLIST``
     - final netlist
     - ``6_final.v`` of the flow's ``eco`` variant
   * - ``VIEWS_GDS``
     - final GDS
     - ``build/layout/final/mudskipper_cpr.gds``
   * - ``VIEWS_CONSTRAINTS``
     - folder of ``func.sdc`` and ``shift.sdc``
     - ``constraints``

``make views-eco`` builds the ECO revision's views into ``build/views/eco/``
from the late change's final database. Its layout keeps the top cell name
``mudskipper_cpr``, so the views of both revisions name the same cell. Keep
them in separate libraries.

The target runs two steps at a time, each with 4 threads, and fails when any
view or check fails. It took about 8 minutes in run V6 and 9 minutes in run
V7, most of it in the four timing sessions of the constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mudskipper_cpr.gds``
     - a copy of the flow's final GDS
   * - ``mudskipper_cpr.lef``
     - abstract: outline, signal pins with their antenna values, ``VDD`` and
       ``VSS`` on TopMetal1, obstructions from Metal1 to TopMetal1
   * - ``mudskipper_cpr_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing model of the ``func`` mode, each written in a session that
       loads its corner alone, with that corner's wires, from ``func.sdc``
       without its driving cells
   * - ``mudskipper_cpr.v``
     - the final netlist, without supply pins, fill cells and antenna diodes,
       checked equal to the DEF's netlist (173,113 instances in run V6 and
       174,028 in run V7)
   * - ``mudskipper_cpr_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - wires extracted as sign-off extracts them, with the technology LEF's via
       resistances and the kit's extraction rules, at 1.12, 1 and 0.88 times
       the nominal capacitance
   * - ``func.sdc``, ``shift.sdc``
     - stand-alone constraints of each mode
   * - ``timing/func.check``, ``timing/shift.check``
     - the proof that each stand-alone copy times as the original
   * - ``antenna.check``, ``antenna.txt``
     - the result of the antenna check, and the gate, diffusion and wire
       areas of each signal pin in the routed layout

The netlist has no supply pins because the kit's Verilog cell models have
none, so it serves gate-level simulation and flat timing as it is. The
timing models leave out the driving cells of the constraints, because a
model would otherwise count the clock pin's driver into every arc.

The constraints in ``constraints/`` source a procedure of the sign-off command,
``at_mean_arrival``, to find the mean clock arrival. ``scripts/views_sdc.tcl``
expands them on the routed layout, with the three corners loaded, into plain
SDC that sources nothing: the register that the procedure chooses takes the
place of each ``at_mean_arrival`` result, and the clocks are propagated
unconditionally. A second session then reads the stand-alone copy alone, and
``make views`` fails unless both give the same clocks, worst and total slack
at every corner, worst slack through every port, worst 20 endpoints of every
path group at every corner, ``check_setup`` report and limit violations.
``make views-sdc-bad`` runs the same check on a copy whose reference registers
are removed, and passes only if the check fails.

The abstract carries the antenna values of the block's side of each signal
pin: the area, side area and cut area of the pin's wire inside the block on
each layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``,
``ANTENNAPARTIALCUTAREA``), the diffusion area of the drivers and antenna
diodes on its net (``ANTENNADIFFAREA``), and for an input the gate area that
it reaches and the largest ratios that the block's own wire gives
(``ANTENNAGATEAREA``, ``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``,
``ANTENNAMAXCUTCAR``). The chip's router can therefore judge the wires that it
adds to each pin. In runs V6 and V7, 451 of the 460 signal pins carry them.
The other nine are inputs that no cell reads and that have no wire inside the
block, the AHB attributes ``ahb_hburst[2:0]``, ``ahb_hmastlock``,
``ahb_hprot[3:0]`` and ``ahb_htrans[0]``, which the block ignores.

``scripts/views_antenna.tcl`` checks the values against the routed layout.
The gate and diffusion areas of each pin must equal those of the cells on its
net, and a pin whose net has wire inside the block must carry a partial metal
area. The check passed on all 460 signal pins in runs V6 and V7. ``make
views-antenna-bad`` runs it on a copy of the abstract without its antenna
lines and passes only if the check fails. Check the antenna rule on the merged
GDS all the same, since only there are the block's wires and the chip's seen
together.

Software
--------

After reset every lane is disabled. To start a lane:

1. Write the slot map (``SLOT_MAP``) for the MODCODs that the carrier uses.
2. Seed each slot's ideal constellation through the mailbox while the lane is
   disabled: one word per table entry, in angular order within each decision
   ring, with the ring radius in the first entry of each ring. Give the first
   entry of every ring an angle in [0, 65536), so that the ring's closing
   boundary lies within one turn of zero (specification, section "Angular
   decision").
3. Write ``CTRL`` with ``ENABLE``, the loop gains and the learning rate.

The lane then waits for the next frame start. Choose ``KI`` large enough for
the loop to stay stable across the gaps between pilot blocks when a frame
coasts: the reference model's carriers lock with ``KP = 5``, ``KI = 14`` and
``LEARN = 2``, and went unstable across 720-symbol gaps with ``KI`` of 11 or
less.

Changes from release 1.1
------------------------

Revision 1.2 changes what a control transfer hands the lanes, and the change
is visible to software (interface description, section "Control
transfers"). For a driver, the following changed:

* A transfer carries only the parts that started it. A write to ``CTRL[n]``
  hands lane ``n`` its control word and no slot map entry, and a write to
  ``SLOT_MAP[s]`` hands every lane entry ``s`` and nothing else. The release
  of a core reset still resends each lane's control word and all eight
  entries. In release 1.1 every transfer carried the lane's whole ``CTRL``
  register and the whole slot map.
* After a reset of the fabric domain alone, a ``SLOT_MAP`` or ``CTRL`` write
  no longer disturbs the other parts that the lanes hold. In release 1.1 the
  first ``SLOT_MAP`` write after such a reset handed every lane the cleared
  ``CTRL`` and so disabled it in mid-frame, and a ``CTRL`` write handed its
  lane the cleared slot map, so that every later frame coasted until the
  whole map was written again.
* ``CTRL`` and ``SLOT_MAP`` still read 0 after ``ahb_hresetn`` alone, and a
  later core reset resends them as they then stand. Write both again after
  such a reset. A driver for release 1.1 that already rewrites both needs no
  change.
* In the ECO revision ``GATE`` travels with the control word, so only a
  ``CTRL`` write changes a lane's bound.
* The register map and the reset values are unchanged. The version field of
  ``ID`` still reads 0x01, so software cannot tell revision 1.2 from release
  1.1 by reading it.
* The interface description and the specification now also state rules that
  release 1.1 already followed, among them the seed rule for the first angle of
  each ring (section "Software" above), the wait state of an ``MBOX_CMD``
  write, and the values that the read-only registers return after
  ``ahb_hresetn``.

For the chip, the following changed:

* The outline, the pins, the supply straps and the feed points are those of
  release 1.1. The layout placed all 460 signal pins of K20 where it placed
  those of K19, and the abstracts of runs V6 and V7 give them the same
  layer and size as before.
* ``func.sdc`` and ``shift.sdc`` are those of release 1.1, so every period,
  uncertainty, port budget, driver and load is unchanged. The clock arrivals
  and the reference registers of the stand-alone constraints are new.
* The ``clk_fabric`` period must exceed 1.5 ``clk_core`` periods (section
  "Clocks and port budgets"). Release 1.1's notes asked only that
  ``clk_core`` be no slower than ``clk_fabric``, which left out the clearing
  of the held data at a fabric reset. The rated clocks meet both rules.
* The register block has 36 more ``clk_fabric`` flops
  (``u_regs.transfer_parts``, 9 a lane), 15,385 in all (run K20). They join
  chain 15, which grows from 659 flops (run K19) to 695. The ``clk_core``
  chains keep their lengths, so the longest chain still holds 980 flops. In
  the ECO revision chain 15 holds 711 flops (trial U21).
* No RTL assertion of the block judges while ``scan_mode`` is high. With
  release 1.1's RTL, the assertions of ``cpr_centroid`` fired when the
  ``shift`` mode began with symbols still in a lane's pipeline, because the
  open clock gates load every table entry, and an RTL simulation stopped
  there.
* Every SRAM gets at least the planned 1.0 ns of clock advance at the slow
  corner (run K20). In release 1.1, lane 0's delay SRAM got 0.970 ns (run
  K19).
* The static IR drop on ``VDD`` is 0.174% (run S20), where release 1.1 had
  0.110% (release run H2).

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 restructured loop 1 in ``cpr_centroid`` for the late change,
with no change of function or latency, so software and the register map
stayed as they were. For the chip, the following changed:

* The die grew from 2519.52 x 1821.96 um to 2554.56 x 1837.08 um to hold the
  restructured logic (*Mudskipper-CPR*, section "Outline of revisions 1.1 and 1.2").
  The east edge moved 35.04 um further east and the north edge 15.12 um
  further north.
* Every port kept its edge, layer, size and order. The lane strips grew with
  the core, so the west and east pins of each lane moved up by as much as
  15.2 um (lane 3 the most), ``clk_core`` and ``rst_core_n`` about 7.6 um,
  and the south group moved 17.4 um further east.
* The wider die has one more ``VSS`` strap at its east edge, so the chip
  feeds ``VSS`` at 408 points instead of 396.
* The constraints stayed those of release 1.0.
* The SRAM clock pins got about 1 ns of advance at the slow corner, where
  release 1.0's delay SRAMs got 0.65 to 0.88 ns.
* Each lane got one more flop (``pending_step_valid``), 15,349 in all, so
  chains 2, 5, 8 and 11 grew to 980 flops.
* The abstract gained antenna values, and ``make views`` checks them against
  the routed layout (``antenna.check``).

Known limitations
-----------------

Revision 1.2 holds both revisions. The base revision passes the whole
sign-off (run S20, on K20's layout), but not the project's loop-1 provision
for the late change, and the ECO revision does not meet timing. These points
are open:

* The registers that the late change qualifies (``pending_valid``,
  ``pending_correct`` and ``pending_step_valid``) must keep 2.46 ns on every
  path for the change's judgement and its tree. They keep 1.697 to 1.789 ns.
  The rest of loop 1 keeps positive slack, 0.231 to 0.327 ns in the decision
  and 0.384 to 0.474 ns in the update (run K20).
* The ECO revision misses setup by 0.395 ns at the slow corner in sign-off's
  slack check, with 220 of 31,432 endpoints missing, all of them in loop 1,
  and meets hold with 0.066 ns to spare (trial U21). After the change's
  repair in U21 the judgement takes 0.96 to 1.24 ns and its tree 1.02 to
  1.20 ns, 2.00 to 2.35 ns together. In the release run H3 every other check
  of its whole sign-off passes, among them the frozen-part, electrical,
  crossing, IR drop, LVS and DRC checks, and the equivalence check proves the
  changed netlist equal to the changed RTL. Use the base revision. The ECO revision and its views (run V7)
  are for integration trials only.
* The kit's extra DRC rules were left out of run S20, as the sign-off command
  does for a design of over 10,000 cells. They were clean on both revisions
  of release 1.1 (862 rules, runs X1 and X2) but have not been run on the GDS
  of revision 1.2. Density was not checked, because the block has no metal
  fill. Fill and density are the chip's.
* Synthesis reads the kit's Liberty (revision 0.1.4), while the layout, the
  views and sign-off read the flow platform's (0.1.3).
* The layout flow's own extraction (``6_final.spef``) takes the platform's
  via resistance of 2 ohm and nominal capacitance. Use the SPEF of the views,
  which is extracted as sign-off extracts it.
* The 2+4+2 8APSK constellation of DVB-S2X is not supported, because its
  interleaved rings of 4 and 2 points need a decision ring of 6 entries,
  while ring ends come in multiples of 4 (design review, case S1).

The views have limits of their own:

* The timing models leave out the path exceptions that end on a clock. These
  are the ``set_max_delay -ignore_clock_latency`` bounds of ``func.sdc`` on
  the paths of ``rst_core_n`` into both clocks (6.25 ns) and of
  ``ahb_hresetn`` into ``clk_core`` (12.5 ns). In their place the models of
  all three corners carry ordinary arcs. ``rst_core_n`` has a setup arc
  against ``clk_core`` and one against ``clk_fabric``, and no hold arc.
  ``ahb_hresetn`` has a setup and a hold arc against each of the two clocks.
  Time the resets with the netlist, the SPEF and ``func.sdc``.
* There is no timing model of the ``shift`` mode. Time shift at the chip with
  the netlist, the SPEF and ``shift.sdc``.
* Each sign-off session loads one corner and picks the reference register
  nearest the mean at that corner, while the stand-alone constraints name the
  one nearest it at all three corners together. On release 1.0's views
  (run V1), with one corner loaded, the stand-alone ``func.sdc`` moved a
  port's slack by at most 0.13 ps at the slow corner, 0.90 ps at the typical
  and 0.79 ps at the fast one. This has not been measured on runs V6 and V7.
* The views hold no netlist with supplies (for example for the chip's LVS
  netlist). Write one from the final DEF if your LVS needs it.
