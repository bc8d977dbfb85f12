Layout run record
=================

Mudskipper-CPR is laid out flat by the OpenROAD flow scripts (platform
``ihp-sg13g2``, corners ``slow`` and ``fast``) from the synthesized netlist,
with the hooks and settings in ``flow/``. The tool that runs each step is named
in ``tools/``. The first part of this record covers the floorplan and the
placement of run P1. The second part, from `Clock trees and routing`_ on,
covers the changes to the floorplan and placement that routing called for, the
clock trees, routing and the GDS.

All figures of the first part come from one run, called run P1 here, on the netlist
``build/synth/mudskipper_cpr.v`` with SHA-256 ``4cdcb5fb289a5860…`` (LANES = 4,
119,360 cells, 14,209 flops, 8 SRAMs) and the functional constraints with
SHA-256 ``991f112b167782f5…``, started from an empty ``build/layout``::

   make -o build/synth/mudskipper_cpr.v floorplan
   make -o build/synth/mudskipper_cpr.v place
   make -o build/synth/mudskipper_cpr.v check-floorplan
   make -o build/synth/mudskipper_cpr.v picture

The ``-o`` keeps the netlist as it was synthesized. The flow ran on 8 threads
(``NUM_CORES``). A second run of the same inputs gave the same databases.

Outline
-------

The core is sized from the synthesized cell area, with every flop counted as
``sg13g2_sdfrbp_1``, plus the SRAM area, at 61% utilization and 1.4:1 wide.
Each lane strip holds a whole number of rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Run P1
   * - cell area with scan flops
     - 2,005,280 um2
   * - SRAM area
     - 656,122 um2
   * - core area target
     - 4,362,954 um2
   * - core
     - 2466.72 x 1769.04 um (4 strips of 117 rows, 442.26 um each)
   * - utilization of the outline
     - 60.99%
   * - die
     - 2486.88 x 1791.72 um

The die adds 10.08 um (21 sites) at the sides and 11.34 um (3 rows) at the top
and bottom, so that the core starts on the site and row grid. The block has no
power ring, because its supplies are the TopMetal1 straps that the chip's
TopMetal2 crosses, so the margin only carries the pins.

SRAM bands
----------

Lanes 0 and 1, and lanes 2 and 3, share a band at the boundary of their strips.
The SRAM pins are on the bottom edge of the macro, so the lower lane's SRAMs are
placed R0 (pins down, towards the lower lane) and the upper lane's SRAMs MX
(pins up). The two rows of a band stand exactly 5 um apart, and the lower row
starts on the row grid. The delay SRAM is flush with the west core edge and the
table SRAM with the east one. The 256x64 is 784.48 um wide, which is not a whole
number of 0.48 um sites, so flush with the east edge its origin lies 0.16 um off
the site grid. With an odd lane count, the last lane keeps its SRAMs at the top
of the core, facing down.

.. list-table::
   :header-rows: 1

   * - Lane
     - Orientation
     - 256x48 origin (um)
     - 256x64 origin (um)
   * - 0
     - R0
     - 10.08, 332.64
     - 1692.32, 332.64
   * - 1
     - MX
     - 10.08, 456.42
     - 1692.32, 456.42
   * - 2
     - R0
     - 10.08, 1217.16
     - 1692.32, 1217.16
   * - 3
     - MX
     - 10.08, 1340.94
     - 1692.32, 1340.94

Every SRAM keeps a 4 um halo. The flop that captures each read data bit is fixed
in the first rows beyond the halo, under its pin, because the read data arrives
5.4 to 5.5 ns after the clock at the slow corner. Run P1 fixed 448 such flops.

Pins and grid
-------------

The ``sym_`` and ``freq_`` pins of lane n are on the west edge and the ``dem_``
pins on the east edge, each spread over the rows of lane n's strip beside its
SRAM row. ``ahb_``, ``scan_en``, ``scan_mode``, ``clk_fabric`` and chain 15's
scan ports sit in the middle of the south edge. The scan ports of chains 0 to 14
sit under the column that each chain covers. ``clk_core`` and ``rst_core_n`` are
on the west edge at the boundary of lanes 1 and 2, where no SRAM stands. Pins
are on Metal3 (west and east) and Metal4 (south).

The grid has Metal1 rails, Metal5 straps over the rows (1.8 um, pitch 75.6 um,
midway between two rails), Metal5 straps over each SRAM (2 um, pitch 20 um)
that cross its Metal4 supply pins, and TopMetal1 straps (2.2 um, pitch 75.6 um)
that are the block's supply pins. TopMetal2 is not used. Signals route on Metal2
to Metal5. Tracks are 0.48 um apart in x and 0.42 um in y on Metal1 to Metal5,
and the global router keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 in reserve.

Scan
----

Every flop is replaced by ``sg13g2_sdfrbp_1`` after the floorplan and before the
grid, with its scan enable on ``scan_en``. After global placement the flops are
stitched by location into 16 chains. The 13,550 ``clk_core`` flops are cut into
15 columns of equal count, and each chain runs up the west half of its column
and down the east half, so that it starts and ends near its south pins. Chain 15
holds the 659 ``clk_fabric`` flops. No chain ends on the first stage of a
synchronizer. Each ``scan_out`` is driven from the last flop of its chain through
a buffer. Run P1 gave chains of 903 or 904 flops, and ``scan_en`` reaches every
scan enable through a tree of 2,435 buffers and inverters with at most 8 loads
on a net.

Keep-outs for the late change
-----------------------------

After global placement a hard placement blockage is put on the centre of each
lane's pending-write register (``u_centroid.pending_*``) and on the centre of
the register block's flops. It holds 100 cells of the design's mean cell area
for a lane and 60 for the register block, and it stays in the database until the
change is made, when it is deleted to free the room.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Size (um)
     - Area (um2)
     - Lower left (um)
   * - lane 0 pending write
     - 41.76 x 37.80
     - 1,579
     - 1491.84, 287.28
   * - lane 1 pending write
     - 41.76 x 37.80
     - 1,579
     - 1896.96, 839.16
   * - lane 2 pending write
     - 41.76 x 37.80
     - 1,579
     - 908.64, 1096.20
   * - lane 3 pending write
     - 41.76 x 37.80
     - 1,579
     - 1668.00, 1530.90
   * - register block
     - 31.68 x 30.24
     - 958
     - 1001.28, 627.48

Placement
---------

Global placement is timing-driven and routability-driven at a target density of
0.70. The netlist is then repaired for slew, load and fanout, the setup paths are
repaired with placement parasitics, and the cells are legalized.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Peak memory (MB)
   * - netlist to database
     - 0
     - 205
   * - floorplan, scan swap and pins
     - 10
     - 781
   * - SRAMs and capture flops
     - 1
     - 164
   * - rows and grid
     - 0
     - 163
   * - global placement and scan chains
     - 24
     - 1,206
   * - keep-outs and design repair
     - 8
     - 862
   * - timing repair and detailed placement
     - 25
     - 1,458
   * - floorplan stage (make, with DEF)
     - 31
     -
   * - placement stage (make, with DEF)
     - 68
     -
   * - floorplan check of both stages
     - 11
     -
   * - picture
     - 7
     -

.. list-table::
   :header-rows: 1

   * - Slow corner, placement parasitics
     - Worst slack (ns)
     - Total negative slack (ns)
   * - before timing repair
     - -0.429
     - -5.668
   * - after timing repair and legalization
     - 0.092
     - 0.000

After repair the worst ``clk_core`` path is the read of lane 0's delay SRAM into
its capture flop (0.092 ns), ``clk_fabric`` has 2.448 ns, and the reset recovery
paths 1.001 ns. The loop-1 stage (paths into ``pending_*``) has 0.191, 0.175,
0.192 and 0.191 ns in lanes 0 to 3. Cells and SRAMs fill 63.33% of the core after
placement, against 61.43% in the floorplan.

Decision clusters
-----------------

Logic cells carry no module name in the flat netlist, so each cluster is given by
its registers and clock gates: ``u_phase`` and ``u_centroid`` but for the
centroid's statistics SRAM side. The box holds the middle 90% of those registers
along each axis. Density counts every cell centred in the box over the box's area
outside the SRAMs. Middle is the share of cluster registers between the two SRAM
columns, west the share of delay and CORDIC registers under the 256x48, and east
the share of statistics SRAM side and output registers under the 256x64.

.. list-table::
   :header-rows: 1

   * - Lane
     - Registers
     - Box x0, y0, x1, y1 (um)
     - Density
     - Middle
     - West
     - East
   * - 0
     - 1,844
     - 1035, 55, 2218, 505
     - 66.4%
     - 77.1%
     - 63.4%
     - 46.8%
   * - 1
     - 1,844
     - 1542, 622, 2439, 1166
     - 65.6%
     - 22.7%
     - 52.0%
     - 67.6%
   * - 2
     - 1,844
     - 453, 852, 1324, 1491
     - 63.0%
     - 84.9%
     - 99.6%
     - 19.6%
   * - 3
     - 1,844
     - 910, 1238, 2083, 1744
     - 64.6%
     - 67.6%
     - 67.4%
     - 65.1%

The placer keeps each cluster compact but not always in the middle of its own
strip. Lane 1's cluster lies mostly beside the table SRAMs, and every cluster box
reaches into a neighbouring strip. A region for each lane's strip, and then a
region for the full-height middle of each strip holding the cluster's registers
with their logic cones, were tried on the same netlist with the constraints and
scripts of that time. The placer keeps every cell that is not in a region's group
out of the region, including the buffers that timing-driven placement and repair
add to the cluster's own nets. With the middle regions the clusters sat entirely
in the middle, but the slow-corner worst slack before repair fell from -0.68 to
-7.83 ns, and the legalizer moved cells up to 1,316 um. The strip regions left no
rows for the cells outside the regions. The flow therefore leaves the clusters to
the timing-driven placer.

The picture of run P1 (``doc/images/placement.png``, drawn by OpenROAD from the
placed DEF) shows the placement density in 40 um bins, with the SRAMs and the
keep-outs.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the floorplan
and on the placed DEF. It fails unless the utilization is within 1% of the
outline's 61% after the floorplan and within 61 to 70% after placement, the SRAM
rows of each band are 5 um apart without overlap, each SRAM faces its own lane
and is flush with its core edge, every pin is on its side and in its lane's strip
on Metal2 to Metal5, ``MAX_ROUTING_LAYER`` is Metal5 and no signal wire is above
it, every keep-out is present near its register with room for its cells and free
of cells, and after placement 16 chains run from ``scan_in`` to ``scan_out``
with 0 to 14 on ``clk_core`` alone, 15 on ``clk_fabric`` alone, no chain ending
on a synchronizer's first stage, chains 0 to 14 within one flop of each other,
and ``scan_en`` reaching every scan enable through a buffer tree. Run P1 passed
both stages.

The check was seen to fail on copies of the placed DEF edited in a scratch
folder.

.. list-table::
   :header-rows: 1

   * - Edit
     - Faults reported
   * - lane 1's 256x48 turned from MX to R0, lane 1's 256x64 lowered by 1 um,
       ``sym_i[0]`` moved to y = 1300 um, one keep-out deleted
     - 6: orientation, band gap of 4.000 um, pin outside lane 0's strip, and
       three keep-out faults
   * - ``scan_out[3]`` taken off its net
     - 2: chain 3 stops after 903 flops and does not reach ``scan_out[3]``

Open points
-----------

* The slow-corner worst slack before timing repair (-0.429 ns) misses the
  placement target of -0.31 ns, and is met only after repair.
* The loop-1 stage has 0.17 to 0.19 ns of slack after placement, short of the
  1 ns kept in hand for the late change's gate.
* The read data pins of both SRAMs have a capacitance limit of 6.4e-14 in the
  Liberty unit of pF, which no load meets, so repair reports all 448 read data
  nets.
* The register block is placed in lane 1's strip west of the die centre (its
  keep-out lies at 1001, 627 um), where its buses to the four lanes are short,
  and not at the south edge of lane 0.
* The functional constraints hold ``scan_en`` at 0, so the flow repairs no hold
  on the shift paths. The clock tree stage needs the enable left free.
* The clock tree and routing targets run the stock steps. A trial clock tree on
  an earlier netlist (LANES = 6) ended with -1.08 ns of setup slack on the
  ``freq_estimate`` ports. ``make gds`` stops with "not yet".

Clock trees and routing
-----------------------

The routed layout comes from the same netlist and functional constraints as run
P1, on 8 threads, with these targets (each stage reruns only when the content
of one of its inputs changes, and writes its database and its DEF)::

   make -o build/synth/mudskipper_cpr.v cts
   make -o build/synth/mudskipper_cpr.v grt
   make -o build/synth/mudskipper_cpr.v route
   make -o build/synth/mudskipper_cpr.v final
   make -o build/synth/mudskipper_cpr.v gds
   make -o build/synth/mudskipper_cpr.v power-sources
   make -o build/synth/mudskipper_cpr.v picture-routed

``final`` writes ``build/layout/final/mudskipper_cpr.def`` and ``gds`` merges it
with the cell and SRAM layouts of the kit into
``build/layout/final/mudskipper_cpr.gds``. The kit's layer map puts pins on
datatype 2 with their labels on datatype 25, so no pin copy is needed.

Flow constraints
~~~~~~~~~~~~~~~~

The layout reads ``build/layout/flow.sdc``, a copy of the functional
constraints that the make include writes. It differs in three lines. The case
analysis on ``scan_en`` is left out, so that the shift paths (``Q`` to ``SCD``)
get hold repair. The enable's own paths are cut, because the enable is constant
in both sign-off modes. The ``sym_`` inputs get a hold budget of 0 ns, as in
the shift mode, so that hold repair serves both modes. The copy is refused
unless exactly one case analysis line is left out.

Clock trees
~~~~~~~~~~~

Leaves drive at most 7 sinks, so that a late-change flop can join any leaf
under the fanout limit of 8. The tree builder spends skew on setup paths unless
it is bounded. Unbounded, on the placement of run P1, it gave ``clk_core`` a
latency of 1.00 to 1.93 ns, and its hold misses on the scan paths reached
-0.93 ns. Bounded to 0.15 ns it gave 1.73 to 1.90 ns. A buffer distance of
150 um (taken as 151.2 um) made a tree of 3.29 to 3.49 ns and 1,274 hold
buffers, so no distance is given.

After the tree the constraints are read again with ``::clock_tree_built`` set,
so that every port budget counts from the register nearest the mean leaf
arrival. Setup and hold are then repaired at both corners with a hold margin of
0.1 ns and a setup margin of 0.3 ns, and the cells are legalized.

The trial tree of -1.08 ns on ``freq_estimate`` was made again on the placement
of run P1, with an unbounded tree. ``freq_estimate[14]`` missed by 1.255 ns. Its
register stood at x = 689 um, 689 um from its pin, behind an output buffer
``sg13g2_buf_1`` of 0.63 ns, and its clock arrived at 1.98 ns while the output
budget still counted from an ideal clock at 0 ns. ``dem_angle[38]`` had its
register 1,600 um from its pin. Two changes cure this. The flow fixes the
register of every ``sym_``, ``freq_`` and ``dem_`` port (328 in all) at the
core edge in the rows of its pin before global placement, and the constraints
are read again after the tree. Reading them again after a bounded tree alone
gave these paths 0.60 ns on the placement of run P1.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM clock pins are fed ahead of the register tree by a planned advance
``A`` at the slow corner. The amount follows from the kit's SRAM Liberty and the
constraints, all at the slow corner with the late derate of 1.05 and the early
derate of 0.95.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack with advance A
     - Bound on A
   * - read data into its capture flop at the pin: 5.4 ns x 1.05 = 5.67 ns,
       flop setup 0.34 ns, setup uncertainty 0.19 ns
     - 6.25 - 0.19 - 0.34 - 5.67 + A = 0.05 + A
     - none, more is better
   * - register into an SRAM data input: clock to output 0.35 ns x 0.95,
       SRAM hold 1.05 ns, hold uncertainty 0.05 ns, hold margin 0.1 ns
     - A + 0.33 - 1.05 - 0.05 = A - 0.77
     - A of 0.87 ns or more for no hold cells
   * - register into an SRAM input, setup
     - 3.4 ns of spare after the tree, less A
     - A under 3.4 ns
   * - read data hold at the fast corner: 1.85 ns x 0.95 = 1.76 ns
     - 1.76 - 0.05 - A(fast)
     - A(fast) under 1.6 ns, where A(fast) is about 0.4 A

The plan is A = 1.0 ns. It covers the SRAM input hold with a little spare, adds
about 1 ns to the read path, and stays far from the other two bounds. After the
tree the flow measures the mean late arrival at the ``clk_core`` registers, and
feeds each SRAM clock pin through its own chain of buffers from the tree net
that brings it nearest the mean less 1.0 ns. The chain starts at the driver of
that net and has a buffer at least every 550 um. The ten nets that an estimate
of 0.16 ns a buffer ranks best are built and timed with ``sg13g2_buf_16``, and
the best two with ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``. The
chain is then kept out of later repairs. The SRAM table in `Run R2`_ gives the
advance that each SRAM got.

Band crossings
~~~~~~~~~~~~~~

The first global route (run T1) overflowed by 18,460 tracks, and after repair
at global route the slow-corner worst slack was -1.762 ns, on
``g_lane[1].u_lane.u_centroid.request_data[19]``, behind nets of 0.52 pF. The
SRAMs close Metal2 and Metal3 over their whole width, and their Metal4 gaps of
3.33 um are closed by a row of Metal4 at 39 to 45 um, so no vertical route
crosses an SRAM band. Lane 1 had placed 456 registers of its table and loop 1 in
the 256x64 column below its band, in lane 0's rows, and 467 nets had all their
pins in one SRAM column but on both sides of a band. They ran round the inner
end of the band, 252 mm of extra wire, and crowded the corner next to the SRAM
pins.

Four changes, each judged at global route, brought the overflow to zero.

* Band guards: during global placement each lane that shares a band keeps one
  SRAM column, and its rows in the other column are closed, but for 40 um next
  to its SRAMs and 30 um at the core edge. In bands 0, 2 and so on the lower
  lane keeps the west column, in the others the upper lane. The guards are
  removed before repair, and the rows that they held stay nearly empty. Closing
  only the end lanes' rows of the 256x64 column moved the spill to the west
  column.
* SRAM end keep-outs of 45 um beside the inner end of each SRAM, from beyond its
  pin edge to its far edge, where the crossing nets turn.
* A halo of 8 um above and below each SRAM, so that the routes along the pin
  edge have room, and the capture flops move one row away.
* The TopMetal1 straps move by 8.08 um, so that no strap centre lies within
  26 um beyond the halo of an inner SRAM end. Their via stacks to the rails
  close about five vertical tracks on Metal2 and Metal4.

Global routing then keeps a reserve of 0.1 on Metal2 and Metal3 and none above.
Regions for the lanes were tried as well. The tool closes a region to every
cell outside its group, so the lanes' logic had to be grouped by connectivity,
and the placement came out at -12.9 ns before repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change at that run
     - Overflow at global route (tracks)
     - Slow setup after global route (ns)
   * - T1
     - reserve 0.65, 0.5 and 0.15 from run P1, no guards
     - 18,460
     - -1.762
   * - T2
     - guards on the end lanes' rows of the 256x64 column
     - 1,680
     - 0.034
   * - T3
     - reserve 0.25, 0.25, 0.1, keep-outs of 20 x 30 um at the SRAM corners
     - 14
     - 0.197
   * - T4
     - reserve 0.15, 0.15, 0.05, corner keep-outs of 30 x 45 um
     - 1
     - 0.076
   * - T5
     - keep-outs along the whole SRAM end, 30 um wide
     - 3
     - 0.191
   * - T6
     - guards in both columns, each lane keeping one
     - 4
     - 0.081
   * - T7
     - TopMetal1 straps moved by 8.08 um
     - 5
     - 0.120
   * - T8
     - end keep-outs 45 um wide, reserve 0.1, 0.1, 0
     - 1
     - 0.094
   * - R1
     - halo of 8 um above and below the SRAMs
     - 0
     - 0.055
   * - R2
     - setup margin 0.3 ns, buffered ``scan_in`` ports, ``sym_`` hold budget 0 ns
     - 0
     - 0.441

Runs T1 to T8 stopped at global route. Their overflow is the count of tracks
over the reduced capacity of the global router, on gcell edges that all had
free tracks.

Run R1
~~~~~~

Run R1 reached the GDS with no router violation and passed the layout checks of
sign-off. Its timing at sign-off missed in two ways. Setup at the slow corner
was -0.604 ns on ``g_lane[0].u_lane.u_centroid.request_data[19]``, 102
endpoints in all, where the global route had shown 0.055 ns. A cell
``sg13g2_nand3_1`` drove 0.127 pF to that register, 488 um away, since lane 0's
256x64 rows were closed during placement and the SRAM side of its table logic
lay in the middle column. Hold in the shift mode was -0.053 ns at the fast
corner, on the ``sym_q`` inputs into their registers at the pins, 64 endpoints,
because the functional constraints give these inputs 0.6 ns of hold budget and
the shift mode 0. ``scan_in[15]`` met its first flop with no buffer. Run R2
repairs setup with a margin of 0.3 ns, gives the ``sym_`` inputs the shift
mode's budget in the flow constraints, and buffers every ``scan_in`` port at its
pin.

Run R2
~~~~~~

Run R2 started from an empty ``build/layout`` on the same netlist, with the
settings now in ``flow/`` and 8 threads. Its global route had no overflow on
Metal2 to Metal5 (the first routes had 8,951 tracks over, cleared in 7
rounds), detailed routing ended with no violation, and antenna repair left
none, with 11 diodes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup worst (ns)
     - Slow setup total (ns)
     - Fast hold worst (ns)
     - Hold cells added
     - Time (s)
   * - floorplan
     -
     -
     -
     -
     - 11
   * - placement, before repair
     - -0.598
     - -26.156
     -
     -
     -
   * - placement, after repair
     - -0.426
     - -5.996
     -
     - 17
     - 51
   * - clock trees and repair
     - 0.440
     - 0
     - 0.099
     - 869
     - 94
   * - global route and repair
     - 0.441
     - 0
     - 0.100
     - 164
     - 28
   * - detailed route, antennas and fill
     -
     -
     -
     -
     - 32
   * - final, flow extraction
     - 0.161
     - 0
     - 0.043
     -
     - 14
   * - GDS merge
     -
     -
     -
     -
     - 36

The placement's worst path is lane 1's loop 1 (into
``u_centroid.pending_error[15]``). Lanes 0, 2 and 3 have 0.132, 0.231 and
0.219 ns in loop 1 after placement. Setup after the tree and after global route
is repaired with the margin of 0.3 ns, and the final worst path is again loop 1,
in lane 0. The final figures come from the flow's own extraction, with one set
of rules for both corners. ``check-floorplan`` passed at both stages, with the
utilization at 61.41% after the floorplan and 63.38% after placement, the
``scan_en`` tree of 2,454 buffers and inverters with at most 8 loads, and
every lane port register within 19.7 um of its pin.

Clock arrivals from ``scripts/clock_report.tcl`` in run R2, in ns, with the
late arrival at the slow corner and the early one at the fast corner, derates
included. The first rows are with placement parasitics after the tree, the
others with the final extraction.

.. list-table::
   :header-rows: 1

   * - Clock and stage
     - Registers
     - Slow mean
     - Slow spread
     - Fast mean
     - Fast spread
     - Port registers, largest gap to the mean, slow and fast
   * - ``clk_core``, tree
     - 13,550
     - 2.073
     - 0.316
     - 0.900
     - 0.173
     - 0.126, 0.062 (328 registers)
   * - ``clk_fabric``, tree
     - 659
     - 0.879
     - 0.013
     - 0.389
     - 0.013
     - 0.005, 0.004 (326 registers)
   * - ``clk_core``, final
     - 13,550
     - 1.977
     - 0.377
     - 0.787
     - 0.141
     - 0.168, 0.047
   * - ``clk_fabric``, final
     - 659
     - 0.813
     - 0.022
     - 0.328
     - 0.008
     - 0.008, 0.004

.. list-table::
   :header-rows: 1

   * - SRAM clock pin, final
     - Advance at the slow corner (ns)
     - Advance at the fast corner (ns)
     - Read path slack, slow (ns)
   * - lane 0 256x48
     - 1.208
     - 0.470
     - 1.049
   * - lane 0 256x64
     - 1.166
     - 0.448
     - 1.080
   * - lane 1 256x48
     - 1.087
     - 0.429
     - 0.904
   * - lane 1 256x64
     - 1.119
     - 0.434
     - 1.073
   * - lane 2 256x48
     - 1.194
     - 0.477
     - 1.116
   * - lane 2 256x64
     - 1.207
     - 0.471
     - 1.113
   * - lane 3 256x48
     - 1.078
     - 0.420
     - 1.001
   * - lane 3 256x64
     - 0.915
     - 0.351
     - 0.815

Lane 3's 256x64 got the least advance, since it lies farthest from the clock
pin. With the flow's extraction the SRAM data and address inputs keep at least
0.137 ns of hold over all corners, the ``freq_estimate`` outputs 0.910 ns of
setup, the ``dem_`` outputs 2.312 ns and the ``sym_`` inputs 0.623 ns.

Sign-off of run R2
~~~~~~~~~~~~~~~~~~

The timing groups ran on the routed DEF with the sign-off's own extraction::

   signoff run COPY.toml --only slack,electrical,clocks,sdc,constrained --out build/signoff-timing

``COPY.toml`` is ``signoff/mudskipper_cpr.toml`` with one more entry, which the
project's configuration still lacks. The read data pins of both SRAMs carry a
capacitance limit of 6.4e-14 pF in the kit's Liberty, which no cell input
meets, so the 448 pins are held to the constraints' limits instead::

   [[timing.macro_pin]]
   name = ["g_lane*.u_lane.u_align.u_sram.u_macro/A_DOUT*", "g_lane*.u_lane.u_centroid.u_statistics.u_macro/A_DOUT*"]
   reason = "the kit's SRAM Liberty gives each read data pin a capacitance limit of 6.4e-14 pF, below the input of any cell; each pin drives one capture flop placed under it"

.. list-table::
   :header-rows: 1

   * - Check
     - Run R1
     - Run R2
   * - slack
     - failed: setup -0.604 ns (slow, ``func``), hold -0.053 ns (fast, ``shift``)
     - passed: setup 0.039 ns (slow, ``func``), hold 0.068 ns (fast)
   * - electrical
     - failed: ``scan_in[15]`` had no buffer
     - passed
   * - clocks
     - passed
     - passed: latency 2.033 ns, skew 0.328 ns, port skew 0.148 ns, clock
       slew 71.7 ps
   * - sdc
     - passed
     - passed
   * - constrained
     - passed
     - passed

The run took 17 minutes, of which ``slack`` and ``electrical`` took 8.

A second run of the same inputs, in another work folder on 8 threads, gave the
same floorplan, placement, tree, global route, routed and final DEF, and a GDS
that differs only in the dates that the GDS records.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` now also checks that every ``sym_``,
``freq_`` and ``dem_`` port reaches a register within two cells that lies
within 40 um of its pin, and that each SRAM has its end keep-out. It was seen
to fail on a copy of the placed DEF of run R1 edited in a scratch folder, with
``g_lane[0].u_lane.freq_estimate[0]`` moved to (1200, 800) um and the keep-out
of lane 0's 256x48 deleted. It reported 2 faults: the register 1,336.1 um from
its pin, and 7 SRAM end keep-outs for 8 SRAMs.

Supply feed points
~~~~~~~~~~~~~~~~~~

``make power-sources`` writes ``signoff/power_sources.toml`` with
``scripts/power_sources.py`` from the final DEF. The chip is taken to run
TopMetal2 straps along x, VDD and VSS in turn, with 151.2 um (two TopMetal1
pitches) between two straps of one net and the first VDD strap 37.8 um above
the die bottom. Every crossing of such a strap with a TopMetal1 strap of the
same net is a feed point on the TopMetal1 strap: 384 for VDD on 32 straps and
396 for VSS on 33 straps. The script fails when a net has no TopMetal1 strap or
no crossing, and was seen to fail on a copy of the floorplan DEF without its
TopMetal1 shapes.

Picture
~~~~~~~

``make picture-routed`` draws ``doc/images/layout.png`` (208 kB) with OpenROAD
from the final DEF of run R7 (*Routed layout run record: SRAM clock feed and
loop 1*). It shows the placement density in 40 um bins
with the SRAM bands, the SRAM end keep-outs, the nearly empty rows that the
band guards held, and the pins, whose groups on the west and east edges mark
the lane strips.

Open points of the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the open points as run R2 left them. Runs R3 to R8 (*Routed layout
run record: SRAM clock feed and loop 1*) take up loop 1 and the SRAM clocks.

* Loop 1 (``u_centroid.pending_error``) held the worst setup paths after
  routing, and sign-off left 0.039 ns at the slow corner. Run R7 keeps 0.725
  ns, still short of the 1 ns kept in hand for the late change's gate.
* The band guards close 0.74 mm2, 17% of the core, during global placement,
  and those rows stay nearly empty. In run R2, 198 nets still run round a band,
  for about 117 mm of extra wire.
* Lane 3's 256x64 got 0.915 ns of advance where 1.0 ns was planned, since no
  tree net near the mean less 1.0 ns lies within reach of it.
* The tree of ``clk_core`` came out with 0.206 ns of skew against the bound of
  0.15 ns, which the tree builder counts with a reserve for routing, and
  sign-off reads 0.328 ns with its derates.
* The supply feed points assume the chip's TopMetal2 pitch given above. They
  are now part of the sign-off configuration. The IR drop check and the decks
  have not yet finished on a routed layout.
* Sign-off's ``electrical`` check passes on runs R3 to R8 without a
  ``[[timing.macro_pin]]`` entry for the SRAM read data pins, so the project's
  configuration has none.
