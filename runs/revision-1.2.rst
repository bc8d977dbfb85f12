Run record: revision 1.2, runs K20, S20, U21, V6 and V7
=======================================================

Revision 1.2 changes the RTL of revision 1.1 in two places (commit
``7729ea8``). Each control transfer carries only the parts that started it,
marked by nine flops a lane in the register block (``u_regs.transfer_parts``,
36 ``clk_fabric`` flops at ``LANES = 4``), and no assertion of the RTL judges
while ``scan_mode`` is high. Release 1.1 handed every lane the whole ``CTRL``
register and slot map on every transfer, so after a reset of the fabric domain
alone the next ``SLOT_MAP`` write disabled every lane and the next ``CTRL``
write made every later frame coast. The bench tests of both faults are run B9
(``transfers-bench.rst``).

The netlist changed, so the base was synthesized and laid out again with the
committed flow, settings and outline, rather than changed by a functional ECO
on release 1.1's routed database. The late change was then made again on the
new routed database with its patches brought up to date.

Layout K20
----------

Commit ``557ac8b`` with the settings of run K19 (seed 2, six threads), on
2026-12-24. Synthesis gave 129,663 cells, 126,242 of them logic, and 15,385
flops (K19: 128,545, 124,648 and 15,349). The extra 1,594 logic cells are
more than the 36 marks and their decode need: the rest is synthesis taking
other choices on a changed netlist, since its buffers fell by 476. The layout
took 10 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - K19 (release 1.1)
     - K20
   * - floorplan check, floorplan / placed
     - 61.48% / 67.07%
     - 61.75% / 67.49% (target 61%, tolerance 1%)
   * - global route overflow, first / last (tracks)
     - 8,396 / 2
     - 8,223 / 40
   * - router violations
     - 0
     - 0
   * - timing ECO, setup before / after (flow's extraction)
     - -
     - -0.284 / +0.113 ns
   * - sign-off setup, slow / typical / fast (``func``)
     - +0.072 / +1.125 / +1.428 ns
     - +0.117 / +1.155 / +1.456 ns
   * - sign-off hold, fast
     - +0.073 ns
     - +0.066 ns
   * - delay SRAM clock advance, slow
     - 0.970 to 1.092 ns
     - 1.010 to 1.075 ns
   * - loop 1, qualified registers
     - 1.673 to 1.827 ns
     - 1.697 to 1.789 ns (provision 2.46 ns, missed)
   * - loop 1, decision / update
     - 0.072 to 0.290 / 0.221 to 0.327 ns
     - 0.231 to 0.327 / 0.384 to 0.474 ns
   * - scan chains
     - 15 of 979 or 980 flops, one of 659
     - 15 of 979 or 980 flops, one of 695

The global route ends with 40 tracks of overflow on 40 gcell edges, which the
detailed router resolved with no violation, and sign-off's routing check
passes. The floorplan and scan target check passes, as do the final
equivalence (``make equiv-final``, EQUIVALENT in 46 s), the scan shift through
all 16 chains and the reset check on the RTL and the synthesized netlist.
``make loop1-report`` fails on the provision alone, which stays in
``signoff/pending``::

   0    provision    34     1.789   >=2.460 missed
   1    provision    34     1.697   >=2.460 missed
   2    provision    34     1.764   >=2.460 missed
   3    provision    34     1.707   >=2.460 missed

Whole sign-off S20
------------------

``signoff run signoff/mudskipper_cpr.toml --record`` on K20 with the bench of
run B9 (commit ``210ba41``), 27 minutes::

   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 436 s
   PASS  slack        36 of 36 items passed, 557 s
   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  ir           2 of 2 items passed, 1345 s
   PASS  lvs          11 of 11 items passed, 1496 s
   PASS  routing      6 of 6 items passed, 1530 s
   PASS  drc          3 of 3 items passed, 1587 s
   SIGNOFF PASS mudskipper_cpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines are covered 100% (977 of 977) and branches 99.738% (381 of 382), and
the mutant check catches 27 of 30 and 19 of 20 in control logic, with the
four survivors of release 1.1. IR drop is 0.174% on ``VDD`` and 0.092% on
``VSS`` (release 1.1: 0.110% and 0.089%), LVS compares 304,963 instances and
189,166 nets, DRC runs the kit's 590 main rules clean, and the power check
gives 123.6 mW on the ``workload`` run. ``runs/signoff.csv`` now holds S20's
figures. A whole sign-off of the same layout with the bench before run B9
had passed the same way (30 checks, the record check then comparing with
S19's row).

Late change U21
---------------

``make eco-change`` on K20 with the late change's patches of commit
``557ac8b``, where the lane's ``GATE`` flops take the control part of the
transfer as their capture condition. It added 940 instances, moved 14 and
resized 16, and ``make eco-frozen`` passes with 64 new registers on the
existing chains (982 or 983 flops on ``clk_core``, 711 on ``clk_fabric``).
The judgement and its tree, routed, after the change's repair (slow corner)::

   lane 0: judgement 0.958 ns, tree 1.040 ns, together 1.999 ns
   lane 1: judgement 1.033 ns, tree 1.019 ns, together 2.051 ns
   lane 2: judgement 1.238 ns, tree 1.112 ns, together 2.350 ns
   lane 3: judgement 1.023 ns, tree 1.197 ns, together 2.219 ns

Sign-off's slack check of U21, in its own folder, under the narrowed open
item ``mudskipper_cpr_eco:slack:setup/func/slow_1p08V_125C``::

   OPEN  slack        35 of 36 items passed, 246 s
           fail setup/func/slow_1p08V_125C: -0.3947 ns (at least 0),
             g_lane[1].u_lane.u_centroid.pending_error[2]$_DFF_PN0_/Q to
             g_lane[1].u_lane.u_centroid.quarter_error[4]$_DFF_PN0_/D;
             220 of 31432 endpoints miss, by 47.74 ns in all

Every other slack item passes: hold at every corner (+0.066 ns worst, fast)
and both modes. The miss is 8 ps better than trial U15's, the best of
revision 1.1, and has the same cause: the judgement and tree need 2.00 to
2.35 ns where the base keeps 1.70 to 1.79 ns.

Whole sign-off of U21 (run E21)
-------------------------------

``signoff run signoff/mudskipper_cpr_eco.toml`` on U21 without the release
bars, after release run H3 (commit ``cf6a4eb``), 24 minutes::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  crossings    6 of 6 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  electrical   19 of 19 items passed, 423 s
   OPEN  slack        35 of 36 items passed, 431 s
           fail setup/func/slow_1p08V_125C: -0.3947 ns (at least 0), ...
   PASS  frozen       8 of 8 items passed, 624 s
   PASS  lvs          11 of 11 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 1411 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN mudskipper_cpr_eco (not signed off): 29 passed; open: slack, record; not applicable: rebuilt, levels, faults

Under the narrowed open item only ``setup/func/slow_1p08V_125C`` stands open
in the slack check, and every other check passes. The ``equiv`` check notes
that 5 of its 48,497 compare points rest on 20,000 random cycles rather than
a proof; ``make eco-equiv`` proves the whole changed netlist equal to the
changed RTL (H3).

Views V6 and V7
---------------

``make views`` on K20 (run V6) and ``make views-eco`` on U21 (run V7) each
passed 14 of 14 views and checks, the antenna check among them, in about 8
and 9 minutes beside a whole sign-off. V6's longest steps were the stand-alone
constraints of each mode (178 and 174 s) and their checks (201 and 194 s).

Not run here
------------

The late change's own checks (equivalence with the changed RTL, scan shift,
reset check) ran in the release run H3 (``release.rst``). The kit's extra DRC
rules (``make drc-extra``) were not run on K20 or U21.
