Sign-off run record: netlist freeze F1
======================================

Run F1 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``67cb537`` with an empty build folder: synthesis, the layout through the
timing ECO, fill and GDS, the feed points, the whole sign-off, then the
project's own checks. It took 73 minutes, with other runs on the machine.
Synthesis gave the netlist of run R10 (SHA-256 ``01d45a0688813906…``) and the
flow the same final DEF byte for byte (``b16b8d68aa229fea…``), so F1 signs
off R10's layout from a clean checkout. This commit is tagged
``netlist-freeze``.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  placement    3 of 3 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  structure    7 of 7 items passed, 216 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  antenna      1 of 1 items passed, 321 s
   PASS  crossings    6 of 6 items passed, 479 s
   PASS  equiv        6 of 6 items passed, 584 s
   PASS  macros       11 of 11 items passed, 600 s
   PASS  electrical   19 of 19 items passed, 786 s
   PASS  parasitics   3 of 3 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  slack        36 of 36 items passed, 801 s
   PASS  corners      12 of 12 items passed, 822 s
   PASS  gatesim      24 of 24 items passed, 1189 s
   PASS  rtl          6 of 6 items passed, 1514 s
   PASS  exceptions   3 of 3 items passed, 1598 s
   PASS  clocks       16 of 16 items passed, 1600 s
   PASS  constrained  19 of 19 items passed, 1600 s
   PASS  sdc          21 of 21 items passed, 1601 s
   PASS  power        4 of 4 items passed, 1642 s
   PASS  ir           2 of 2 items passed, 2446 s
   PASS  lvs          11 of 11 items passed, 2786 s
   PASS  drc          3 of 3 items passed, 3236 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 3425 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mudskipper_cpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the locked outline (die 4,590,465 um2, aspect 1.383). The
run wrote ``runs/signoff.csv``, which gained the die aspect.

Timing by mode and corner (ns, from the ``slack`` check):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (register)
     - Recovery
     - Hold
     - Output setup / hold
   * - func, slow
     - +0.177
     - +0.159
     - +0.199
     - +0.958 / +0.450
   * - func, typical
     - +1.161
     - +2.482
     - +0.103
     - +1.383 / +0.258
   * - func, fast
     - +1.448
     - +3.752
     - +0.055
     - +1.628 / +0.157
   * - shift, slow
     - +16.305
     - -
     - +0.199
     - +15.371 / +0.450
   * - shift, fast
     - +17.846
     - -
     - +0.055
     - +17.468 / +0.157

IR drop, static, fed at the 396 assumed TopMetal2 crossings::

   drop/VDD  0.095 % (at most 3), 1.14 mV at clkbuf_leaf_0_clk_core (1084.39, 847.16)
   drop/VSS  0.086667 % (at most 3), 1.04 mV at g_lane[0].u_lane.dem_angle[10]$_DFFE_PP0P_ (2500.62, 314.068)

DRC and LVS::

   drc  deck   ran 590 KLayout rules; markers in build/signoff/mudskipper_cpr/drc
   drc  gds/wires  0 shapes of the database are missing from the GDS
   lvs  top/mudskipper_cpr  compared 292170 instances, 172217 nets and 462 ports
   lvs  opens  0 opens / shorts  0 shorts

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``check-floorplan``)
     - passed at floorplan and at placement
   * - clock report (``clock-report``)
     - written; delay SRAMs 0.65 to 0.88 ns ahead of the mean register
       arrival at the slow corner, statistics SRAMs 1.02 to 1.10 ns
   * - reset check, RTL and synthesized netlist
     - passed, 1,704 checks
   * - scan shift through all 16 chains of the final netlist
     - passed
   * - loop-1 report
     - failed, listed in ``signoff/pending`` (below)
   * - equivalence of the final netlist with the RTL (``equiv-final``)
     - proved, 98 s

The loop-1 report now names the quarter copies of the pending error and step
among the decision half's ends, which it had left out::

   lane   half           pins  slack(ns) worst path
   0      decision        285      0.610 ...
   0      update          176      0.411 ...
   1      decision        285      0.332 g_lane[1].u_lane.u_phase.d_angle[2]$_DFF_PP0_/Q -> g_lane[1].u_lane.u_centroid.quarter_error[9]$_DFF_PP0_/D
   1      update          176      0.395 g_lane[1].u_lane.u_centroid.pending_entry[21]$_DFF_PP0_/Q -> g_lane[1].u_lane.u_centroid.neighbour_angle[74]$_DFFE_PP0P_/D
   2      decision        285      0.532 ...
   2      update          176      0.433 ...
   3      decision        285      0.483 ...
   3      update          176      0.420 ...
   loop1-report: FAIL, a lane keeps less than 1.0 ns

``make signoff`` therefore ended with exit code 2, on the loop-1 report alone.
The base's loop 1 keeps 0.33 ns in its worst decision half, and the routed
trials of the late change (*Late change trial: centroid-update gate*) show
that the gate cannot close there.
