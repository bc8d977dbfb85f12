Sign-off run record: routed layouts R9 and R10
==============================================

These are the whole sign-off runs on the layouts of runs R9 and R10
(*Routed layout run record: SRAM clock feed and loop 1*, section "Timing ECO
on the routed database"), each from the project's root of its commit, with the
kit's extra DRC rules left out as at a release (``[decks] extra_rules =
false``)::

   signoff run signoff/mudskipper_cpr.toml            # R9, commit e61e559
   signoff run signoff/mudskipper_cpr.toml --record   # R10, commit f7ddcb3

Run R9
------

Every check passed but ``record``, which the sign-off command had gained
since run R7: it holds the run's main figures to ``runs/signoff.csv``, which
had no row yet::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  placement    3 of 3 items passed, 102 s
   PASS  structure    7 of 7 items passed, 182 s
   PASS  grid         7 of 7 items passed, 250 s
   PASS  antenna      1 of 1 items passed, 283 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  crossings    6 of 6 items passed, 436 s
   PASS  macros       11 of 11 items passed, 515 s
   PASS  equiv        6 of 6 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  parasitics   3 of 3 items passed, 625 s
   PASS  electrical   19 of 19 items passed, 638 s
   PASS  slack        36 of 36 items passed, 663 s
   PASS  corners      12 of 12 items passed, 687 s
   PASS  gatesim      24 of 24 items passed, 996 s
   PASS  rtl          6 of 6 items passed, 1300 s
   PASS  exceptions   3 of 3 items passed, 1329 s
   PASS  constrained  19 of 19 items passed, 1330 s
   PASS  clocks       16 of 16 items passed, 1330 s
   PASS  sdc          21 of 21 items passed, 1331 s
   PASS  power        4 of 4 items passed, 1425 s
   PASS  ir           2 of 2 items passed, 2075 s
   PASS  lvs          11 of 11 items passed, 2389 s
   PASS  drc          3 of 3 items passed, 2692 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 2798 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mudskipper_cpr: run once with --record, and commit it
   SIGNOFF FAIL mudskipper_cpr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The worst setup path at the slow corner in ``func`` (+0.1682 ns, from
``timing/func/slow_1p08V_125C/setup.rpt``) is a table write of loop 1, from the
pending-write register into a neighbour copy, led by an ``sg13g2_inv_1`` on a
0.16 pF load::

   Startpoint: g_lane[1].u_lane.u_centroid.pending_entry[12]$_DFF_PP0_
   Endpoint: g_lane[1].u_lane.u_centroid.neighbour_angle[17]$_DFFE_PP0P_
        2    7.0291    0.0731    0.2827    2.3662 ^ ...pending_entry[12]$_DFF_PP0_/Q_N (sg13g2_sdfrbp_1)
        5  164.4745    0.8395    0.6696    3.0358 v _123538_/Y (sg13g2_inv_1)
                                           0.1682   slack (MET)

The loop-1 report then took in these paths as loop 1's update half (``make
loop1-report`` on this run's extraction)::

   lane   half           pins  slack(ns)
   0      decision        201      0.806
   0      update          176      0.200
   1      decision        201      0.915
   1      update          176      0.168
   2      decision        201      0.836
   2      update          176      0.194
   3      decision        201      0.725
   3      update          176      0.250

Run R10 bounds the update half in the ECO.

Run R10
-------

The command passed every check it ran and wrote ``runs/signoff.csv``, so
``record`` had nothing to compare in this run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  placement    3 of 3 items passed, 121 s
   PASS  structure    7 of 7 items passed, 209 s
   PASS  grid         7 of 7 items passed, 282 s
   PASS  antenna      1 of 1 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  crossings    6 of 6 items passed, 486 s
   PASS  equiv        6 of 6 items passed, 597 s
   PASS  macros       11 of 11 items passed, 613 s
   PASS  parasitics   3 of 3 items passed, 730 s
   PASS  electrical   19 of 19 items passed, 731 s
   PASS  slack        36 of 36 items passed, 780 s
   PASS  corners      12 of 12 items passed, 788 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  mutants      2 of 2 items passed, 795 s
           note: survivor 3 (all): rtl/cpr_rect_to_polar.sv:133: g_lane[1].u_lane.u_polar.g_stage[8].g_inner.x_held[16] stuck at 0 (Yosys's $aldff, pin Q, bit 16 of 18)
           note: survivor 8 (all): rtl/cpr_sram_256x48.sv:14: g_lane[1].u_lane.u_centroid.entry[0].u_gate.clk inverted at pin A_CLK of g_lane[1].u_lane.u_align.u_sram.u_macro
           note: survivor 16 (all): rtl/cpr_regs.sv:352: '~request_seen' inverted, in the logic of u_regs.g_lane[1].status_capture
           note: survivor 27 (all): rtl/cpr_centroid.sv:452: g_lane[1].u_lane.u_centroid.entry[25].radius_register is never reset
           note: survivor 90 (control): rtl/cpr_centroid.sv:760: g_lane[1].u_lane.u_centroid.pending_valid is never reset
           note: survivor 109 (control): rtl/cpr_centroid.sv:271: '~sequence_busy' stuck at 1, in the logic of g_lane[1].u_lane.u_centroid.sequence_start
   PASS  gatesim      24 of 24 items passed, 1070 s
   PASS  rtl          6 of 6 items passed, 1352 s
   PASS  constrained  19 of 19 items passed, 1399 s
   PASS  exceptions   3 of 3 items passed, 1399 s
   PASS  clocks       16 of 16 items passed, 1399 s
   PASS  sdc          21 of 21 items passed, 1401 s
   PASS  power        4 of 4 items passed, 1402 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 2016 s
   PASS  lvs          11 of 11 items passed, 2345 s
   PASS  drc          3 of 3 items passed, 2655 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 2722 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mudskipper_cpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants check lists its survivors (4 of the 30 drawn mutants and 2 of the
20 in control logic); both bars are met, and the survivors are taken up in the
testbench.

Timing
~~~~~~

Worst slack of each mode and corner, from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``
     - slow (1.08 V, 125 C)
     - 0.1586
     - 0.1985
   * - ``func``
     - typical (1.20 V, 25 C)
     - 1.1606
     - 0.1030
   * - ``func``
     - fast (1.32 V, -40 C)
     - 1.4481
     - 0.0548
   * - ``shift``
     - slow
     - 15.3710
     - 0.1985
   * - ``shift``
     - typical
     - 16.7166
     - 0.1030
   * - ``shift``
     - fast
     - 17.4679
     - 0.0548

The worst setup check at the slow corner is now the recovery of a lane 1
table register from the core reset's assertion synchronizer (0.1586 ns, path
group ``asynchronous``). The worst register path keeps 0.1766 ns (lane 3's SRAM
request, ``word_count[3]`` to ``request_data[23]``), where R9 kept 0.1682 ns on
the table write that the ECO now bounds.

Loop 1 (``make loop1-report`` on this run's extraction)::

   lane   half           pins  slack(ns)
   0      decision        201      0.806
   0      update          176      0.411
   1      decision        201      0.913
   1      update          176      0.395
   2      decision        201      0.836
   2      update          176      0.433
   3      decision        201      0.724
   3      update          176      0.420

The update half gained 0.17 to 0.23 ns over run R9 in every lane; the
decision half is as in R7. Both stay short of 1 ns, and ``loop1-report`` stays
in ``signoff/pending``.

IR drop
~~~~~~~

Sign-off feeds each rail only at the 396 points of each rail in
``signoff/power_sources.toml``::

   VDD  Average IR drop  : 3.44e-04 V   Worstcase IR drop: 1.14e-03 V   Percentage drop  : 0.09 %
   VSS  Average IR drop  : 3.41e-04 V   Worstcase IR drop: 1.04e-03 V   Percentage drop  : 0.09 %

DRC and LVS
~~~~~~~~~~~

The kit's main rules ran in three parts with no marker (``drc/front.lyrdb``,
``back.lyrdb`` and ``wells.lyrdb``), and LVS compared every pin of every
instance with the database (11 of 11 items).

Recorded figures
~~~~~~~~~~~~~~~~

``runs/signoff.csv`` is written by the sign-off command (``--record``) from this
run and committed as it wrote it; later runs' ``record`` check holds their main
figures within 2% of it.
