Layout run record
=================

Mudskipper-CPR is laid out flat by the OpenROAD flow scripts (platform
``ihp-sg13g2``, corners ``slow`` and ``fast``) from the synthesized netlist,
with the hooks and settings in ``flow/``. The tool that runs each step is named
in ``tools/``. This record covers the floorplan and the placement. The clock
tree and routing targets are wired to the stock flow steps but belong to the
next stage of the work.

All figures below come from one run, called run P1 here, on the netlist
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
