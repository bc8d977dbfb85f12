Integration notes
=================

Mudskipper-CPR is delivered as one hardened block, ``mudskipper_cpr``, with
``LANES = 4``. Its die is 2519.52 x 1821.96 um, its signal pins lie on the
west, east and south edges, and its supplies are TopMetal1 straps. This page
tells you what the chip must provide around the block and how to build the
views that you integrate. The ports and registers are in the interface
description and the behaviour in the specification.

The figures come from run R10, the routed layout that passed the whole
sign-off run, unless they name run V1, which built the views of R10 and
measured them on the same layout (*Hand-off views run record: R10*).

Pins and edges
--------------

The block's west edge faces the frame-sync neighbour across the LDPC decoder,
its east edge the soft demapper, and its south edge the AHB-Lite fabric. The
lanes are horizontal strips stacked from south to north. Each lane's ``sym_``
and ``freq_`` pins lie on the west edge within that lane's strip and its
``dem_`` pins on the east edge within the same strip, so you can route every
lane straight across. Every pin is 0.20 um wide and 0.72 um deep and touches
the die edge. The positions below are read from the abstract of run V1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um from the die's south-west corner)
   * - ``sym_*`` and ``freq_estimate`` of lanes 0, 1, 2 and 3
     - west
     - Metal3
     - y 24.3 to 327.1, 595.5 to 897.9, 923.9 to 1226.7 and 1495.1 to 1797.5
   * - ``clk_core``, ``rst_core_n``
     - west
     - Metal3
     - y 913.4 and 908.4, at the boundary of lanes 1 and 2
   * - ``dem_*`` of lanes 0, 1, 2 and 3
     - east
     - Metal3
     - y 26.4 to 325.0, 598.0 to 895.8, 926.0 to 1224.6 and 1497.6 to 1795.4
   * - ``ahb_*``, ``clk_fabric``, ``scan_en``, ``scan_mode``, ``scan_in[15]``,
       ``scan_out[15]``
     - south
     - Metal4
     - x 1163.9 to 1357.8
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - south
     - Metal4
     - x 92.5 to 2426.8, spread along the edge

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

The two clocks are asynchronous to each other. ``clk_core`` must not be slower
than ``clk_fabric``, because the crossing of the control registers relies on
the lanes seeing a fabric reset before the registers clear.

Every port budget counts from the mean arrival of the block's own clock at its
registers, not from the clock pin. The stand-alone constraints of the views
name the register nearest that mean at the slow, typical and fast corners as
``-reference_pin``: ``g_lane[0].u_lane.u_phase.phi[2]$_DFFE_PP0P_/CLK`` for
``clk_core`` and ``u_regs.g_lane[2].frames[2]$_DFFE_PN0P_/CLK`` for
``clk_fabric`` (run V1). Balance ``clk_core`` between this block
and its two neighbours so that their leaf clocks arrive together, and allow for
the block's own clock arrival, from the clock pin with the constraints' driver
and 5% derates (early and late, in ns):

.. list-table::
   :header-rows: 1

   * - Sink
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk_core`` reference register
     - 1.80 to 1.99
     - 1.16 to 1.28
     - 0.79 to 0.88
   * - ``clk_core`` SRAM clock pins, fed ahead of the registers
     - 0.74 to 1.28
     - 0.49 to 0.85
     - 0.34 to 0.59
   * - ``clk_fabric`` reference register
     - 0.56 to 0.62
     - 0.38 to 0.42
     - 0.28 to 0.31

These arrivals come from run V1, with the extracted wires of each corner.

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
33 for ``VSS``. They run north to south over the full core height, ``VDD`` and
``VSS`` in turn, with 75.6 um between two straps of one net. The chip feeds them
from TopMetal2 straps that run east to west, ``VDD`` and ``VSS`` in turn, with
151.2 um between two straps of one net, the first ``VDD`` strap 37.8 um above
the die's south edge and each ``VSS`` strap half a pitch above a ``VDD`` one.
Sign-off takes every crossing of a TopMetal2 strap with a TopMetal1 strap of
the same net as a feed point, 396 on each rail, so the chip must put a via
stack at each of them.

Sign-off analysed the block's static IR drop from those feed points and found
0.09% on ``VDD`` and on ``VSS`` (run R10), within the block's own limit of 3%
a rail. The drop of the chip's TopMetal2 grid and bumps up to the feed points
comes on top of it, so the chip's budget must leave room for it. If your
TopMetal2 straps have another pitch or offset, write the feed points again
with ``scripts/power_sources.py`` (``--pitch`` and ``--offset``) and run the IR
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
   * - 0 to 13
     - ``clk_core``
     - 979
   * - 14
     - ``clk_core``
     - 980
   * - 15
     - ``clk_fabric``
     - 659

These lengths are those of the R10 netlist (15,345 flops), traced by
``scripts/scan_chains.py`` in run V1. The modes are set at the ports:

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

For the ECO revision, for example::

    make views VIEWS_REVISION=eco VIEWS_DESIGN=mudskipper_cpr_eco \
        VIEWS_DEF=... VIEWS_NETLIST=... VIEWS_GDS=...

The target runs two steps at a time, each with 4 threads, and fails when any
view or check fails. It took 15 minutes in run V1, most of it in the four
timing sessions of the constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mudskipper_cpr.gds``
     - a copy of the flow's final GDS
   * - ``mudskipper_cpr.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` on TopMetal1,
       obstructions from Metal1 to TopMetal1
   * - ``mudskipper_cpr_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing model of the ``func`` mode, each written in a session that
       loads its corner alone, with that corner's wires, from ``func.sdc``
       without its driving cells
   * - ``mudskipper_cpr.v``
     - the final netlist, without supply pins, fill cells and antenna diodes,
       checked equal to the DEF's netlist
   * - ``mudskipper_cpr_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - wires extracted as sign-off extracts them, with the technology LEF's via
       resistances and the kit's extraction rules, at 1.12, 1 and 0.88 times
       the nominal capacitance
   * - ``func.sdc``, ``shift.sdc``
     - stand-alone constraints of each mode
   * - ``timing/func.check``, ``timing/shift.check``
     - the proof that each stand-alone copy times as the original

The netlist has no supply pins because the kit's Verilog cell models have
none, so it serves gate-level simulation and flat timing as it is. The
timing models leave out the driving cells of the constraints, because a
model would otherwise count the clock pin's driver into every arc.

The constraints in ``constraints/`` source sign-off's helper to find the mean
clock arrival. ``scripts/views_sdc.tcl`` expands them on the routed layout,
with the three corners loaded, into plain SDC that sources nothing: the
helper's chosen register takes the place of each ``at_mean_arrival`` result,
and the clocks are propagated unconditionally. A second session then reads the
stand-alone copy alone, and ``make views`` fails unless both give the same
clocks, worst and total slack at every corner, worst slack through every port,
worst 20 endpoints of every path group at every corner, ``check_setup`` report
and limit violations. ``make views-sdc-bad`` runs the same check on a copy
whose reference registers are removed, and passes only if the check fails.

Software
--------

After reset every lane is disabled. To start a lane:

1. Write the slot map (``SLOT_MAP``) for the MODCODs that the carrier uses.
2. Seed each slot's ideal constellation through the mailbox while the lane is
   disabled: one word per table entry, in angular order within each decision
   ring, with the ring radius in the first entry of each ring.
3. Write ``CTRL`` with ``ENABLE``, the loop gains and the learning rate.

The lane then waits for the next frame start. Choose ``KI`` large enough for
the loop to stay stable across the gaps between pilot blocks when a frame
coasts: the reference model's carriers lock with ``KP = 5``, ``KI = 14`` and
``LEARN = 2``, and went unstable across 720-symbol gaps with ``KI`` of 11 or
less.

Known limitations
-----------------

Release 1.0 holds both revisions. The base revision passes the sign-off
command with the release bars from a clean checkout (run H1, with the layout
of run F1, tag ``netlist-freeze``), but not the project's own loop-1 target,
and the ECO revision does not meet timing. These points are open:

* Loop 1 keeps 0.332 ns in its worst decision half and 0.395 ns in its worst
  update half at sign-off (run F1), short of the 1 ns kept for the late change.
* The ECO revision, made on the frozen base's routed database, is proved equal
  to its RTL but misses setup by 1.8 ns at the slow corner (runs C5 and H1). Use the
  base revision; the ECO revision's views (run V3, on run C5's database) are
  for integration trials only.
* The kit's extra DRC rules were left out of the whole sign-off run, and
  density was not checked, because the block has no metal fill. Fill and
  density are the chip's.
* The delay SRAMs get 0.65 to 0.88 ns of clock advance at the slow corner,
  below the planned 1.0 ns, so their inputs carry hold cells.
* Synthesis reads the kit's Liberty (revision 0.1.4), while the layout, the
  views and sign-off read the flow platform's (0.1.3).
* The layout flow's own extraction (``6_final.spef``) takes the platform's
  via resistance of 2 ohm and nominal capacitance. Use the SPEF of the views,
  which is extracted as sign-off extracts it.
* The 2+4+2 8APSK constellation of DVB-S2X is not supported, because its
  interleaved rings of 4 and 2 points need a decision ring of 6 entries,
  while ring ends come in multiples of 4 (design review, case S1).

The views have limits of their own:

* The timing models leave out the path exceptions that end on a clock, which
  bound the paths of ``rst_core_n`` and of ``ahb_hresetn`` into ``clk_core``.
  The models carry both inputs as ordinary setup arcs against both clocks,
  and ``ahb_hresetn`` with a hold arc against ``clk_core`` as well. Time the
  resets with the netlist, the SPEF and ``func.sdc``.
* There is no timing model of the ``shift`` mode. Time shift at the chip with
  the netlist, the SPEF and ``shift.sdc``.
* Each sign-off session loads one corner and picks the reference register
  nearest the mean at that corner, while the stand-alone constraints name the
  one nearest it at all three corners together. With one corner loaded, the
  stand-alone ``func.sdc`` moves a port's slack by at most 0.13 ps at the slow
  corner, 0.90 ps at the typical and 0.79 ps at the fast one, either way, and
  the worst hold slack at the fast corner reads 0.0554 ns against sign-off's
  0.0548 ns (run V1).
* The abstract carries no antenna values, so nets that cross the block's edge
  can break the antenna rule in the merged GDS while the chip's router sees
  none. Put an ``sg13g2_antennanp`` beside each input pin of the block and
  beside each chip gate that a block output drives, and check the antenna
  rule on the merged GDS.
* The views hold no netlist with supplies (for example for the chip's LVS
  netlist). Write one from the final DEF if your LVS needs it.
