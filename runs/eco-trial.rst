Late change trial: centroid-update gate
=======================================

The late change of the specification (section "Late change: centroid-update
gate") was applied to the base design as ``eco/rtl.patch`` and tried against
it on 2026-12-21. The base is the RTL of commit ``efa7618``. The patch adds
four ``GATE`` flops a lane in ``cpr_regs``, four capture flops a lane in
``cpr_lane_ctrl``, and in ``cpr_centroid`` one compare on the pending phase
error and one AND on the pending write-valid bit (``eco/README.rst``).

Synthesis beside the base
-------------------------

Each run is ``make -f tools/eco.mk eco-trial``, which synthesizes an unpatched
and a patched copy of ``rtl/`` with ``tools/synth.tcl`` at the lane count of
the project synthesis and times both netlists in the same synthesis session
(cell delays with wires estimated from the area, ideal clocks, no layout
repair). Slacks are in ns at the 6.25 ns ``clk_core`` period. Loop 1 covers
the ``pending_*`` registers of ``cpr_centroid`` (128 endpoints a lane), and
the table write covers the entry registers and their clock-gate enables (1,280
endpoints a lane). "New by name" counts instances of the patched netlist whose
names the base netlist lacks.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Lanes
     - ``constraints/func.sdc``
   * - A
     - first version, magnitude formed by negating the error
     - 6
     - the version before ``1438e1275702``, not kept
   * - B
     - ``eco/rtl.patch`` (``770d866ea72a``)
     - 6
     - ``1438e1275702``
   * - C
     - ``eco/rtl.patch`` (``770d866ea72a``)
     - 4
     - ``1438e1275702``, repeated with ``991f112b1677``

The lane count is that of the project synthesis at the time of each run,
which changed from 6 to 4 between runs B and C. Files are named by the first
12 digits of their SHA-256. The two constraint files differ only in the
constraints of the ``rst_core_n`` port, and the repeat of run C gave the same
reports, byte for byte. The base reports of runs A and B are also the same,
byte for byte. ``tools/synth.tcl`` was ``c5d2c3abf1fc`` in every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
     - Run C
   * - base instances
     - 180,895
     - 180,895
     - 119,368
   * - patched instances
     - 181,675
     - 181,425
     - 119,601
   * - difference
     - 780 (0.43%)
     - 530 (0.29%)
     - 233 (0.20%)
   * - new by name, of them registers
     - 1,936 (1.07%), 48
     - 1,074 (0.59%), 48
     - 751 (0.63%), 32
   * - gone by name
     - 1,156
     - 544
     - 518
   * - loop 1, base
     - -1.205
     - -1.205
     - -0.783
   * - loop 1, patched
     - -1.848
     - -1.336
     - -1.148
   * - table write, base
     - -2.402
     - -2.402
     - -2.147
   * - table write, patched
     - -3.586
     - -2.787
     - -2.203

Runs B and C pass the trial's bar, which asks both the new-by-name count and
the difference to stay under 1% of the base instances. The new registers by
name are exactly the eight ``GATE`` flops a lane. The rest of the new names
are gates that synthesis built or numbered anew, so the new-by-name count is
larger than the difference. In run C the difference comes to 58 instances a
lane.

Run A failed the bar by name (1.07%). Synthesis of that netlist found the
clock out of reach and rebuilt much of the design, which added about 900
buffers. The compare in ``eco/rtl.patch`` was rewritten without the negation
for run B. An exhaustive comparison of the new form with the rule of the
specification, over every ``GATE`` and every 16-bit error, found no difference.

In run C the worst loop-1 path of the patched netlist starts at a ``GATE``
flop of ``cpr_lane_ctrl``, runs through the compare and the write-valid bit
into the ring-radius bypass, and ends at ``pending_ring_radius``. The base's
worst loop-1 path is the same bypass started from ``pending_valid``. The gate
therefore costs 0.36 ns of loop-1 slack in run C and 0.13 ns in run B. The
worst table-write path of run B does not pass through the gate (it starts at
``pending_entry``), so part of each change in slack is the spread between two
syntheses rather than the gate.

Lint
----

``verilator --lint-only -Wall`` was run on the base and on the patched RTL,
with the kit's SRAMs replaced by port-only models and the clock-gate cell model
of ``tb/models`` waived, for the top and for each changed module as top.

.. list-table::
   :header-rows: 1

   * - Top
     - Base
     - Patched
   * - ``mudskipper_cpr``
     - 1 warning
     - the same warning
   * - ``cpr_lane``
     - 1 warning
     - the same warning
   * - ``cpr_centroid``
     - 2 warnings
     - the same warnings
   * - ``cpr_lane_ctrl``, ``cpr_regs``
     - clean
     - clean

Every warning is ``SYNCASYNCNET`` on ``rst_n`` or ``rst_sync_n``. They come
from the ``disable iff`` terms of the assertions in ``cpr_centroid`` and
disappear when the assertions are removed, so the base does not lint clean
either. The patch adds no warning.

Directed simulation against the model
-------------------------------------

A directed testbench drove stage D of the patched ``cpr_centroid`` and of the
base ``cpr_centroid`` side by side in the simulator. The statistics SRAM was
seeded through the mailbox with a slot of two rings of four entries (ring radii
1,000 and 3,000) and a 32APSK slot. The expected results came from
``model/cpr_model.py`` with ``gate_field=True`` for the same stimulus: a
learning frame with one pilot, the directed pairs below, 400 random data
symbols with random bubbles, a second learning frame of 500 random symbols in
the 32APSK slot, and a coasting frame that writes it back. ``c_error`` and
``o_point`` were compared for each of the 1,202 valid symbols, and the 64
statistics words for both slots were read back and compared after the
write-back.

The design-review case is symbol ``n`` with an error of 1,280 (5 units of
``GATE``) followed by symbol ``n + 1`` on the entry's old angle. The stimulus
also holds this pair with three bubbles between the symbols, a ring case in
which the update of ``n`` would lower the threshold that ``n + 1`` sees, and
pairs with errors of 255, 256, -256, -257, 767, 768, -767, -768, 3,839,
3,840, -3,840 and -3,841.

.. list-table::
   :header-rows: 1

   * - Design-review pair
     - ``GATE = 0``
     - ``GATE = 3``
   * - ``c_error`` of ``n``
     - 1,280
     - 1,280
   * - ``c_error`` of ``n + 1``
     - -80 (updated entry)
     - 0 (old entry)
   * - point of ``n + 1`` in the ring case
     - 4 (ring 1 after the update)
     - 0 (ring 0, update cancelled)

Every ``GATE`` value from 0 to 15 passed, with no mismatch against the model
(the model gated 780 updates at ``GATE = 1`` and 20 at ``GATE = 15``). At
``GATE = 0`` the base and the patched unit were also compared in every cycle,
with no difference. The checks were seen to fail on bad inputs: the unit at
``GATE = 0`` against the model at ``GATE = 3`` gave 908 mismatches, the unit
at ``GATE = 3`` against the model at ``GATE = 0`` gave 907, and the cycle
comparison with the base forced on at ``GATE = 3`` gave 906. This testbench
is kept outside the repository.

Equivalence at GATE = 0
-----------------------

Yosys (``read_slang``, ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``) proved the patched ``cpr_centroid`` with ``update_gate``
tied to 0 equal to the base ``cpr_centroid``, with ``cpr_clock_gate`` and
``cpr_sram_256x64`` as black boxes in both. All 12,279 equivalence points
were proven. The same flow with ``update_gate`` tied to 3 left 44 points
unproven and failed.

Testbench
---------

Every test of ``tb/mudskipper_cpr_tb.sv`` (``f7caffcb64bc``, with
``tb/cpr_bench_pkg.sv`` ``b9e0c5360bda``) was run in the simulator with seed 1
on the base RTL with the base testbench and on the patched RTL with
``eco/bench.patch`` applied. Both give the same summary lines in every test,
apart from the loop-1 line of ``loops``, where lane 3 runs with ``GATE = 3``.

.. list-table::
   :header-rows: 1

   * - Test
     - Base
     - Patched
   * - ``workload``, ``gaps``, ``ahb``, ``constellations``, ``fabric_reset``,
       ``disable``, ``tags``, ``handshake_sweep``
     - pass
     - pass
   * - ``loops``
     - pass
     - pass, outputs equal to the testbench model with 786 updates gated
   * - ``core_reset``
     - 1 protocol mismatch
     - the same
   * - ``mailbox``
     - 2 protocol mismatches
     - the same

The three protocol mismatches are ERROR responses to ``MBOX_CMD`` that took
two cycles with ``ahb_hreadyout`` low. They fail the base as well and lie in
the register block's mailbox response, which the change does not touch. The
patched RTL with the unpatched testbench fails ``ahb`` once, because ``CTRL``
then reads back ``GATE``, which is why ``eco/bench.patch`` exists.

Open points
-----------

* Loop 1 loses 0.13 ns (run B) to 0.36 ns (run C) of slack, and loop 1 already
  misses the period in the base at this stage.
* The ``GATE`` flops start the worst loop-1 path in run C. They change only at
  a control capture, but no multicycle path is set, because none is proven.
* The interface description still lists ``CTRL[27:24]`` as reserved and
  reading zero. The change also adds the port ``update_gate`` to
  ``cpr_lane_ctrl`` and ``cpr_centroid``.

Run D: retimed decision unit
----------------------------

The retimed decision unit of commit ``4c9001d`` shows the pending write to the
next decision through correction marks, quarter copies of the step, threshold
compares for the pending ring radius and a phase error formed from the pending
symbol, so three of the five ``cpr_centroid`` hunks of ``770d866ea72a`` no
longer applied. The ``cpr_centroid`` part of ``eco/rtl.patch``
(``58b2592bc338``) was written again, and the other three modules' hunks are
unchanged. The gate now also clears the correction marks and the angle-step
select of the pending entry's phase error (``eco/README.rst``). The base is the
RTL of commit ``3d9c262``, whose ``rtl/`` is that of ``4c9001d``.

``tools/eco.mk`` now copies ``constraints/margin.sdc`` beside
``constraints/func.sdc`` into each tree, because the synthesis script reads it,
and the synthesis bound of 5.6 ns on the stage-C registers applies to both
netlists. The loop-1 and table-write slacks of run D are therefore read against
that bound and not against the period as in runs A to C, so they do not
compare with them. The lint, simulation and equivalence runs below are on the
same patch.

Synthesis beside the base
~~~~~~~~~~~~~~~~~~~~~~~~~

Run D is ``make -f tools/eco.mk eco-trial`` with 4 lanes, ``tools/synth.tcl``
``cfeddfc06bae``, ``constraints/func.sdc`` ``991f112b1677`` and
``constraints/margin.sdc`` ``b0d6565e1444``. The base netlist (SHA-256
``01d45a0688813906``) is the L1 netlist of the *Loop-1 timing run record*,
and the patched netlist is ``441fa632f39c1fcd``. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
   * - base instances
     - 120,898
   * - patched instances
     - 121,355
   * - difference
     - 457 (0.38%)
   * - new by name, of them registers
     - 925 (0.77%), 32
   * - gone by name
     - 468
   * - loop 1, base
     - -1.075
   * - loop 1, patched
     - -1.609
   * - table write, base
     - -2.237
   * - table write, patched
     - -2.661

Run D passes the trial's bar. The new registers by name are again the eight
``GATE`` flops a lane, and the difference comes to 114 instances a lane. The
worst loop-1 path of both netlists runs from ``d_radius`` through the ring
decision into ``pending_ring_radius`` and does not pass through the gate, so
its change of 0.53 ns is the spread between two syntheses rather than the
gate.

The gate's own cost shows in static timing of both netlists without wires and
with ``constraints/func.sdc`` alone, taken to the ``pending_*`` registers of
each lane, as in the *Loop-1 timing run record*.

.. list-table::
   :header-rows: 1

   * - Slack without wires (ns)
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - base
     - 1.472
     - 1.456
     - 1.506
     - 1.538
   * - patched
     - 1.190
     - 1.048
     - 1.086
     - 1.037
   * - cost of the gate
     - 0.282
     - 0.408
     - 0.420
     - 0.501

In every lane the worst patched path starts at a ``GATE`` flop of
``cpr_lane_ctrl``, runs through the compare and a correction mark into the
boundary compares, and ends at ``pending_error``. In lane 3 the compare
output is ready 1.20 ns after the clock and reaches the correction marks at
1.55 ns through a buffer tree. The base's worst paths start at ``d_angle``.

Lint
~~~~

``verilator --lint-only -Wall`` was run as for runs A to C. The base and the
patched RTL give the same warnings for every top: one ``SYNCASYNCNET`` for
``mudskipper_cpr`` and ``cpr_lane``, two for ``cpr_centroid``, and none for
``cpr_lane_ctrl`` and ``cpr_regs``.

Directed simulation against the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The directed testbench of runs A to C, kept outside the repository, drove stage
D of the patched and of the base ``cpr_centroid`` in the simulator, with the
stimulus and expected results from ``model/cpr_model.py`` with
``gate_field=True``. Two pairs were added for the correction marks. In each,
symbol ``n`` lies 1,280 above its entry, and symbol ``n + 1`` lies 10 above the
old boundary that the update of ``n`` moves, once between entries 0 and 1 and
once at the boundary that closes the ring between entries 3 and 0. Every run
played 1,857 cycles and compared ``c_error`` and ``o_point`` of 1,206 valid
symbols and the 64 statistics words after the write-back.

.. list-table::
   :header-rows: 1

   * - Pair
     - ``GATE = 0``
     - ``GATE = 3``
   * - ``c_error`` of ``n`` in the design-review pair
     - 1,280
     - 1,280
   * - ``c_error`` of ``n + 1`` in the design-review pair
     - -80 (updated entry)
     - 0 (old entry)
   * - point of ``n + 1`` in the ring case
     - 4 (ring 1 after the update)
     - 0 (ring 0, update cancelled)
   * - point of ``n + 1`` at the moved boundary
     - 0 (entry 0 after the update)
     - 1
   * - point of ``n + 1`` at the moved closing boundary
     - 3 (entry 3 after the update)
     - 0

Every ``GATE`` value from 0 to 15 passed with no mismatch, with the assertions
of the unit on. The model gated 784 updates at ``GATE = 1``, 479 at
``GATE = 3`` and 22 at ``GATE = 15``. At ``GATE = 0`` the base and the patched
unit were compared in every cycle, with no difference. The kit's SRAM model
printed hold-check warnings in every run, for both units alike, and the
statistics words read back matched the model.

The checks were seen to fail on bad inputs: the unit at ``GATE = 0`` against
the model at ``GATE = 3`` gave 915 mismatches, the unit at ``GATE = 3`` against
the model at ``GATE = 0`` gave 914, and the cycle comparison with the base
forced on at ``GATE = 3`` gave 915. Four faulty edits of the patched unit were
run at ``GATE`` 3 and 15.

.. list-table::
   :header-rows: 1

   * - Faulty edit
     - ``GATE = 3``
     - ``GATE = 15``
   * - correction marks not gated
     - 4 mismatches
     - passes
   * - angle-step select not gated
     - 368 mismatches
     - 97 mismatches
   * - ring-radius hit on ``pending_valid``
     - 65 mismatches
     - 36 mismatches
   * - negative bound one unit wide
     - 637 mismatches
     - 314 mismatches

The ungated correction marks are found only by the two new pairs, and only
with ``GATE`` 1 to 5, where the pairs' update is cancelled. The random traffic
found none of them at any ``GATE`` value.

Equivalence at GATE = 0
~~~~~~~~~~~~~~~~~~~~~~~

The Yosys flow of runs A to C (``read_slang``, ``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct``) proved the patched ``cpr_centroid``
with ``update_gate`` tied to 0 equal to the base ``cpr_centroid``, with
``cpr_clock_gate`` and ``cpr_sram_256x64`` as black boxes. All 13,790
equivalence points were proven. The same flow with ``update_gate`` tied to 3,
which must fail, was stopped after 7 minutes without a result, so the proof was
not seen to fail on this patch.

Open points of run D
~~~~~~~~~~~~~~~~~~~~

* Without wires the gate costs 0.28 to 0.50 ns of loop-1 slack, more than the
  0.36 ns that the *Loop-1 timing run record* reserves for it, and the placed
  slack with the gate has not been measured. A faster gate would need the
  compare formed in the decision cycle from every entry's error and registered
  in ``P``, or copies of the compare for each quarter of the table, at more
  instances.
* The ``GATE`` flops start the worst loop-1 path. They change only at a
  control capture, but no multicycle path is set, because none is proven.
* The random traffic of the directed testbench misses ungated correction
  marks, which only the two directed boundary pairs find.
* ``eco/bench.patch`` no longer applies to the committed testbench, whose
  comment above ``CTRL_MASK`` has changed, and the testbench was not run with
  the patched RTL in run D.
* The interface description still lists ``CTRL[27:24]`` as reserved and
  reading zero.

Routed trial on run R10
-----------------------

The late change was then tried on the routed database, as the final ECO will
make it: ``flow/eco_change.tcl`` on a copy of run R10's final database (commit
``f7ddcb3``), with the patch logic of ``eco/cpr_gate_patch.sv`` synthesized on
its own (``make eco-patch``) and the register names of the changed RTL's
synthesis. The script adds the 32 ``GATE`` registers on existing leaves of
their own clock and stitches them into the scan chains, moves every load but
the scan path from the outputs of the 164 registers that the gate qualifies
(``pending_valid``, ``pending_angle_select``, ``pending_correct``) to the
gated outputs, routes the touched nets, extracts as sign-off does and
repairs. Trial T3 (the third run of the script, commit ``9cc41f4``) gave:

.. list-table::
   :header-rows: 1

   * - Slow corner, sign-off extraction (ns)
     - R10 before the change
     - Change routed
     - After one repair round
   * - worst setup slack
     - +0.101
     - -4.668
     - -2.536
   * - loop 1, decision half
     - +0.703
     - -4.425
     - -2.388
   * - loop 1, update half
     - +0.364
     - -3.593
     - -2.409
   * - worst hold slack, fast corner
     - +0.052
     - +0.048
     - +0.049

The change added 816 instances (660 patch cells, 32 registers and 124 buffers
of the design repair), removed 15 buffers that had fed only scan paths, and
moved 22 and resized 247, together 0.7% of the base's 156,204. The scan chains stayed
within one flop of each other (980 or 981 flops on ``clk_core``, 675 on
``clk_fabric``), and every new register joined a leaf that then had at most 8
sinks.

The worst path after repair runs from lane 1's ``pending_error[15]``
(output at 2.66 ns) through 3.0 ns of patch logic to the gated
``pending_correct`` output (5.71 ns) and on through the boundary compares,
where the base path leaves the register at once. The ``GATE`` registers of
the lanes had to join leaves of the ungated tree 85 to 634 um from the gate
logic, because no leaf of that tree with room lies nearer, so their paths
start 0.87 ns after the clock through 0.24 pF of wire. Even a compact gate
(six levels to ``gate_open``, two buffer levels to its 82 loads a lane, and
the cutting gate) takes about 1.0 ns at the slow corner, where the decision
half keeps 0.70 ns. Synthesis of the changed RTL absorbs the compare into
loop 1 and spends 0.36 ns (run C); a gate added on the routed database at the
head of loop 1 cannot.

The loop-1 report of T3 named only the ``pending_*`` and ``stage_*``
registers. The quarter copies of the pending error (``quarter_error``,
``quarter_select``) close the same loop and are now named too. With them,
run R10 keeps 0.291 ns in the decision half, not 0.703 ns: the copies stand
beside their quarter of the table, and the decided error reaches them last.

The change was therefore rebuilt so that no compare stands at the head of
loop 1. The changed RTL (``eco/rtl.patch``) judges the decided symbol's error
in the decision cycle, with the bound then in force, and registers the
judgement beside the pending write in three copies a lane
(``pending_shut``); each qualified register's outputs are then cut by one
AND (the loads of ``Q``) and one NAND (the loads of ``Q_N``) from the
judgement register's inverted output. The model and the late-change bench
judge at the decision as well. The routed-database script chooses for each
new register a clock leaf whose sinks' arrival lies within 0.1 ns of its
reference register's, since the nearest leaves of a lane's gated tree differ
by up to 0.66 ns.

.. list-table::
   :header-rows: 1

   * - Trial (commit)
     - Change
     - Setup after repair (ns)
     - Decision / update half (ns)
     - Added / moved / resized
   * - T3 (``9cc41f4``)
     - compare on the pending error at the head of loop 1
     - -2.536
     - -2.388 / -2.409
     - 816 / 22 / 247
   * - T6 (``11d73dd``)
     - judgement registered at the decision, cut gates from the patch netlist
     - -2.865
     - -1.098 / -2.537
     - 824 / 18 / 183
   * - T7 (``1fda371``)
     - one AND or NAND (x2) beside each register, leaves by arrival
     - -2.845
     - -0.343 / -2.471
     - 830 / 38 / 233

In T7 the decision half loses 0.63 ns to the cut gates and the buffers of
their 34 loads a copy. The worst path is the judgement: the decided error
reaches the ``pending_error`` inputs with 0.29 ns in hand in the worst lane,
and the compare and the drive of the three judgement registers take 2.3 ns
after it. Even a compare of five gate levels needs about 0.6 ns there. The
late change therefore cannot close on the base's loop 1 as it stands, whatever
the ECO's placement: the provision of 1 ns is not restated, and the decision
path has to be shortened in the RTL first.

The late change on the frozen base
----------------------------------

Run C1 made the change of T7 on run F1's final database, the netlist-freeze
rebuild of R10 (``make eco-change eco-change-gds`` in F1's clone, with the
arrival tolerance of ``flow/change.mk`` given on the command line). It gave
T7's figures exactly and wrote the final database and GDS of the changed
layout in five minutes. Its netlist is proved equal to the changed RTL
(``make eco-equiv``: the reference from the patched RTL, 139 s), and
``scripts/check_frozen.py`` finds the SRAM places, the grid's special wiring,
the pins and the outline unchanged, the 44 new registers on leaves of the base
with at most 8 sinks, and every chain tracing, within one flop of the others
of its clock::

   check-frozen: 8 SRAMs compared
   check-frozen: SPECIALNETS equal, 88468 lines
   check-frozen: PINS equal, 1914 lines
   check-frozen: 44 new registers
   check-frozen: chain lengths [981, 981, 981, 981, 981, 981, 981, 981, 981, 981, 981, 981, 981, 981, 980, 675]
   check-frozen: PASS

Both checks were seen to fail on a bad input: the changed netlist against the
base RTL is not equivalent (the equivalence checker ends with exit code 1), and a copy of the changed DEF
with one delay SRAM moved by 0.1 um fails the frozen-part check ("SRAM places
differ").

Second round on the frozen base
-------------------------------

The trials below ran on 2026-12-22 on run F1's final database, each as
``make eco-change`` (about five minutes, four threads) in a copy of the
checkout whose build folder is F1's. T8 to T13 ran from uncommitted scripts;
T14 is commit ``e4182dc``. Slacks are those of the change's own report
(``6_0_change.rpt``) at the slow corner after its repair, with sign-off's
capacitance scaling.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup before / after repair (ns)
     - Decision half after repair (ns)
     - Added / moved / resized
   * - T8
     - judgement in the cycle that applies the write, from the held error, on
       the write, the marks and the winner's error select
     - -4.293 / -2.971
     - -2.971
     - 1,394 / 92 / 193
   * - T9
     - judgement registered at the decision (as C3), five copies, read at the
       root of the decided error's fan-out
     - -2.920 / -2.518
     - -0.033
     - 850 / 33 / 287
   * - T10
     - six copies, each beside the registers it cuts, strongest cells, one
       buffer to the copies
     - -4.190 / -3.575
     - -0.840
     - 1,050 / 33 / 166
   * - T11
     - six copies together beside the error logic, no buffer
     - -2.818 / -2.725
     - -0.110
     - 867 / 23 / 256
   * - T12
     - as T11, each error bit read through a buffer of the change's own
     - -2.633 / -2.154
     - -0.127
     - 922 / 30 / 255
   * - T13
     - as T12, copies and judgement in the room kept at the pending-write
       registers
     - -4.345 / -4.200
     - -0.563
     - 923 / 19 / 177
   * - T14 (``e4182dc``)
     - as T12, inverters and buffers left at their synthesized size
     - -2.442 / -1.945
     - -0.074
     - 920 / 28 / 220

T8 judged the error held in the pending-write register in the cycle after the
decision, so that the decision cycle carries no part of the gate. Its worst
path starts at a lane's ``GATE`` register, which could only join a leaf among
the control registers, and runs through the unsized judgement to the
correction marks. On F1 the marks must reach their loads 0.95 to 1.36 ns
after the clock edge, and the ring-radius hit and entry write 1.0 to 1.1 ns
after it, while the judgement alone takes about 0.6 ns after the error
register's output at 0.4 ns, before its fan-out and the cutting gate. This
form cannot close by about 0.5 ns whatever the placement, and was dropped.

Run L2 tried the base side of the same idea: every boundary compared twice,
against the held angles and with the pending step, and the mark choosing the
finished compare, as the ring thresholds do, so that a gate on the mark would
stand late in the decision. Synthesis gave 126,207 logic cells (+8,305 on
F1's 117,902) and merged the select into the carry logic, so that the marks
had to reach it 0.4 to 0.5 ns after the clock edge instead of 1 ns; the
routed base lost 0.22 ns of setup (final report -0.069 ns against F1's
+0.156 ns). It was not taken further, and the base stays as frozen.

T9 to T14 keep the judgement at the decision, as in C3, and improve only its
implementation. The decided error now leaves its logic through a buffer of
the change's own, the judgement takes the strongest cell of each gate, and
its six registers (one for the write, one for the step select, one for each
quarter of the correction marks) stand together beside the error logic, so
that each copy's output runs to its own cutting gates in the next cycle. The
decision half then keeps within 0.1 ns of meeting. The judgement is still
late: in T14's worst lane the decided error leaves its logic at 6.7 to
7.1 ns and the judgement registers need their data by 7.49 to 7.66 ns, while
six gate levels and the drive of six registers take 1.8 to 2.3 ns. The
logic around the error is dense, so the legalizer puts the judgement's
registers up to 325 um away (DPL-9537), and the change's repair sets these
ends apart as too far behind the others to mend (RSZ-9934). Placing them in
the room that the base keeps at the pending-write registers (T13) is worse,
since that room now lies 300 um or more from the error logic and is partly
used. A trial that let the old gates beside the judgement move aside gave
T14's result unchanged, because the legalizer moves the new cells rather
than legal old ones.

Between the decided error and the judgement registers the base leaves 0.4 to
0.9 ns, where a compact judgement of five to six levels with its fan-out
needs about 1 ns, and the wiring that this crowded region allows needs about
2 ns. The gate therefore needs a loop 1 with about 1 ns in hand at the
decided error, or a decision that carries both outcomes of the gate to a late
select, which the first try at it (L2) did not reach. T14's scripts are the
late change's scripts from commit ``e4182dc`` on; its whole sign-off is run
C4 (``runs/signoff-c.rst``).

Revision 1.1
------------

Revision 1.1 of the base (commit ``0d2c641``) restructured loop 1 so that the
qualified registers of ``P`` (``pending_valid``, ``pending_correct`` and the
new ``pending_step_valid``) only choose finished results late in the cycle or
enable the table write. The late change was rebased on it in the form that the
loop note provides for: ``P`` holds a copy of the bound (``pending_bound``)
taken at the decision edge, the judgement compares the held error with it in
the applying cycle, and ``gate_open`` cuts the three qualified registers. The
trials below ran on 2026-12-22 on branch ``eco-1.1``.

Bench and synthesis
~~~~~~~~~~~~~~~~~~~

U1 is the first rebased patch (commit ``b4ceaa6``, five copies of
``gate_open``) and U3 the committed one (``7892c1f``, six copies: the write,
the step select and a quarter of the marks each). Each ran ``make eco-bench``
(the simulator, four threads) and ``make eco-trial`` at four lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - U1 (five copies)
     - U3 (six copies)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - ``loops,gate``: lane-cycles compared, mismatches
     - 300,516, 0
     - 300,516, 0
   * - ``loops,gate``: updates gated
     - 12,764
     - 12,764
   * - base instances (synthesis trial)
     - 130,491
     - 130,491
   * - patched instances
     - 132,007
     - 133,044
   * - difference
     - 1,516 (1.16%)
     - 2,553 (1.96%)
   * - new by name, of them named
     - 3,073 (2.35%), 48
     - 5,156 (3.95%), 48
   * - loop 1, base / patched (against the synthesis bound)
     - -1.552 / -1.625
     - -1.552 / -1.503
   * - table write, base / patched
     - -2.700 / -2.706
     - -2.700 / -2.820

Every lane met hits in both directions in the bound changes in traffic (9 and
10, 8 and 15, 12 and 12, 5 and 14 on lanes 0 to 3), with ``CTRL`` captured 7
cycles after the address phase as in run B6. The base bench on the base RTL
(``make eco-bench ECO_DESIGN=design.json``) also passed its twelve runs, and
the eleven runs other than ``loops`` print the same summary lines as on the
changed RTL, so ``GATE = 0`` keeps the base behaviour there.

Both checks were seen to fail on bad inputs. A copy of the changed RTL whose
judgement reads ``update_gate`` in place of ``pending_bound`` fails
``+test=gate_change``::

    eco-bench: FAIL test=gate_change, exit 0, 'BENCH FAIL 10183 mismatches'
    eco-bench:   MISMATCH output at 31943.750 ns: cycle 5111 lane 2 dem_angle expected 0xde1 got 0xde2

A copy whose fourth judgement copy leaves out the negative errors passes the
outputs (0 mismatches in 40,900 lane-cycles) and fails on the copies'
assertion (``[ProcAssertFail] concurrent assertion failed``, exit 1).

The 48 named new registers are the 16 ``GATE`` flops of the register block, 16
of the lanes and 16 ``pending_bound``. Both trials fail the trial's 1% bar on
the synthesized netlists. Synthesis misses its loop-1 bound by 1.5 ns in the
base as well and rebuilds the cones near it from run to run, so most of the
new names are gates renumbered anew, and the difference moved by 1,037 cells
between two patches that differ by one copy of the judgement's last gate. The
figure that limits the change is that of the routed database below.

The loop-1 report of revision 1.1 (commit ``47d1dce`` on ``main``, run on
copies of its script and the functional constraints) was run on the
synthesized netlists without wires. In the changed netlist the judgement's
paths start at ``pending_error`` and ``pending_bound`` and count in the update
group.

.. list-table::
   :header-rows: 1

   * - Slack without wires (ns), lanes 0 to 3
     - From the qualified registers
     - Decision
     - Update
   * - base
     - 2.211 to 2.291
     - 1.221 to 1.297
     - 0.847 to 0.970
   * - U3
     - 2.308 to 2.408
     - 1.143 to 1.261
     - 0.824 to 0.946

Without wires the change closes with the provision to spare.

Routed change on the candidate bases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two candidate base layouts of 1.1 were taken from the build of ``main``, both
from the synthesized netlist of the RTL of ``0d2c641``. Candidate 1 is the
layout finished at 20:23 (final DEF ``c6f5d5d1d748``, 169,084 instances
without fill, final report +0.163 ns setup and +0.037 ns hold). Candidate 2
is the one finished at 21:10 with the flow changes of revision 1.1 merged
(``3720e8b3ac9c``, 169,181 instances, final report +0.202 ns and +0.063 ns).
Its database had been replaced by the next build when it was taken, so the
change read a database written from its final DEF, with candidate 1's final
constraints, which the same netlist and ``constraints/func.sdc`` give. Each
trial is ``make eco-change`` (six threads, about two and a half minutes), with
the change's extraction at sign-off's capacitance scaling. Slacks are in ns
at the slow corner, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Trial (commit)
     - Base
     - Change
     - Setup before / after repair
     - From the qualified registers / the held bound, after repair
     - Added / moved / resized
   * - U4 (uncommitted)
     - 1
     - first script: flops stitched ahead of the nearest flop of a
       shortest chain, lane ``GATE`` flops placed at the held error
     - -2.193 / -1.348
     - 0.860 / -1.274
     - 796 / 57 / 208
   * - U5 (``548c956``)
     - 1
     - stitching nearest pairs first under the chain balance, lane
       ``GATE`` flops beside ``KP``
     - -2.842 / -1.339
     - 0.699 / -1.309
     - 799 / 55 / 260
   * - U6 (``548c956``)
     - 2
     - as U5
     - -2.655 / -1.880
     - 0.771 / -1.800
     - 1,244 / 17 / 289
   * - U7 (uncommitted)
     - 2
     - each copy of the judgement among the registers it cuts, the rest at
       the held error
     - -2.473 / -1.920
     - 0.645 / -1.920
     - 1,201 / 16 / 420
   * - U8 (uncommitted)
     - 2
     - as U6, the bound flops reset from the nearest pending-write register
     - -2.518 / -1.915
     - 0.686 / -1.869
     - 1,238 / 11 / 263
   * - U9 (uncommitted)
     - 2
     - as U6, the bound flops reset through a buffer of their own
     - -2.528 / -1.885
     - 0.773 / -1.843
     - 1,245 / 20 / 285
   * - U10 (``f01e8cc``)
     - 2
     - as U9, the base's nets held during the design repair
     - -2.568 / -1.885
     - 0.779 / -1.801
     - 1,138 / 15 / 190
   * - U11 (uncommitted)
     - 2
     - as U10, each error bit read through a buffer beside its register, and
       each copy driving its wire through a ``sg13g2_buf_16``
     - -2.813 / -1.905
     - 0.660 / -1.814
     - 1,192 / 20 / 261

The change's report before the change gives the base's own margins with the
same extraction: candidate 1 keeps 0.534 ns from the qualified registers,
0.087 ns in the decision and 0.311 ns in the update, and candidate 2 keeps
0.645, 0.033 and 0.008 ns, with a hold slack of -0.015 ns that the change's
hold repair mends. Neither candidate holds the 1.5 ns that the loop note
provides at the qualified registers, so the gate could not close on either,
however it is placed.

In U4 the stitching of the first script put new flops up to 1,253 um from the
flop they precede, and the lanes' ``GATE`` flops, placed at the held error,
first joined control leaves up to 2,195 um away. U5 stitches each domain's
nearest pairs first as long as every chain can still end within one flop of
the others, which puts 36 of the 48 stitches within 20 um. The last ones still
run far, since every chain must take about two new flops (up to 1,539 um in
U5 and 1,526 um in U6). From U5 on, the ``GATE`` flops of the lanes stand on
``clk_core`` leaves of the control registers.

Sign-off's slack check of U6 failed recovery as well as setup::

    fail recovery/func/slow_1p08V_125C: -0.40049 ns (at least 0), u_core_reset_sync.second_stage$_DFF_PN0_/Q to g_lane[1].u_lane.u_centroid.pending_bound[3]$_DFF_PP0_/RESET_B; 9 of 14294 endpoints miss

The bound flops took their reset from ``pending_error[15]``, whose branch of
the reset tree ends in a chain of weak buffers. Taking it from the nearest
pending-write register (U8) and through a buffer of their own (U9) moved the
miss to the lane's other pending-write registers (``pending_error[5]``,
-0.241 ns, 0.377 ns in the base). A timing report of U9's database against
the base showed the cause: the design repair of the new nets also repaired
the base's nets with capacitance violations (about 450 of them) and put three
buffers into that reset branch, 0.6 ns later than in the base. U10 holds the
base's nets untouched during that repair, which keeps 0.345 ns of recovery
there and adds 107 fewer instances.

Worst path of U5 after the repair (lane 3)::

    2.333 ^ pending_error[3]$_DFF_PP0_/CLK (sg13g2_sdfrbp_2)
    2.873 v pending_error[3]$_DFF_PP0_/Q (fanout 5, 0.089 pF)
    3.406 ^ eco_gate__478_/Y (sg13g2_nor4_2)
    4.351 ^ eco_gate__487_/Y (sg13g2_nand4_1, fanout 6: the copies)
    5.144 v eco_gate_judgement_3_1/Y (sg13g2_nand4_1, 0.044 pF)
    5.393 ^ eco_gate_cut_208/Y (sg13g2_nand2_2)
    9.217 v quarter_error[25]$_DFF_PP0_/D   slack -1.339

Worst path of U10 after the repair (lane 1)::

    2.321 ^ pending_error[0]$_DFF_PP0_/CLK (sg13g2_sdfrbp_2)
    3.031 v pending_error[0]$_DFF_PP0_/Q (fanout 6, 0.213 pF)
    3.455 ^ eco_gate__410_/Y (sg13g2_nor4_2)
    4.699 v eco_gate__432_/Y (sg13g2_nand3_1, fanout 6: the copies)
    5.442 v eco_gate_judgement_1_1/Y (sg13g2_nand2b_2, copy 1, 0.097 pF)
    5.749 ^ eco_gate_cut_70/Y (sg13g2_nand2_2)
    9.883 v quarter_error[11]$_DFF_PP0_/D   slack -1.885

The output of ``pending_error`` comes 0.54 to 0.71 ns after its clock pin,
loaded by the judgement's strongest cells, and the copies' outputs 2.3 to
2.4 ns after that. The loop note provides 0.6 ns for the judgement from an
output at about 0.4 ns, and 0.63 ns for the fan-out and the cut. The last
common gate of the judgement drives the six copies, and each copy, standing
at the held error, drives its own wire of up to about 700 um to the registers
it cuts. Placing the copies among the registers they cut (U7)
only moves the long wires ahead of them, and buffers on the error bits and
after the copies (U11) add as much delay as they save, so U10's scripts
stay. The qualified registers themselves
keep 0.65 to 0.86 ns after the cut.

Checks of U5 and U10
~~~~~~~~~~~~~~~~~~~~

U5 and U10 were checked as the late change is signed off, each on its own
base: ``make eco-frozen``, ``make eco-equiv`` (four threads), sign-off's slack
check (``signoff run signoff/mudskipper_cpr_eco.toml --only slack``) and the
loop-1 report. U6 went through the same checks but the loop-1 report.

.. list-table::
   :header-rows: 1

   * - Check
     - U5 (candidate 1)
     - U10 (candidate 2)
   * - frozen parts
     - pass
     - pass
   * - equivalence with the changed RTL
     - equivalent, 97.7 s
     - equivalent, 102.8 s
   * - setup, ``func``, slow / typical / fast (ns)
     - -1.294 / +1.073 / +1.382
     - -1.788 / +1.111 / +1.419
   * - endpoints missing setup at the slow corner
     - 1,161 of 31,328, 790.1 ns in all
     - 1,267 of 31,328, 877.9 ns in all
   * - hold, ``func``, slow / typical / fast (ns)
     - +0.101 / +0.099 / +0.063
     - +0.232 / +0.169 / +0.087
   * - recovery, ``func``, slow (ns)
     - +0.162
     - +0.391
   * - ``shift`` mode, every corner
     - pass
     - pass
   * - added + moved, against the limit of 0.8%
     - 854 (0.51% of 169,084)
     - 1,153 (0.68% of 169,181)
   * - loop-1 report of 1.0 (1 ns on every ``pending_*`` register)
     - -1.085 to -1.294, fails
     - -1.458 to -1.788, fails
   * - loop-1 report of 1.1, from the qualified registers (1.5 ns)
     - 0.758 to 1.332, fails
     - 0.835 to 1.106, fails

U6's sign-off check gave -1.746 ns of setup and +0.086 ns of hold, and failed
recovery by 0.400 ns (above). The frozen-part check found, in each trial,
the SRAM places, the grid's special wiring (92,193 lines) and the pins
(1,916 lines) unchanged, the 48 new registers on leaves of the base with at
most 8 sinks, and the chains within one flop of each other::

    check-frozen: chain lengths [981, 981, 981, 982, 982, 982, 982, 981, 982, 982, 981, 981, 981, 982, 981, 675]
    check-frozen: PASS

The equivalence check was run on two bad inputs. U6's netlist against the base
RTL ends ``NOT-EQUIVALENT (exit 1)``. U5's netlist against a copy of the
changed RTL whose judgement reads ``update_gate`` ends ``INCONCLUSIVE (exit
2)``, 24 registers of that copy left unknown, so the check does not pass it
but was not seen to name the difference. The loop-1 report of 1.1 is the
script of commit ``47d1dce`` on ``main``, run from a copy in the build folder,
since ``eco-1.1`` keeps the report of 1.0.

Open points of revision 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The late change misses setup by 1.3 to 1.8 ns on both candidate bases. The
  candidates keep 0.53 and 0.65 ns from the qualified registers, against the
  loop note's provision of 1.5 ns, and the change's judgement with its
  copies needs about 2.4 ns from the error register's output to the
  copies' outputs in this layout, against the 1.23 ns that the provision
  counts for the judgement, its fan-out and the cut.
* Candidate 2's database was rebuilt from its final DEF, and its final
  constraints are those of candidate 1. Neither is the released base, and
  ``main`` moved on to another RTL of loop 1 (commit ``1016f92``) during
  these trials, which ``eco/rtl.patch`` was not rebased onto.
* The synthesis trial fails its 1% bar on both patches (1.16% and 1.96%),
  from synthesis' spread around a loop 1 that misses its synthesis bound in
  the base as well.
* The last stitches of the new flops run up to 1.5 mm, since the chains must
  stay within one flop of each other.
* The equivalence check was not seen to name the difference of the bad RTL
  that reads ``update_gate`` (exit 2).
* The change's whole sign-off, its GDS, the scan-shift and reset checks and
  the bench in Verilator were not run on revision 1.1.

Trials on candidate K5
~~~~~~~~~~~~~~~~~~~~~~

Run K5 (``runs/candidate-1.1.rst``) keeps the 1.5 ns provision at the
qualified registers (1.643 to 1.741 ns at sign-off in K4, whose layout K5
repeats through routing). The patch was rebased on its RTL (commit
``4ed3f65``), the twelve bench runs passed again, and ``make eco-change``,
``make eco-frozen`` and ``make eco-equiv`` ran on K5's final database in the
main build. Figures are the change's own report, which extracts as sign-off
does; sign-off's own slack check was not run on these changed layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - U12 (commit ``4ed3f65``)
     - U13 (commit ``30580c7``)
   * - change
     - as U10
     - the change's own cells repaired to 0.3 ns of slew before routing
   * - setup, slow, before / after the change's repair (ns)
     - -2.375 / -1.749
     - -1.288 / -1.207
   * - from the qualified registers, after repair (ns)
     - 1.091
     - 1.145
   * - hold, fast (ns)
     - +0.055
     - +0.071
   * - instances added / moved (of 172,236 without fill)
     - 756 / 18 (0.45%)
     - 998 / 59 (0.61%)
   * - ``eco-frozen``
     - pass, 48 new registers, chains of 981 or 982 and 675
     - pass, as U12
   * - ``eco-equiv``
     - equivalent (94 s)
     - equivalent (114 s)

In U12 one judgement copy, a ``sg13g2_nand4_1``, drove its cut gates
through 0.126 pF at 2.24 ns of slew and took 1.86 ns, which the change's
repair did not buffer. U13 repaired the change's own nets to a slew of 0.3 ns
before routing, which took the miss to 1.207 ns. Its worst path, in lane 1::

   0.501    2.632 v pending_error[1]$_DFF_PP0_/Q (sg13g2_sdfrbp_2)
   0.307    2.939 ^ eco_gate__410_/Y (sg13g2_nor4_1)
   ...      (six gate levels of the judgement and three slew buffers)
   0.234    4.773 v eco_gate_judgement_1_2/Y (sg13g2_nand2b_1)
   ...      (three buffers of the copy's fan-out)
   0.094    5.456 ^ eco_gate_cut_74/Y (sg13g2_nand2_2)
   ...      (the decision, to quarter_error[41])

From the held error's register output to the cut gate the change takes
2.82 ns, where the provision counts 1.23 ns for the judgement, its fan-out and
the cut gate. The judgement of the patch netlist has six gate levels, and the
slew bound added buffers on its short nets. The base keeps its provision, so
the miss lies in the change: the judgement needs a form of about four gate
levels beside the held error, or the provision must be restated at about
2.5 ns. Neither was tried in this run of work, and the RTL of revision 1.1 is
not frozen.
