Sign-off run record: late change C1
===================================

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
Run C2 gives each such port a buffer of the change's own. The record check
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
