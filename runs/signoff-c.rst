Sign-off run record: late change C1, C3 and C5
==============================================

Run C1 is ``make signoff-eco`` in run F1's clone, on F1's final database:
the changed RTL and bench under ``build/eco/``, the late change on the routed
database (``make eco-change eco-change-gds``, five minutes), the whole sign-off
of ``signoff/mudskipper_cpr_eco.toml``, then the late change's own checks.

Sign-off
--------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  placement    3 of 3 items passed, 152 s
   PASS  structure    7 of 7 items passed, 230 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  antenna      1 of 1 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 458 s
   PASS  crossings    6 of 6 items passed, 551 s
   PASS  macros       11 of 11 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 631 s
   PASS  parasitics   3 of 3 items passed, 668 s
   FAIL  electrical   18 of 19 items passed, 669 s
           fail port_buffers: 6 ports meet logic with no buffer or pad between: ahb_hrdata[24], ahb_hrdata[25], ahb_hrdata[26], ahb_hrdata[27], ahb_hwdata[27] and 1 more
   FAIL  slack        34 of 36 items passed, 682 s
           fail recovery/func/slow_1p08V_125C: -0.006361 ns (at least 0), u_core_reset_sync_assert.second_stage$_DFF_P_/Q to g_lane[1].u_lane.u_centroid.entry[25].label_register[4]$_DFFE_PP0P_/RESET_B; 1 of 14286 endpoints miss
           fail setup/func/slow_1p08V_125C: -2.8248 ns (at least 0), g_lane[3].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/Q_N to g_lane[3].u_lane.u_centroid.pending_shut[0]$_DFF_PP0_/D; 44 of 31312 endpoints miss, by 28.64 ns in all
   PASS  equiv        6 of 6 items passed, 686 s
   PASS  corners      12 of 12 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  frozen       8 of 8 items passed, 1307 s
   PASS  exceptions   3 of 3 items passed, 1328 s
   PASS  clocks       16 of 16 items passed, 1328 s
   PASS  constrained  19 of 19 items passed, 1329 s
   PASS  sdc          21 of 21 items passed, 1331 s
   PASS  power        4 of 4 items passed, 1491 s
   PASS  rtl          6 of 6 items passed, 1607 s
   PASS  ir           2 of 2 items passed, 2132 s
   PASS  lvs          11 of 11 items passed, 2651 s
   PASS  drc          3 of 3 items passed, 2963 s
   PASS  routing      6 of 6 items passed, 3014 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mudskipper_cpr_eco: run once with --record, and commit it
   SIGNOFF FAIL mudskipper_cpr_eco (not signed off): 28 passed; failed: slack, electrical, record; not applicable: rebuilt, levels, faults

The ``frozen`` check held the base's ports, clock trees (but the 44 new
sinks), pins, pin order, outline and TopMetal1 wiring; ``equiv`` proved the
changed layout's netlist equal to the changed RTL's synthesis, and ``rtl`` to
the changed RTL; the goals held the added and moved instances to 1% of the
base's.

The electrical failure is the change's own: its gates met six ports directly.
Run C3 gives each such port a buffer of the change's own. The record check
fails because a failing run cannot be recorded.

The setup failure is the gate. Its worst path runs from one judgement
register's inverted output through the cutting gates and the boundary compares
to the decided error, and then through the compare into the next judgement
register. The one recovery miss (6 ps) ends at a table register's reset pin, where the
base keeps +0.159 ns; its cause was not traced.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen parts (``make eco-frozen``)
     - passed
   * - equivalence with the changed RTL (``make eco-equiv``)
     - proved, 92 s
   * - scan shift through all 16 chains of the changed netlist
     - passed
   * - reset check
     - passed on the changed RTL; on the changed layout netlist 1,129 of
       1,704 checks failed, all ``scan_out[13]`` unknown during reset, and the
       base's layout netlist fails exactly so: chain 13 ends on
       ``mbox_read_data[26]``, which has no reset. The check reads the
       synthesized netlist from run C2 on, as for the base.
   * - loop-1 report
     - failed: -1.739 to -2.825 ns in both halves, at the judgement registers

::

   lane   half           pins  slack(ns) worst path
   0      decision        288     -1.739 g_lane[0].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/Q_N -> g_lane[0].u_lane.u_centroid.pending_shut[0]$_DFF_PP0_/D
   1      decision        288     -2.616 g_lane[1].u_lane.u_centroid.pending_shut[1]$_DFF_PP0_/Q_N -> g_lane[1].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/D
   2      decision        288     -1.813 g_lane[2].u_lane.u_centroid.pending_shut[1]$_DFF_PP0_/Q_N -> g_lane[2].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/D
   3      decision        288     -2.825 g_lane[3].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/Q_N -> g_lane[3].u_lane.u_centroid.pending_shut[0]$_DFF_PP0_/D

Run C3
------

Run C3 repeats ``make signoff-eco`` at commit ``6dd3b92``, where the change
puts a buffer of its own at each port that its logic reads or drives, and the
scan output whose chain ends on a qualified register keeps its port buffer
(an intermediate run, C2, failed the ``parasitics`` check on the new buffers'
nets, which bore their instances' names, and was stopped). The change added
837 instances, and sign-off counts 105 moved, 14 removed and 221 resized,
942 added or moved against the goal's 1,562 (1% of the base's 156,204), with
3,628 nets routed again::

   PASS  frozen       8 of 8 items passed, 1243 s
   PASS  parasitics   3 of 3 items passed, 647 s
   PASS  electrical   19 of 19 items passed, 649 s
   PASS  equiv        6 of 6 items passed, 654 s
   FAIL  slack        35 of 36 items passed, 661 s
           fail setup/func/slow_1p08V_125C: -2.7935 ns (at least 0), g_lane[3].u_lane.u_centroid.pending_shut[1]$_DFF_PP0_/Q_N to g_lane[3].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/D; 44 of 31312 endpoints miss, by 27.14 ns in all
   PASS  ir           2 of 2 items passed, 2160 s
   PASS  lvs          11 of 11 items passed, 2584 s
   PASS  routing      6 of 6 items passed, 2927 s
   PASS  drc          3 of 3 items passed, 2936 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mudskipper_cpr_eco (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults

Every other check passed as in C1. The base beside it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (F1)
     - Late change (C3)
   * - setup, ``func``, slow / typical / fast (ns)
     - +0.159 / +1.161 / +1.448
     - -2.793 / +0.757 / +1.448
   * - setup, ``shift``, slow / typical / fast (ns)
     - +15.371 / +16.717 / +17.468
     - +14.978 / +16.468 / +17.317
   * - hold, both modes, slow / typical / fast (ns)
     - +0.198 / +0.103 / +0.055
     - +0.195 / +0.101 / +0.055
   * - IR drop, VDD / VSS
     - 0.095% / 0.087%
     - 0.095% / 0.087%
   * - loop 1, worst decision / update half (ns)
     - +0.332 / +0.395
     - -2.793 / -2.793
   * - instances added / moved / removed / resized
     - -
     - 837 / 105 / 14 / 221
   * - nets routed again
     - -
     - 3,628

The late change's own checks passed but loop 1: the frozen parts, the
equivalence with the changed RTL (78 s), the scan shift through all 16
chains, and the reset check on the changed RTL and its synthesized netlist
(1,704 checks, none failing). The loop-1 report::

   0      decision        288     -1.798 g_lane[0].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/Q_N -> g_lane[0].u_lane.u_centroid.pending_shut[0]$_DFF_PP0_/D
   1      decision        288     -2.403 g_lane[1].u_lane.u_centroid.pending_shut[1]$_DFF_PP0_/Q_N -> g_lane[1].u_lane.u_centroid.pending_shut[0]$_DFF_PP0_/D
   2      decision        288     -1.855 g_lane[2].u_lane.u_centroid.pending_shut[1]$_DFF_PP0_/Q_N -> g_lane[2].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/D
   3      decision        288     -2.793 g_lane[3].u_lane.u_centroid.pending_shut[1]$_DFF_PP0_/Q_N -> g_lane[3].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/D
   loop1-report: FAIL, a lane keeps less than 1.0 ns

The worst of the 44 missing endpoints are the judgement registers. The late
change is not signed off, and the shorter decision path in the RTL comes
first.

Runs C4 and C5
--------------

Run C4 repeats ``make signoff-eco`` on F1's database at commit ``e4182dc``,
the change of trial T14 (``runs/eco-trial.rst``): the judgement reads the
decided error through buffers of its own, takes its strongest cells, and holds
its result in six registers kept together beside the error logic. Setup came
out at -1.884 ns on 122 endpoints, and the ``clocks`` check failed: the clock
edge at one judgement register reached 155.6 ps at the typical corner
(limit 150 ps, 10 pins over), because the legalizer had put that register
325 um from the leaf it hung on. C4 was stopped before its DRC, LVS and IR
checks.

Run C5 is commit ``bfaf0b4``, where a new register that legalization leaves
more than 60 um from its leaf's driver moves to the nearest leaf with room
(42 of the 56 moved, to leaves 17 to 200 um away). The change's own report
read -1.875 ns after its repair, with the decision half at +0.062 ns.

Run C5 ended with ``SIGNOFF OPEN``: every check passed but setup and record,
which ``signoff/pending`` lists::

   PASS  clocks       16 of 16 items passed, 1492 s
   PASS  frozen       8 of 8 items passed, 1524 s
           note: clock_tree: frozen.except allows 56 changes
   PASS  equiv        6 of 6 items passed, 896 s
   OPEN  slack        35 of 36 items passed, 824 s
           fail setup/func/slow_1p08V_125C: -1.8166 ns (at least 0), g_lane[2].u_lane.u_centroid.pending_shut[3]$_DFF_PP0_/Q_N to g_lane[2].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/D; 24 of 31336 endpoints miss, by 38.16 ns in all
   PASS  ir           2 of 2 items passed, 2544 s
   PASS  lvs          11 of 11 items passed, 3107 s
   PASS  drc          3 of 3 items passed, 3434 s
   PASS  routing      6 of 6 items passed, 3442 s
   PASS  goals        6 of 6 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN mudskipper_cpr_eco (not signed off): 29 passed; open: slack, record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (F1)
     - Late change (C3)
     - Late change (C5)
   * - setup, ``func``, slow / typical / fast (ns)
     - +0.159 / +1.161 / +1.448
     - -2.793 / +0.757 / +1.448
     - -1.817 / +1.159 / +1.447
   * - setup, ``shift``, slow / typical / fast (ns)
     - +15.371 / +16.717 / +17.468
     - +14.978 / +16.468 / +17.317
     - +14.968 / +16.457 / +17.307
   * - hold, both modes, slow / typical / fast (ns)
     - +0.198 / +0.103 / +0.055
     - +0.195 / +0.101 / +0.055
     - +0.194 / +0.100 / +0.054
   * - IR drop, VDD / VSS
     - 0.095% / 0.087%
     - 0.095% / 0.087%
     - 0.097% / 0.087%
   * - loop 1, worst decision / update half (ns)
     - +0.332 / +0.395
     - -2.793 / -2.793
     - -1.817 / -1.817
   * - instances added / moved / removed / resized
     - -
     - 837 / 105 / 14 / 221
     - 920 / 92 / 14 / 216
   * - nets routed again
     - -
     - 3,628
     - 4,201

All 24 missing endpoints are judgement registers (``pending_shut``), and
every lane misses (loop-1 report: -1.425, -1.613, -1.817 and -1.689 ns in
lanes 0 to 3). The late change's own checks passed but loop 1: the frozen
parts (56 new registers, chains of 982 and 981 flops on ``clk_core`` and 675
on ``clk_fabric``), the equivalence of its netlist with the changed RTL
(127 s), the scan shift through all 16 chains and the reset check (1,704
checks, none failing). Bench, coverage and mutants gave the figures of bench
run B1: 16 of 16 items, lines 100%, branches 99.4%, mutants 27 of 30 and 19
of 20. The late change is not signed off.
