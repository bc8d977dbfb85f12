Release run records: H1, H2, H3, CI1 to CI4
===========================================

Run H1 is the release run of both revisions: ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit ``345293c`` with an empty
build folder, on 2026-12-22. With ``--release`` the sign-off command applies
the release bars, under which an item that ``signoff/pending`` lists fails
instead of standing open, so each whole sign-off of the run is also the
revision's release run. The run rebuilt synthesis, the base layout through the
timing ECO, fill and GDS, ran the base's whole sign-off and its own checks,
then made the late change on that routed database and ran its whole sign-off
and own checks. It took 53 minutes on a machine with nothing else running
(peak memory 15 GB).

Synthesis gave run F1's netlist again (SHA-256 ``01d45a0688813906…``) and the
flow F1's final DEF byte for byte (``b16b8d68aa229fea…``), so the base of the
release is the netlist-frozen layout. The late change's figures equal run C5's
to the last digit. The lock check was not applicable in the clone, which has
no copy of the locked limits beside it; CI runs it on every landing.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict with the release bars
     - Open or failing
   * - ``mudskipper_cpr`` (base)
     - ``SIGNOFF PASS``, 29 passed
     - none in the command; the project's loop-1 report fails
   * - ``mudskipper_cpr_eco`` (late change)
     - ``SIGNOFF FAIL``, 28 passed
     - ``slack`` (setup -1.817 ns, slow corner) and ``record`` (no row
       until a run passes)

Base::

   PASS  slack        36 of 36 items passed, 273 s
   PASS  ir           2 of 2 items passed, 983 s
   PASS  lvs          11 of 11 items passed, 1103 s
   PASS  routing      6 of 6 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 1154 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mudskipper_cpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Late change::

   FAIL  slack        35 of 36 items passed, 265 s
           fail setup/func/slow_1p08V_125C: -1.8166 ns (at least 0), g_lane[2].u_lane.u_centroid.pending_shut[3]$_DFF_PP0_/Q_N to g_lane[2].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/D; 24 of 31336 endpoints miss, by 38.16 ns in all
   PASS  frozen       8 of 8 items passed, 512 s
           note: clock_tree: frozen.except allows 56 changes
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  ir           2 of 2 items passed, 939 s
   PASS  routing      6 of 6 items passed, 1130 s
   PASS  lvs          11 of 11 items passed, 1139 s
   PASS  drc          3 of 3 items passed, 1202 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mudskipper_cpr_eco (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

Figures
-------

Slacks in ns from the ``slack`` check, 5% derates, extracted wires.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base setup / hold
     - Late change setup / hold
   * - func, slow
     - +0.159 / +0.198
     - -1.817 / +0.194
   * - func, typical
     - +1.161 / +0.103
     - +1.159 / +0.100
   * - func, fast
     - +1.448 / +0.055
     - +1.447 / +0.054
   * - shift, slow
     - +15.371 / +0.198
     - +14.968 / +0.194
   * - shift, typical
     - +16.717 / +0.103
     - +16.457 / +0.100
   * - shift, fast
     - +17.468 / +0.055
     - +17.307 / +0.054

IR drop, static, fed at the 396 assumed TopMetal2 crossings::

   base  drop/VDD  0.095 % (at most 3), 1.14 mV at clkbuf_leaf_0_clk_core (1084.39, 847.16)
   base  drop/VSS  0.086667 % (at most 3), 1.04 mV at g_lane[0].u_lane.dem_angle[10]$_DFFE_PP0P_ (2500.62, 314.068)
   eco   drop/VDD  0.09675 % (at most 3), 1.16 mV at clkbuf_leaf_0_clk_core (1084.39, 847.16)
   eco   drop/VSS  0.086667 % (at most 3), 1.04 mV at g_lane[0].u_lane.dem_angle[10]$_DFFE_PP0P_ (2500.62, 314.068)

DRC and LVS::

   base  drc  deck  ran 590 KLayout rules; markers in build/signoff/mudskipper_cpr/drc
   base  lvs  top/mudskipper_cpr  compared 292170 instances, 172217 nets and 462 ports
   eco   drc  deck  ran 590 KLayout rules; markers in build/signoff/mudskipper_cpr_eco/drc
   eco   lvs  top/mudskipper_cpr  compared 292081 instances, 173179 nets and 462 ports
   both  lvs  opens  0 opens / shorts  0 shorts

The late change touched 1,012 instances (920 added, 92 moved), against the
goal of at most 1,562 (1% of the base's 156,204), and its ``frozen`` check
found no change to the ports, pins, pin order, outline, TopMetal1 and the
clock trees beyond the 56 new sinks that its ``except`` entry allows.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Late change
   * - floorplan and scan targets
     - passed at floorplan and placement
     - -
   * - clock report
     - passed; ``clk_core`` registers 1.684 to 2.026 ns (slow, late),
       port registers spread 0.228 ns; delay SRAMs 0.654 to 0.884 ns ahead
     - -
   * - reset check (1,704 checks, RTL and netlist)
     - passed
     - passed
   * - scan shift through all 16 chains
     - passed
     - passed
   * - frozen parts (SRAM places, grid wiring, leaves, chains)
     - -
     - passed; 56 new registers, chains of 982 and 981 flops on
       ``clk_core`` and 675 on ``clk_fabric``
   * - equivalence of the final netlist
     - proved against the RTL, 48 s
     - proved against the changed RTL, 55 s
   * - loop-1 report
     - failed: decision half 0.332 ns, update half 0.395 ns (lane 1)
     - failed: -1.425 to -1.817 ns in both halves

Loop-1 report of the late change::

   1      decision        291     -1.613 g_lane[1].u_lane.u_centroid.pending_shut[1]$_DFF_PP0_/Q_N -> g_lane[1].u_lane.u_centroid.pending_shut[5]$_DFF_PP0_/D
   2      decision        291     -1.817 g_lane[2].u_lane.u_centroid.pending_shut[3]$_DFF_PP0_/Q_N -> g_lane[2].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/D
   3      decision        291     -1.689 g_lane[3].u_lane.u_centroid.pending_shut[0]$_DFF_PP0_/Q_N -> g_lane[3].u_lane.u_centroid.pending_shut[2]$_DFF_PP0_/D
   loop1-report: FAIL, a lane keeps less than 1.0 ns

``make signoff`` ended with exit code 2, on the base's loop-1 report and on the
late change's sign-off and loop-1 report. No figure of the release differs
from runs F1 and C5, whose records (``signoff-f1.rst``, ``signoff-c.rst``)
give the causes.

What the release leaves open
----------------------------

* The late change is not signed off: setup at the slow corner misses by
  1.817 ns on its 24 judgement registers, and with it the loop-1 report of
  both halves. The base's loop 1 leaves too little time for the gate's
  judgement (``eco-trial.rst``), and the base is netlist-frozen.
* The base passes the command with the release bars, but its loop-1 report
  keeps 0.33 ns of the 1 ns that the specification reserves for the late
  change.
* The kit's extra DRC rules were not run, which the command does for a release
  of over 10,000 cells, and density was not checked, since the block carries
  no metal fill.


Release 1.1 (run H2)
--------------------

Run H2 is revision 1.1's release run: ``make signoff SIGNOFF_ARGS=--release``
in a fresh clone of commit ``2857ae1`` with an empty build folder and an empty
home, on 2026-12-23, beside other runs. It took 119 minutes (exit 2, from the
late change's failing items). Synthesis and layout gave run K19's routed and
final DEFs byte for byte (``route.def`` SHA-256 ``259a8202591e5413…``), so
the base of the release is the netlist-frozen layout, and tag
``netlist-freeze-1.1`` stands on ``2857ae1``. ``make power-sources`` wrote
the feed points anew from the final DEF (408 on ``VSS``, where the committed
file of release 1.0's outline had 396), and the regenerated file was
committed after the run (``8afab42``). The lock check was not applicable in
the clone, which has no copy of the locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict with the release bars
     - Open or failing
   * - ``mudskipper_cpr`` (base)
     - ``SIGNOFF PASS``, 29 passed
     - none in the command; the project's loop-1 report fails on the
       provision (1.673 to 1.827 ns against 2.46 ns)
   * - ``mudskipper_cpr_eco`` (late change)
     - ``SIGNOFF FAIL``, 28 passed
     - ``slack`` (setup -0.470 ns, slow corner) and ``record`` (no row
       until a run passes); the project's ``eco-loop1-report`` fails on the
       same miss

Base::

   PASS  slack        36 of 36 items passed, 726 s
   PASS  gatesim      24 of 24 items passed, 894 s
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  routing      6 of 6 items passed, 2193 s
   PASS  lvs          11 of 11 items passed, 2248 s
   PASS  drc          3 of 3 items passed, 2496 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mudskipper_cpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.072 ns (``func``, slow), +1.125 ns typical, +1.428 ns fast; hold
+0.073 ns (fast); IR drop 0.110% on VDD and 0.089% on VSS from 396 and 408
feed points; LVS 312,360 instances, 186,556 nets and 462 ports; DRC 590 main
rules clean. The project's checks: floorplan and scan targets, clock report,
reset check, scan shift and final equivalence (83 s) pass; ``loop1-report``
fails on the listed provision.

Late change::

   PASS  equiv        6 of 6 items passed, 781 s
   PASS  electrical   19 of 19 items passed, 940 s
   FAIL  slack        35 of 36 items passed, 952 s
           fail setup/func/slow_1p08V_125C: -0.47043 ns (at least 0), g_lane[1].u_lane.u_centroid.pending_error[14]$_DFF_PN0_/Q_N
             to g_lane[1].u_lane.u_centroid.quarter_error[19]$_DFF_PN0_/D; 289 of 31360 endpoints miss, by 86.89 ns in all
   PASS  frozen       8 of 8 items passed, 1367 s
   PASS  ir           2 of 2 items passed, 2235 s
   PASS  lvs          11 of 11 items passed, 2694 s
   PASS  drc          3 of 3 items passed, 3058 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mudskipper_cpr_eco (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

The change equals trial U20: 933 instances added, 30 moved, 76 resized; 64
new registers, chains of 982 or 983 and 675 flops (``make eco-frozen``);
``make eco-equiv`` proves the changed netlist equal to the changed RTL (96 s);
``eco-scan-shift`` and ``eco-reset-check`` pass. Mutants 26 of 30 and 19 of
20; LVS 312,694 instances and 187,545 nets; hold +0.071 ns.

Release 1.0 stays buildable: a fresh clone of tag ``v1.0`` rebuilt with
``make synth final gds`` on the same day gave H1's synthesized netlist
(``01d45a0688813906…``) and final DEF (``b16b8d68aa229fea…``) byte for byte,
in 9 minutes. Its sign-off was not run again.

Not run in H2: the hand-off views (runs V4 and V5, ``views.rst``), and CI,
which runs on landing.

CI run of release 1.1 (run CI1)
-------------------------------

Run CI1 is ``.ci/run`` in a fresh clone of commit ``09f6745`` (tag ``v1.1``)
with an empty home and a bare environment, on 2026-12-23, on a replaced
machine with nothing else running. All 13 steps passed in 1,795 s. The layout
took 10 minutes, and its routed DEF equals run K19's and H2's byte for byte
(``route.def`` SHA-256 ``259a8202591e5413…``), so the frozen base rebuilds on
the new machine.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 486 s
   figures: ... period_ns=6.25 setup_slack_ns=0.072366 hold_slack_ns=0.072566
   loop1-report: FAIL, loop 1 misses: provision under 2.46 ns in lanes 0 (1.673 ns), 1 (1.762 ns), 2 (1.827 ns), 3 (1.753 ns)
   ci: loop1-report failed and is listed in signoff/pending
   PASS  routing      6 of 6 items passed, 1287 s
   ci: 13 passed, 0 failed

The lock check was not applicable in the clone, which has no copy of the
locked limits beside it. The late change's steps (judgement with its bad
forms, bench, change, frozen-part check and equivalence) passed as in H2, and
the change again added 933 instances, moved 30 and resized 76, as trial U20.

Run CI2 is the same command on commit ``0b7c8a3``, which adds the late
change's bench test ``fabric_reset_gate`` (run B8). All 13 steps passed in
2,179 s, beside a DRC run of the kit's extra rules on the same machine, and
the late change's bench passed 12 of 12 runs
(``eco-bench: PASS test=fabric_reset,fabric_reset_gate (5.1 s)``). The routing
check took 1,572 s and the routed layout's timing checks 561 s, with the same
slacks and loop-1 figures as CI1.

Run CI3, the same command on commit ``87ea5e7`` with the target ``make
drc-extra`` and the runs X1 and X2 recorded, passed all 13 steps in 1,941 s
on an otherwise idle machine.


Release 1.2 (run H3)
--------------------

Run H3 is revision 1.2's release run: ``make signoff SIGNOFF_ARGS=--release``
in a fresh clone of commit ``a083568`` with an empty build folder, on
2026-12-24, beside a few short bench runs at its start. It took 70 minutes (exit 2, from the
late change's failing items) and at most 16 GB. Synthesis and layout gave run
K20's netlist, routed and final DEFs byte for byte (``route.def`` SHA-256
``023141e88a42491d…``, final DEF ``3e910029da95667f…``), and the late change
U21's final DEF (``93aa0eb679d0f07b…``), so tag ``netlist-freeze-1.2`` stands
on ``a083568``. ``make power-sources`` wrote the committed feed points again.
The lock check was not applicable in the clone.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict with the release bars
     - Open or failing
   * - ``mudskipper_cpr`` (base)
     - ``SIGNOFF PASS``, 29 passed
     - none in the command; the project's loop-1 report fails on the
       provision (1.697 to 1.789 ns against 2.46 ns)
   * - ``mudskipper_cpr_eco`` (late change)
     - ``SIGNOFF FAIL``, 28 passed
     - ``slack``, on its one listed item ``setup/func/slow_1p08V_125C``
       (-0.395 ns), which the release bars fail, and ``record`` (no row until
       a run passes); the project's ``eco-loop1-report`` fails on the same
       miss

The base's figures equal run S20's, and its record check holds all 16
recorded figures. The project's checks pass: floorplan and scan targets
(61.75% at the floorplan, 67.49% placed), clock report, reset check, scan
shift and final equivalence (55 s); ``loop1-report`` fails on the listed
provision.

Late change::

   PASS  crossings    6 of 6 items passed, 321 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  electrical   19 of 19 items passed, 544 s
   FAIL  slack        35 of 36 items passed, 578 s
           fail setup/func/slow_1p08V_125C: -0.3947 ns (at least 0), g_lane[1].u_lane.u_centroid.pending_error[2]$_DFF_PN0_/Q
             to g_lane[1].u_lane.u_centroid.quarter_error[4]$_DFF_PN0_/D; 220 of 31432 endpoints miss, by 47.74 ns in all [open: ...]
   PASS  frozen       8 of 8 items passed, 804 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  lvs          11 of 11 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 1701 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mudskipper_cpr_eco (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

Of the 36 slack items only the listed one fails, so the narrowed open item
covers nothing more. The goal check counts 965 cells touched, at most 1,353.
Coverage is 100% of lines and 99.738% of branches, mutants 26 of 30 and 19 of
20, IR drop 0.174% on ``VDD`` and 0.092% on ``VSS``, LVS 305,373 instances and
190,145 nets. ``make eco-frozen`` (64 new registers, chains of 982 or 983 and
711 flops), ``eco-equiv`` (EQUIVALENT, 57 s), ``eco-scan-shift`` and
``eco-reset-check`` pass.

An earlier attempt at commit ``ab58dbb`` (run H3a) rebuilt the same netlist
and layouts byte for byte, but the kernel stopped both whole sign-offs for
want of memory, because a run of the kit's extra DRC rules on K20 went on
beside it. That DRC run was stopped unfinished, and the extra rules were not
run on revision 1.2.

Not run in H3: the hand-off views (runs V6 and V7, ``revision-1.2.rst``), and
CI, which runs on landing.

Run CI4 is ``.ci/run`` in a fresh clone of commit ``64d6f21`` (revision
1.2's records after H3) with an empty home and a bare environment, on
2026-12-24 with nothing else running. All 13 steps passed in 1,402 s. The
routed DEF equals K20's and the late change's final DEF U21's byte for byte,
the routed layout's checks gave setup +0.117 ns and hold +0.066 ns, and the
late change's bench passed 12 of 12 runs
(``eco-bench: PASS test=fabric_reset,fabric_reset_gate,transfer_slot_map,transfer_ctrl (3.4 s)``).
The routing check took 1,025 s, and the loop-1 step passed on the listed
``loop1-report`` row.

