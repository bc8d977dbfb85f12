Runs
====

Every run that decided something is listed here, failed ones too. Each has a
record beside this file with the reports' lines, the diagnosis and what
followed. Slacks are at the slow corner (1.08 V, 125 C) in the functional mode,
with 5% derates and the specification's uncertainty; hold is at the fast
corner. For routed runs the cell area is that of the final layout's standard
cells without fill. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - S6: first synthesis, six lanes
     - ``efa7618``
     - synthesis
     - -2.54 (no wires)
     - -7,372
     - -
     - -
     - -
     - 2.677
     - ``synthesis.rst``
   * - S4: synthesis, four lanes
     - ``efa7618``
     - synthesis
     - +0.34 (no wires)
     - 0
     - -0.80 (ideal clocks)
     - -
     - -
     - 1.773
     - ``synthesis.rst``
   * - C1: ``cpr_centroid`` alone
     - ``efa7618``
     - placement
     - loop 1: +0.26
     - -
     - -
     - -
     - -
     - 0.381
     - ``synthesis.rst``, ``../doc/loops.rst``
   * - E1: late-change trial, four lanes
     - ``97b4248``
     - synthesis
     - loop 1: -0.78 base, -1.15 patched (estimate)
     - -
     - -
     - -
     - -
     - +233 instances
     - ``eco-trial.rst``
   * - P1: placement, four lanes
     - ``b83ff1d``
     - detailed placement
     - +0.092 (-0.429 before repair); loop 1 +0.17
     - 0
     - -
     - -
     - -
     - 61.4% util.
     - ``layout.rst``
   * - L1: retimed decision unit, loop-1 bound in placement repair
     - ``e751567``
     - detailed placement
     - loop 1 +1.08 to +1.15
     - -
     - -
     - -
     - -
     - -
     - ``loop1.rst``
   * - R1: first routed layout
     - ``90eae70``
     - GDS, sign-off timing
     - -0.604 (sign-off)
     - -
     - -0.053 (shift, fast)
     - 0
     - 0
     - -
     - ``layout.rst``
   * - R2: setup margin 0.3 ns, shift hold budget, buffered scan inputs
     - ``2097fc3``
     - GDS, sign-off timing
     - +0.039 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 0
     - 0
     - -
     - ``layout.rst``
   * - R3: L1 netlist, bound in placement repair
     - ``2097fc3``
     - GDS, sign-off (ended by the machine's memory)
     - +0.458 (flow); sign-off passed; loop 1 +0.370
     - 0
     - +0.061
     - 0
     - 0
     - 2.310
     - ``closure.rst``
   * - R4: delay SRAMs through a copy of their gate
     - ``2097fc3`` and changes
     - GDS
     - +0.419 (flow)
     - 0
     - +0.061
     - 0
     - 0
     - 2.307
     - ``closure.rst``
   * - R5: bound through every repair
     - ``2097fc3`` and changes
     - GDS, sign-off timing
     - +0.086 (flow); sign-off passed; loop 1 +0.575
     - 0
     - +0.070
     - 0
     - 0
     - 2.379
     - ``closure.rst``
   * - R6: delay SRAMs from their gated subtree
     - ``2097fc3`` and changes
     - GDS, sign-off timing
     - -0.021 (sign-off, 1 endpoint); loop 1 +0.717
     - -0.021
     - +0.067
     - 0
     - 0
     - 2.391
     - ``closure.rst``
   * - R7: bounds 4.6 and 4.4 ns, 6 threads
     - ``0ba9d2d``
     - GDS, whole sign-off (DRC unfinished; ``signoff-r7.rst``)
     - -0.002 (flow); sign-off passed; loop 1 +0.725
     - 0
     - +0.040
     - 0
     - 0
     - 2.404
     - ``closure.rst``
   * - R8: bound in placement alone, gated subtree feed
     - ``2097fc3`` and changes
     - GDS, sign-off timing
     - +0.379 (flow); sign-off passed; loop 1 +0.176
     - 0
     - +0.055
     - 0
     - 0
     - 2.295
     - ``closure.rst``
   * - R9: R7 and a timing ECO on the routed database, setup to 0.1 ns
     - ``e61e559``
     - GDS, whole sign-off (``signoff-r10.rst``)
     - +0.168 at sign-off; loop 1 +0.725 (decision), +0.168 (update)
     - 0
     - +0.055
     - 0
     - 0
     - 2.404
     - ``closure.rst``
   * - R10: R9 with loop 1's update half bound to 0.6 ns in the ECO
     - ``f7ddcb3``
     - GDS, whole sign-off (``signoff-r10.rst``)
     - +0.159 at sign-off (recovery; +0.177 register to register); loop 1 +0.724 (decision), +0.395 (update)
     - 0
     - +0.055
     - 0
     - 0
     - 2.405
     - ``closure.rst``
   * - R11: R10's scripts, synthesis on the platform's Liberty
     - ``e465a6a``
     - GDS, flow reports
     - -0.346 after the timing ECO (flow's sign-off extraction); loop 1 +0.314 (decision), -0.192 (update)
     - -17.98
     - +0.059
     - -
     - -
     - -
     - ``closure.rst``
   * - R12: R11 with synthesis at high effort
     - uncommitted, R11 and one line of ``tools/synth.tcl``
     - GDS, flow reports
     - -0.320 after the timing ECO; loop 1 +0.741 (decision), -0.049 (update)
     - -6.65
     - +0.050
     - -
     - -
     - -
     - ``closure.rst``
   * - T3: late change on R10's final database, one repair round
     - ``9cc41f4``
     - routed ECO, extracted
     - -2.536; loop 1 -2.388 (decision), -2.409 (update)
     - -5,896
     - +0.049
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - B1: late-change bench, sign-off's function checks on the patched RTL
     - ``584711b``
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco-bench.rst``
   * - V1: hand-off views of R10, stand-alone constraints
     - ``8394f33``
     - views
     - +0.1586 (stand-alone ``func.sdc``, slow)
     - 0
     - +0.0554 (stand-alone ``func.sdc``, fast)
     - -
     - -
     - -
     - ``views.rst``
   * - R13: R11 with the quarter copies of the pending error in the flow's loop-1 bound
     - ``a33235b``
     - GDS, flow reports
     - -1.116 after the timing ECO; loop 1 -1.116 (decision), -0.972 (update)
     - -213.5
     - +0.053
     - -
     - -
     - -
     - ``closure.rst``
   * - T6, T7: late change with the judgement registered at the decision, on R10
     - ``11d73dd``, ``1fda371``
     - routed ECO, extracted
     - -2.865 and -2.845; loop 1 -1.098 and -0.343 (decision), -2.537 and -2.471 (update)
     - -369.2 and -30.2
     - +0.051 and +0.052
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - F1: netlist freeze, ``make signoff`` from a clean checkout (R10's layout)
     - ``67cb537`` (tag ``netlist-freeze``)
     - GDS, whole sign-off (``signoff-f1.rst``)
     - +0.159 at sign-off (recovery; +0.177 register to register); loop 1 +0.332 (decision), +0.395 (update)
     - 0
     - +0.055
     - 0
     - 0
     - 2.405
     - ``signoff-f1.rst``
   * - C1: late change on F1's final database
     - ``67cb537``, arrival tolerance 0.1 ns on the command line
     - routed ECO, fill, GDS, equivalence proved
     - -2.845 (the change's extraction); loop 1 -0.343 (decision), -2.471 (update)
     - -30.2
     - +0.052
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - D0 to D2, G1 to G12, K1 to K4: delay SRAM clock and band guard trials
     - trial branch on ``86e5641``
     - global route, D1 and D2 to GDS
     - D2 +0.103 at sign-off's slack check
     - -
     - +0.087
     - 0
     - 0
     - -
     - ``clock-guards.rst``
   * - C3: late change on F1's final database with port buffers, whole sign-off
     - ``6dd3b92``
     - routed ECO, GDS, whole sign-off (``signoff-c.rst``)
     - -2.793 at sign-off (``func``, slow); loop 1 -2.793 in both halves
     - -27.14
     - +0.055
     - 0
     - 0
     - -
     - ``signoff-c.rst``
   * - L2: base with each boundary compared with and without the pending step
     - uncommitted trial on ``c4f07d8``
     - final layout, flow reports
     - -0.069 (final report; F1 +0.156); loop 1 -0.257 (decision) after the timing ECO
     - -0.138
     - +0.062
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - T8: late change judged in the cycle that applies the write, on F1
     - uncommitted trial on ``c4f07d8``
     - routed ECO, extracted
     - -2.971; loop 1 -2.971 (decision), -2.970 (update)
     - -2,867
     - +0.051
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - T9 to T14: judgement at the decision, placement and drive of the judgement, on F1
     - uncommitted trials on ``c4f07d8``; T14 ``e4182dc``
     - routed ECO, extracted
     - -2.518 (T9) to -1.945 (T14); T14 loop 1 -0.074 (decision)
     - -63.5 (T14)
     - +0.050 (T14)
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - C4: late change of T14 on F1's final database, whole sign-off (stopped)
     - ``e4182dc``
     - routed ECO, GDS, sign-off up to the clock checks (``signoff-c.rst``)
     - -1.884 at sign-off (``func``, slow); clock slew 155.6 ps at the typical corner
     - -
     - -
     - -
     - -
     - -
     - ``signoff-c.rst``
   * - C5: late change with its registers on the nearest leaves, whole sign-off
     - ``bfaf0b4``
     - routed ECO, GDS, whole sign-off (``signoff-c.rst``)
     - -1.817 at sign-off (``func``, slow); loop 1 -1.817 in both halves
     - -38.16
     - +0.054
     - 0
     - 0
     - 2.418
     - ``signoff-c.rst``
   * - H1: release run of both revisions, ``make signoff SIGNOFF_ARGS=--release``
     - ``345293c``
     - GDS and whole sign-off of the base and of the late change, with the
       release bars (``release.rst``)
     - base +0.159, ``SIGNOFF PASS``; late change -1.817, ``SIGNOFF FAIL``
     - base 0; late change -38.16
     - +0.055 / +0.054
     - 0
     - 0
     - 2.405 / 2.418
     - ``release.rst``
   * - P2 to P4: the 1.0 netlist through global route, global placement seeds 1 to 3
     - ``27aa94d``
     - global route
     - +0.007 to +0.186 (flow); loop 1 0.821 to 1.210 (decision), 0.117 to 0.267 (update)
     - 0
     - +0.012 to +0.063
     - 0
     - -
     - -
     - ``floorplan-1.1.rst``
   * - P5, P6: synthesis on the platform's Liberty (dropped)
     - uncommitted trial on ``27aa94d``
     - global route
     - -0.126 and -0.086; loop 1 0.947 and 1.026 (decision), 0.105 and 0.005 (update)
     - -0.607 and -1.022
     - +0.084, +0.068
     - 0
     - -
     - -
     - ``floorplan-1.1.rst``
   * - P7 to P10: platform netlist with the west band guards released (P7, P8), the lane gates (P9) or centroid padding (P10)
     - uncommitted trials on ``27aa94d``
     - global route
     - P7, P8 +0.023, +0.028, loop 1 1.203, 1.231 (decision); P9 +0.071; P10 -0.082, loop 1 -0.095 (update)
     - 0; P10 -0.374
     - +0.033 to +0.070
     - 0
     - -
     - -
     - ``floorplan-1.1.rst``
   * - P11 to P15: west band guards released, P14 and P15 at placement density 0.75 (dropped)
     - uncommitted trials on ``27aa94d``
     - global route
     - -0.513 to +0.202; loop 1 0.582 to 1.011 (decision), -0.191 to 0.316 (update)
     - -3.619 (P11), -0.704 (P14)
     - +0.025 to +0.077
     - 0 to 2
     - -
     - -
     - ``floorplan-1.1.rst``
   * - P16, P17: centroid padding, with (P16) and without the west guards released (dropped)
     - uncommitted trials on ``27aa94d``
     - global route
     - P16 -1.731; P17 +0.046, loop 1 1.115 (decision), 0.090 (update)
     - -122.3 (P16)
     - +0.043, +0.039
     - 4, 0
     - -
     - -
     - ``floorplan-1.1.rst``
   * - P18 to P20: lane gates fixed halfway to the delay SRAMs, on the placements of P2 to P4
     - uncommitted trials on ``27aa94d``, hook as in ``c51b45a``
     - global route
     - -0.141 to +0.034; loop 1 0.743 to 1.132 (decision), -0.045 to 0.241 (update); delay SRAM advance 0.919 to 1.184
     - -0.648 (P19)
     - +0.031 to +0.057
     - 0
     - -
     - -
     - ``floorplan-1.1.rst``
   * - P21: lane gates and room report, ``make grt``
     - ``9a69683``
     - global route (DEFs equal to P18's)
     - +0.034; loop 1 0.743 (decision), 0.241 (update)
     - 0
     - +0.031
     - 0
     - -
     - -
     - ``floorplan-1.1.rst``
   * - U1 to U3: late change rebased on revision 1.1, bench and synthesis trial
     - ``b4ceaa6``, ``7892c1f``
     - bench, synthesis
     - loop 1 -1.625 (U1) and -1.503 (U3) against the synthesis bound; without
       wires +2.308 from the qualified registers (U3)
     - -
     - -
     - -
     - -
     - +1,516 and +2,553 instances
     - ``eco-trial.rst``
   * - U4, U5: late change of revision 1.1 on candidate 1 of the 1.1 base
     - uncommitted, ``548c956``
     - routed ECO, extracted; U5 also frozen-part check, equivalence and
       sign-off's slack check
     - -1.348 and -1.339 (the change's extraction); U5 -1.294 at sign-off
     - -823.8 and -811.0
     - +0.069 (U5; +0.063 at sign-off)
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - U6 to U11: late change of revision 1.1 on candidate 2 of the 1.1 base
     - ``548c956`` (U6), U7 to U9 and U11 uncommitted, ``f01e8cc`` (U10)
     - routed ECO, extracted; U6 and U10 also frozen-part check, equivalence
       and sign-off's slack check
     - -1.880 to -1.920 (the change's extraction); at sign-off U6 -1.746
       (recovery -0.400), U10 -1.788
     - -933.1 to -1,033.2
     - +0.087
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - K1: revision 1.1, marks choosing the compares' top bits, ``make final``
     - ``0d2c641``
     - timing ECO on the routed layout; sign-off slack and electrical
     - +0.121 at sign-off; loop-1 provision 0.562 (missed)
     - 0
     - +0.077
     - -
     - 0
     - -
     - ``candidate-1.1.rst``
   * - K2: K1 with the qualified registers bounded through the flow
     - ``f814398``
     - as K1
     - +0.059 at sign-off; provision 0.664 (missed)
     - 0
     - +0.071
     - -
     - -
     - 2.517
     - ``candidate-1.1.rst``
   * - K3: sector for every pair of boundary forms
     - ``1016f92``
     - as K1
     - -0.332 at sign-off; provision 1.543, decision -0.332 (missed)
     - -
     - +0.052
     - -
     - -
     - -
     - ``candidate-1.1.rst``
   * - K4: marks choosing the forms' finished signs
     - ``5f2c2ce``
     - as K1, loop-1 report passes
     - -0.034 at sign-off (CORDIC); provision 1.643
     - -0.040
     - +0.056
     - -
     - -
     - -
     - ``candidate-1.1.rst``
   * - K5: K4 with the outline fixed, ECO round without the bound
     - ``15aed82``
     - as K1
     - -0.034 at sign-off (CORDIC)
     - -0.040
     - +0.055
     - -
     - -
     - -
     - ``candidate-1.1.rst``
   * - K6: K5 with every move in the ECO's last round
     - ``ee07990``
     - timing ECO (no move made)
     - as K5
     - -
     - -
     - -
     - -
     - -
     - ``candidate-1.1.rst``
   * - K7: K5 without the lane gates (uncommitted trial)
     - ``ee07990``
     - timing ECO, flow's extraction
     - -0.426
     - -8.907
     - +0.071
     - -
     - -
     - -
     - ``candidate-1.1.rst``
   * - U12: late change on K5
     - ``4ed3f65``
     - routed change, frozen-part check, equivalence
     - -1.749 (change's report)
     - -1,029.8
     - +0.055
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - U13: U12 with the change's nets repaired to 0.3 ns of slew
     - ``30580c7``
     - as U12
     - -1.207 (change's report)
     - -347.9
     - +0.071
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - B7: late change with the bound held as ``~GATE`` and ``GATE - 1``, one
       judgement; bench, exhaustive check of the judgement, synthesis trial
     - ``04c0fde``
     - simulation, synthesis, equivalence of the synthesized netlist
     - loop 1 -2.561 against the synthesis bound (base -2.448)
     - -
     - -
     - -
     - -
     - +150 instances
     - ``eco-bench.rst``
   * - Z5: CORDIC angle chosen among finished sums (not taken)
     - ``a4721c1`` (branch only)
     - synthesis
     - CORDIC +0.242 (no wires; Z0 +0.171)
     - -
     - -
     - -
     - -
     - 1.899
     - ``cordic.rst``
   * - J1 to J4: late change's judgement in four cell levels and its tree placed on K5, timed on the placement's estimate
     - ``2413c6e``
     - placement of the change
     - judgement 1.47 to 2.00, tree 0.98 to 1.79
     - -
     - -
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - K8: keep-out at the upper error byte, error registers at drive 2, qualified registers held 1.1 ns inside
     - ``b5c7478`` (no CORDIC bound)
     - global route
     - -0.309
     - -3.217
     - +0.017
     - -
     - -
     - -
     - ``candidate-1.1.rst``
   * - K9: K8 with synthesis's CORDIC bound
     - ``509fecd``
     - sign-off's slack and electrical checks, loop-1 report
     - -0.081
     - -0.991
     - +0.060
     - -
     - -
     - -
     - ``candidate-1.1.rst``
   * - K10: K9 with the qualified registers held 0.4 ns inside
     - ``509fecd`` with the bound changed
     - timing ECO
     - -0.219 (flow's report)
     - -8.792
     - +0.065
     - -
     - -
     - -
     - ``candidate-1.1.rst``
   * - J5: the judgement and tree placed on K9
     - ``c9ca9fa``
     - placement of the change
     - judgement 0.86 to 1.23, tree 0.93 to 1.15
     - -
     - -
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - U14: late change on K9, judgement in four cell levels, planned tree
     - ``c9ca9fa``
     - routed change, sign-off's slack check, frozen-part check, equivalence, scan shift, reset check
     - -0.577
     - -103.2
     - +0.060
     - -
     - -
     - -
     - ``eco-trial.rst``
   * - K11: K9 with the timing ECO holding the qualified registers to 1.7 ns
     - ``6a9963d`` with the bound changed
     - timing ECO
     - -0.171 (flow's report)
     - -4.258
     - +0.216
     - -
     - -
     - -
     - ``closure-1.1.rst``
   * - K12: K9 with the west band guards released, seed 1
     - ``ea0853b`` with ``BAND_GUARD_WEST = 0``
     - global route
     - -0.436
     - -3.929
     - +0.030
     - 8,767 first, 1 last
     - -
     - -
     - ``closure-1.1.rst``
   * - K13: K12 on seed 2
     - as K12
     - global route
     - -0.700
     - -36.953
     - +0.057
     - 11,409 first, 1 last
     - -
     - -
     - ``closure-1.1.rst``
   * - K14: K9 on seed 2
     - ``ea0853b``, seed 2
     - timing ECO
     - -0.151 (flow's report)
     - -0.542
     - +0.219
     - 7,661 first, 1 last
     - -
     - -
     - ``closure-1.1.rst``
   * - K15: K9 with the phase loop's registers under synthesis's bound, seed 1
     - ``1628ddb`` on seed 1
     - timing ECO
     - -0.314 (flow's report)
     - -16.702
     - +0.067
     - -
     - -
     - -
     - ``closure-1.1.rst``
   * - K16: K15 on seed 2
     - ``1628ddb``
     - sign-off's slack and electrical checks, loop-1 report, floorplan check, scan shift, reset check, final equivalence
     - +0.117
     - 0
     - +0.042
     - 6,769 first, 1 last
     - -
     - -
     - ``closure-1.1.rst``
   * - U15: late change on K16
     - ``1628ddb``
     - routed change, sign-off's slack check, frozen-part check
     - -0.403
     - -63.25
     - +0.042
     - -
     - -
     - -
     - ``closure-1.1.rst``
   * - S16: whole sign-off of K16
     - ``78a3892``
     - whole sign-off
     - +0.117
     - 0
     - +0.042
     - -
     - kit's main rules clean
     - 2.537
     - ``closure-1.1.rst``
   * - K17: reset synchronizers kept whole in synthesis, seed 2
     - ``dec5a08``
     - sign-off's slack, electrical and crossing checks, loop-1 report
     - +0.072
     - 0
     - +0.062
     - 8,552 first, 1 last
     - -
     - -
     - ``closure-1.1.rst``
   * - K18: K17 on seed 1
     - ``dec5a08`` with seed 1
     - final (flow's report)
     - +0.099
     - 0
     - +0.056
     - 11,017 first, 4 last
     - -
     - -
     - ``closure-1.1.rst``
   * - K19: K17 with the port buffers held through the repairs
     - ``82cdde6``
     - sign-off's slack, electrical and crossing checks, loop-1 report
     - +0.072
     - 0
     - +0.073
     - 8,396 first, 2 last
     - -
     - -
     - ``closure-1.1.rst``
   * - S19: whole sign-off of K19, recorded
     - ``e8131f9``
     - whole sign-off, ``SIGNOFF PASS``
     - +0.072
     - 0
     - +0.073
     - -
     - kit's main rules clean
     - 2.515
     - ``closure-1.1.rst``
   * - U19: late change on K19
     - ``e8131f9``
     - routed change, sign-off's slack, electrical, crossing and frozen checks
     - -0.519
     - -
     - +0.072
     - -
     - -
     - -
     - ``closure-1.1.rst``
   * - U20: U19 with the clock trees locked and the fanout kept
     - ``bbf947c``
     - routed change, sign-off's slack, electrical, crossing and frozen checks
     - -0.470
     - -86.89
     - +0.071
     - -
     - -
     - -
     - ``closure-1.1.rst``
   * - V4: hand-off views of K19 with the antenna check
     - ``2857ae1``
     - views, 14 of 14
     - -
     - -
     - -
     - -
     - -
     - -
     - ``views.rst``
   * - V5: hand-off views of U20
     - ``9f31be2``
     - views, 14 of 14 (antenna check failed before its fix)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``views.rst``
   * - H2: release run of revision 1.1, both revisions
     - ``2857ae1``
     - make signoff with the release bars, clean clone; base ``SIGNOFF PASS``, late change ``SIGNOFF FAIL``
     - +0.072 (base), -0.470 (late change)
     - 0, -86.89
     - +0.073, +0.071
     - -
     - kit's main rules clean
     - 2.515
     - ``release.rst``
   * - CI1: clean CI run of ``v1.1`` on a replaced machine
     - ``09f6745``
     - all 13 CI steps in 30 minutes; routed DEF equal to K19's
     - +0.072
     - 0
     - +0.073
     - -
     - router rules clean
     - 2.515
     - ``release.rst``
   * - B8: late-change bench with a fabric reset alone in a gate pass (``fabric_reset_gate``)
     - ``c6eeac0``
     - simulation, 12 of 12 runs; sign-off's bench 16 of 16
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco-bench.rst``
   * - CI2: clean CI run with the bench test of B8
     - ``0b7c8a3``
     - all 13 CI steps in 36 minutes beside another run
     - +0.072
     - 0
     - +0.073
     - -
     - router rules clean
     - 2.515
     - ``release.rst``
   * - X1: kit's extra DRC rules on the base of ``v1.1``
     - ``09f6745``
     - sign-off's drc check with the extra rules, 7,440 s
     - -
     - -
     - -
     - -
     - 862 rules clean
     - -
     - ``drc-extra.rst``
   * - X2: kit's extra DRC rules on the late change of ``v1.1``
     - ``09f6745``
     - sign-off's drc check with the extra rules, 7,824 s
     - -
     - -
     - -
     - -
     - 862 rules clean
     - -
     - ``drc-extra.rst``
   * - CI3: clean CI run after runs X1 and X2
     - ``87ea5e7``
     - all 13 CI steps in 32 minutes
     - +0.072
     - 0
     - +0.073
     - -
     - router rules clean
     - 2.515
     - ``release.rst``
   * - B9: bench tests of control transfers after a fabric reset alone and of the shift mode
     - ``7949aa1``
     - simulation, 12 of 12 runs and the late change's 12 of 12; sign-off's bench 16 of 16, lines 100%, branches 99.738%, mutants 27 of 30 and 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - ``transfers-bench.rst``
   * - K20: revision 1.2's RTL through the committed layout flow
     - ``557ac8b``
     - routed, timing ECO, GDS; sign-off's layout and slack checks, loop-1 report
     - +0.117
     - 0
     - +0.066
     - 8,223 first, 40 last
     - router rules clean
     - 2.555
     - ``revision-1.2.rst``
   * - S20: whole sign-off of K20, recorded
     - ``210ba41``
     - whole sign-off, ``SIGNOFF PASS``
     - +0.117
     - 0
     - +0.066
     - -
     - kit's main rules clean
     - 2.555
     - ``revision-1.2.rst``
   * - U21: late change on K20
     - ``557ac8b``
     - routed change, frozen-part check, sign-off's slack check under the narrowed open item
     - -0.395
     - -47.74
     - +0.066
     - -
     - -
     - -
     - ``revision-1.2.rst``
   * - V6: hand-off views of K20
     - ``0247e1b``
     - views, 14 of 14
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revision-1.2.rst``
   * - V7: hand-off views of U21
     - ``0247e1b``
     - views, 14 of 14
     - -
     - -
     - -
     - -
     - -
     - -
     - ``revision-1.2.rst``
   * - H3a: first release run of revision 1.2
     - ``ab58dbb``
     - netlist and layouts equal to K20's and U21's; both whole sign-offs stopped by the kernel for want of memory beside a DRC run
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release.rst``
   * - H3: release run of revision 1.2, both revisions
     - ``a083568``
     - make signoff with the release bars, clean clone; base ``SIGNOFF PASS``, late change ``SIGNOFF FAIL`` on its listed slack item and record
     - +0.117 (base), -0.395 (late change)
     - 0, -47.74
     - +0.066, +0.066
     - -
     - kit's main rules clean
     - 2.555
     - ``release.rst``
   * - CI4: clean CI run of revision 1.2
     - ``64d6f21``
     - all 13 CI steps in 23 minutes; routed DEF equal to K20's
     - +0.117
     - 0
     - +0.066
     - -
     - router rules clean
     - 2.555
     - ``release.rst``
   * - E21: whole sign-off of U21 without the release bars
     - ``cf6a4eb``
     - whole sign-off, ``SIGNOFF OPEN`` on the listed slack item and record
     - -0.395
     - -47.74
     - +0.066
     - -
     - kit's main rules clean
     - -
     - ``revision-1.2.rst``
