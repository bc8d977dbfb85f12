Late change bench: centroid-update gate
=======================================

The late change of the specification (section "Late change: centroid-update
gate") was checked in simulation on 2026-12-21, as the patched RTL of
``eco/rtl.patch`` with the base bench and ``eco/bench.patch``. The reference
model, its tests and the vectors are those of commit ``1544eae``, and the
bench, design description and sign-off configuration those of commit
``584711b``. How the copies are made and what the test ``gate`` does is
described in ``eco/README.rst``.

The bench patch committed with the first trial (``97b4248``) was written
before the bench and never applied to it, because the comment that its one
hunk replaced reads otherwise in the bench. It was written again against the
bench as it stands.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
     - Result
   * - model tests, ``python3 -m pytest model``
     - 30 new tests of the gate: errors one below, at and one above the
       bound on both signs for bounds 1, 3, 8 and 15, each on an entry
       boundary and on a ring threshold, decided by the next symbol through
       the bypass; -32768 against every bound 0 to 15; the loop error kept; the
       bound read a cycle after the decision; ``GATE = 0`` and the base model
       giving the same outputs and tables; the ``CTRL`` field; a bound changed
       while the lane is disabled
     - 54 of 54 pass
   * - vectors ``tests/cases/gate.*.hex``
     - 12,000 cycles with bubbles from the model, ``GATE`` 1, 3, 6 and 15 on
       lanes 0 to 3; the model cancels 5,846, 2,378, 1,226 and 57 updates
     - the ``workload`` and ``gaps`` sets come out byte for byte as before
   * - bench runs ``workload`` to ``capture_race`` on the patched RTL
     - the base runs; ``GATE = 0`` except the last lane of ``loops`` (3)
     - pass
   * - bench run ``loops,gate``
     - the base ``loops`` run, the gate vectors, then two passes of anchor
       and probe pairs on four lanes with bounds 1, 3, 15, 0 and 0, 8, 2, 5
     - pass, 0 mismatches in 259,768 lane-cycles

Results
-------

Run B1 is ``signoff run signoff/mudskipper_cpr_eco.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff-eco-function`` on
commit ``584711b``, in Verilator. Run B2 is ``make eco-bench`` on the same
commit, in the simulator of ``tools/README.rst``.

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 674 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Base design (``README.rst``, bench of ``e8f3b83``)
     - Late change (run B1)
   * - bench runs
     - 12 of 12
     - 12 of 12, 19.3 s of simulation in all
   * - lines covered
     - 100%
     - 100% (957 of 957)
   * - branches covered
     - 99.4%
     - 99.4% (360 of 362)
   * - mutants caught
     - 27 of 30
     - 27 of 30
   * - control mutants caught
     - 19 of 20
     - 19 of 20

The two branches not reached are those of the base design, in
``cpr_lane_ctrl`` and ``cpr_reset_sync``. The four surviving mutants are the
four of the base design that ``README.rst`` (section "Mutants") explains: bit
16 of the CORDIC's stage-8 ``x_held``, the delay SRAM's inverted clock, entry
25's radius register and ``pending_valid`` never reset. No mutant of this draw
lies in the gate's logic, so two more draws were made (``--only mutants --seed
N`` on the same commit), and one on the base design for comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - Mutants caught
     - Control mutants caught
     - Mutants in the gate's path
   * - B1
     - default
     - 27 of 30
     - 19 of 20
     - none drawn
   * - B3
     - ``--seed 2``
     - 25 of 30, under the bar of 85%
     - 16 of 20
     - ``gate_open`` inverted in ``pending_step_select``, caught
   * - B4
     - ``--seed 3``
     - 27 of 30
     - 16 of 20
     - ``pending_winner[12]`` stuck at 1 and ``pending_ring[2]`` stuck at 0
       beside ``pending_write``, both caught
   * - B5, base design
     - ``--seed 2``
     - 25 of 30, under the bar
     - 16 of 20
     - -

No mutant in the gate's path survived. Eight of the nine survivors of run B3
are the same mutants as in run B5 on the base design and its bench, all in
base logic: a decision sector's choice and a carry bit of one boundary compare,
``clear_delayed`` stuck at 0, the delay's ``event_position`` never reset, the
lane clear as a condition of ``frame_slot``, an event-queue push condition,
``reset_held`` stuck at 1 and ``transfer_wait`` inverted. The ninth,
``ring_index`` never reset, takes the place of a ``load_ring`` condition in run
B5. These are weaknesses of the base bench, which stays as it is here.

The gate cases of run B1 (Verilator, after ``loops``, so their random draws
differ from a run of ``gate`` alone):

::

    PROGRESS gate vectors: 5855 2381 1226 57 updates gated
    PROGRESS gate pass 0 lane 0 GATE=1: 80 anchors, 30 written, 50 cancelled
    PROGRESS gate pass 0 lane 1 GATE=3: 80 anchors, 23 written, 57 cancelled, 6 of five units
    PROGRESS gate pass 0 lane 2 GATE=15: 80 anchors, 32 written, 48 cancelled
    PROGRESS gate pass 0 lane 3 GATE=0: 80 anchors, 80 written, 0 cancelled
    PROGRESS gate pass 1 lane 0 GATE=0: 80 anchors, 80 written, 0 cancelled
    PROGRESS gate pass 1 lane 1 GATE=8: 80 anchors, 36 written, 44 cancelled
    PROGRESS gate pass 1 lane 2 GATE=2: 80 anchors, 30 written, 50 cancelled
    PROGRESS gate pass 1 lane 3 GATE=5: 80 anchors, 30 written, 50 cancelled
    PROGRESS gate cases: probes 412 on ring radii, 218 on boundaries, 10 on the same point; 0 anchors and 0 probes not placed
    PROGRESS gate cases decided differently by the bound before the change: 44 36 41 50
    SUMMARY vectors: 48000 lane-cycles compared, 0 design mismatches, 0 reference mismatches

The bench's reference counts nine, three, zero and zero more gated updates in
the vectors than the model does, because it also decides the symbols still in the
pipeline when the vectors end. Run B2 passed all twelve runs in 46 s on four
threads (``loops,gate`` in 7.3 s) with the same zero mismatches.

Checks seen to fail
-------------------

Each new check was run once on a bad input, a copy of the patched RTL, bench
or model with one deliberate change, through ``+test=gate`` in the simulator
or the model tests. Every one failed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Change
     - Outcome
   * - D1, reference without the gate
     - the bench's reference takes ``GATE = 0`` whatever ``CTRL`` holds
     - ``BENCH FAIL``: 75,879 output and 21,943 reference mismatches against
       the vectors, 303 anchors whose verdict disagrees with the
       specification's rule
   * - D2, positive bound one too high
     - ``pending_error[11:8] <= update_gate``
     - ``BENCH FAIL``: 77,798 output and 23,872 vector mismatches
   * - D3, negative bound one too high
     - ``gate_sum > 5'd15``
     - ``BENCH FAIL``: 76,035 output and 23,144 vector mismatches
   * - D4, top of the error not compared
     - ``gate_positive`` without ``pending_error[15:12] == 0``, so -32768 and
       other large errors pass
     - ``BENCH FAIL``: 62,286 output and 8,747 vector mismatches
   * - D5, ring radius not gated
     - ``pending_ring_hit`` from ``pending_valid``
     - ``BENCH FAIL``: 53,919 output and 545 vector mismatches
   * - D6, correction marks not gated
     - ``correction = pending_correct[k]``
     - ``BENCH FAIL`` with exit code 1: 45,469 output mismatches, all in the
       directed cases; the vectors show none
   * - D7, phase-error step not gated
     - ``pending_step_select = pending_angle_select``
     - ``BENCH FAIL``: 55,254 output and 1,846 vector mismatches
   * - D8, model bound one too high
     - ``>`` in place of ``>=`` in the model's ``commit``
     - 8 of the new model tests fail; the design review's case (an error of
       five units against a bound of 3) still passes

D6 shows that the vectors alone do not reach the bypass of a moved boundary
with the gate closed, and the directed probes do.

Bound changes in traffic
------------------------

Run B6 is ``make eco-bench`` on commit ``e85630f``, whose bench patch ends the
test ``gate`` with the bound changes in traffic (*Late change: centroid-update
gate*, section "Bench of the late change"). The RTL patch is the one of that
commit, which judges the error in the decision cycle with the bound then in
force (the runs above used an earlier patch). Every lane of every run took
``CTRL`` 7 ``clk_core`` cycles after the address phase started, with no wait
state, and each lane met hits in both directions, out of 40 changes each way.

.. list-table::
   :header-rows: 1

   * - Lane
     - Hits, 0 to 3 (``loops,gate``)
     - Hits, 3 to 0 (``loops,gate``)
     - Hits, 0 to 3 (``gate_change`` alone)
     - Hits, 3 to 0 (``gate_change`` alone)
   * - 0
     - 9
     - 10
     - 12
     - 8
   * - 1
     - 8
     - 15
     - 6
     - 8
   * - 2
     - 12
     - 12
     - 20
     - 7
   * - 3
     - 5
     - 14
     - 8
     - 11

::

    PROGRESS lane 0 takes CTRL 7 clk_core cycles after the address phase starts, with 0 wait states
    PROGRESS gate change lane 3: 40 rises from 0 to 3 with 5 hits, 40 falls with 14 hits
    SUMMARY test loops,gate, 75490 clk_core cycles, 471.8 us
    SUMMARY outputs: 300516 lane-cycles compared, 0 mismatches
    BENCH PASS

The run ``loops,gate`` grows from 64,948 to 75,490 ``clk_core`` cycles and
still passes with no mismatch. All twelve runs pass. Sign-off's bench check
on the same commit (``signoff run signoff/mudskipper_cpr_eco.toml --only
bench -j 4``, in Verilator) passed 16 of 16 items in 72 s, with 18.5 s of
simulation in all against 19.3 s in run B1. Its random draws differ and gave
11, 14, 13 and 11 hits from 0 to 3 and 12, 10, 7 and 5 from 3 to 0 on lanes
0 to 3.

The case was seen to fail on a bad input (D9), a copy of the patched RTL in
which ``gate_open`` is formed from the held error ``pending_error`` and the
``update_gate`` of the cycle after the decision, driving ``pending_shut``
directly in place of its registers. That is the design that reads the bound
in the applying cycle. ``+test=gate_change`` ended in ``BENCH FAIL`` with
10,183 output mismatches in 40,900 lane-cycles. The first came on lane 2 nine
cycles after the run's first hit, a change from 3 to 0 on that lane with an
error of 1,100 (seen with a print of each hit added to a throw-away copy of
the bench). ``+test=gate`` on the same copy
passed the vectors and both passes of anchors and probes and failed with
11,871 output mismatches, all in the bound changes in traffic.

Times of ``make eco-bench`` on four threads, each from an empty simulator
cache, before the change (the bench patch of ``27aa94d``) and at
``e85630f``. The machine was shared, so runs that did not change also differ,
and a second run at ``e85630f`` took 21.9 s in all (``loops,gate`` 3.3 s).
``gate_change`` alone takes 1.7 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - Run B6 (s)
   * - ``workload``
     - 2.7
     - 4.0
   * - ``gaps``
     - 2.5
     - 3.2
   * - ``constellations``
     - 1.4
     - 1.9
   * - ``loops,gate``
     - 3.0
     - 3.8
   * - ``core_reset``
     - 1.7
     - 2.1
   * - ``fabric_reset``
     - 1.6
     - 1.6
   * - ``disable``
     - 1.6
     - 1.7
   * - ``mailbox``
     - 1.3
     - 1.6
   * - ``tags``
     - 2.5
     - 3.0
   * - ``ahb``
     - 0.3
     - 0.4
   * - ``handshake_sweep``
     - 2.6
     - 2.9
   * - ``capture_race``
     - 0.3
     - 0.4
   * - all twelve, wall time of the make call
     - 22.4
     - 27.6

The capture timing holds only with ``clk_fabric`` at exactly twice the
``clk_core`` period, as in the run ``loops,gate``, and the case fails under
other clocks. Only the bounds 0 and 3 are changed in traffic.

Open and unchecked
------------------

* The bench's reference applies the bound when it decides the symbol, while
  the design and the model read it a cycle later at the pending-write
  register. They differ only when a bound changes with a symbol in flight,
  which the bench never does: it changes control with the pipeline drained.
  A bound changed in flight is not checked on the design. Run B6 checks it
  on the later RTL, which judges at the decision.
* An error of -32768 needs a ring placed more than half a turn past one turn,
  seeded so by the bench. The gate at -32768 is checked on that table alone.
* ``GATE = 0`` is shown to keep the base behaviour by simulation (every base
  run and both base vector sets on the patched RTL), not by a proof of the
  patched RTL with ``GATE`` held at 0 against the base RTL.
* Gate-level simulation, equivalence and the layout checks were not run for
  the late change, and CI runs none of its checks.
* The draw of ``--seed 2`` leaves 25 of 30 mutants caught on the base design
  and on the late change alike (runs B3 and B5), under the bar of 85%. The
  default draw that sign-off judges passes, and the survivors lie in base
  logic, so no gate test was changed for them.
* The base bench's boundary probes index arrays through signed size casts,
  which the simulator reads as the standard says and Verilator does not, so
  its ``loops`` run reports 990 exact probes there against 1,006 in sign-off
  (``tools/README.rst``). The gate cases index through unsigned variables.

Held forms of the bound: run B7
-------------------------------

Run B7 took the RTL patch of commit ``04c0fde``, in which ``P`` holds the bound
as ``pending_bound_not`` (``~GATE``) and ``pending_bound_less`` (``GATE - 1``)
and one judgement in the new module ``cpr_gate_judge`` cuts the three qualified
registers, in place of ``pending_bound`` and six kept copies of the judgement.
The judgement's terms are those of the routed-database patch
(``eco/cpr_gate_patch.sv``). The runs were made on 2026-12-23 with the targets
of commit ``fe35002`` and the bench patch unchanged. An earlier draft of the
module (commit ``291b028``), which held each half's sum in a 5-bit signal and
left four of its bits unused, gave the same bench and check lines and was
rewritten only for the lint.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six copies (runs B6 and U3)
     - Held forms (run B7)
   * - bound flops a lane
     - 4 (``pending_bound``)
     - 8 (``pending_bound_not``, ``pending_bound_less``)
   * - judgements a lane
     - 6, with an assertion that they agree
     - 1
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - ``loops,gate``: lane-cycles compared, mismatches
     - 300,516, 0
     - 300,516, 0
   * - ``loops,gate``: updates gated
     - 12,764
     - 12,764
   * - exhaustive check of the judgement
     - not run in the simulator
     - 1,048,576 cases a form, 0 mismatches

Bench
~~~~~

``make eco-bench`` passed all twelve runs in 30.6 s on four threads, each with
zero output mismatches, and ``ECO_RUN='+test=gate_change'`` passed alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane-cycles compared
     - Mismatches
     - Time (s)
   * - ``workload``
     - 160,888
     - 0
     - 4.2
   * - ``gaps``
     - 222,768
     - 0
     - 3.6
   * - ``constellations``
     - 136,272
     - 0
     - 2.2
   * - ``loops,gate``
     - 300,516
     - 0
     - 4.7
   * - ``core_reset``
     - 84,712
     - 0
     - 2.6
   * - ``fabric_reset``
     - 49,376
     - 0
     - 2.0
   * - ``disable``
     - 55,936
     - 0
     - 2.1
   * - ``mailbox``
     - 51,536
     - 0
     - 2.0
   * - ``tags``
     - 146,208
     - 0
     - 3.0
   * - ``ahb``
     - 15,072
     - 0
     - 0.4
   * - ``handshake_sweep``
     - 119,248
     - 0
     - 2.6
   * - ``capture_race``
     - 47,592
     - 0
     - 0.3
   * - ``gate_change`` alone
     - 40,900
     - 0
     - 2.2

Every lane took ``CTRL`` 7 ``clk_core`` cycles after the address phase with no
wait state, and met hits in both directions out of 40 changes each way. The
hits are those of run B6, since the bench draws the same traffic and the
design decides it alike.

.. list-table::
   :header-rows: 1

   * - Lane
     - Hits, 0 to 3 (``loops,gate``)
     - Hits, 3 to 0 (``loops,gate``)
     - Hits, 0 to 3 (``gate_change`` alone)
     - Hits, 3 to 0 (``gate_change`` alone)
   * - 0
     - 9
     - 10
     - 12
     - 8
   * - 1
     - 8
     - 15
     - 6
     - 8
   * - 2
     - 12
     - 12
     - 20
     - 7
   * - 3
     - 5
     - 14
     - 8
     - 11

::

    PROGRESS gate change lane 2: 40 rises from 0 to 3 with 12 hits, 40 falls with 12 hits
    SUMMARY outputs: 300516 lane-cycles compared, 0 mismatches
    SUMMARY vectors: 48000 lane-cycles compared, 0 design mismatches, 0 reference mismatches
    SUMMARY loop 1: 51388 decisions followed an update, 7133 differ on the table before it (649 in the point), 12764 updates gated
    BENCH PASS

The bench was seen to fail on a bad input (D10), the RTL form of
``make eco-judge-bad`` copied into the patched tree, which opens the gate at
exactly ``e = -256 * GATE``. ``+test=gate`` ended in ``BENCH FAIL 53726
mismatches``, with 53,114 output mismatches in 239,500 lane-cycles and 516
against the vectors, the first on lane 1 (``GATE = 3`` in the vectors).

Exhaustive check of the judgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-judge`` ran the RTL module and the cell form of one lane of
``cpr_gate_patch.sv`` against the specification's rule in 0.3 s, and
``make eco-judge-bad`` ran both bad copies in 0.4 s.

::

    judge: bound 15 done, 1048576 cases, 0 RTL and 0 cell mismatches so far
    judge: 1048576 cases, 126961 open by the definition, 0 RTL mismatches, 0 cell mismatches
    judge: PASS
    eco-judge: PASS, both forms agree with the definition over 1048576 cases

.. list-table::
   :header-rows: 1

   * - Run
     - RTL mismatches
     - Cell mismatches
     - Exit
   * - good forms
     - 0
     - 0
     - 0
   * - bad RTL form (carry in 1 in the negative term)
     - 15, one at ``e = -256 * B`` for each ``B`` from 1 to 15
     - 0
     - 1
   * - bad cell form (``u_neg_byte`` without the low byte)
     - 0
     - 15, one at ``e = -256 * B`` for each ``B`` from 1 to 15
     - 1

::

    judge: MISMATCH rtl bound 1 error -256 open 1 expected 0
    judge: MISMATCH rtl bound 15 error -3840 open 1 expected 0
    judge: 1048576 cases, 126961 open by the definition, 15 RTL mismatches, 0 cell mismatches
    eco-judge-bad: the rtl form fails at e = -256 * B alone, bounds 1 to 15
    eco-judge-bad: the cells form fails at e = -256 * B alone, bounds 1 to 15
    eco-judge-bad: PASS, the check fails each bad form with 15 mismatches, all at e = -256 * B

A throw-away copy of the module that takes ``B`` in place of ``B - 1`` in the
negative term, run with a cell form whose last gate ignores the zero-bound and
all-propagate terms, gave 3,840 RTL mismatches, 256 for each bound from 1 to 15 (errors
``-256 * B - 255`` to ``-256 * B``), and 65,521 cell mismatches, so that form
is no single-error miss. The checks of ``eco-judge-bad`` also fail a run whose
listed mismatches lie elsewhere (tried on that run's log, ``128 mismatches
listed, 143 not as expected``), and ``eco-judge`` fails on the bad RTL form.

Synthesis, reset check and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f tools/eco.mk eco-trial ECO_LANES=4`` took 73 s for both
syntheses. The new file is read with the rest of the patched copy.

::

    eco-trial: base_instances 127987
    eco-trial: patched_instances 128137
    eco-trial: difference 150
    eco-trial: added_by_name 150
    eco-trial: removed_by_name 0
    eco-trial: added_named 64
    eco-trial: loop1_slack_base -2.4482
    eco-trial: loop1_slack_patched -2.5608
    eco-trial: table_slack_base -3.7914
    eco-trial: table_slack_patched -3.8695
    eco-trial: PASS, 150 instances new by name and 150 more in all, both under 1% of 127987

The 64 named new instances are the registers: 16 ``u_regs.update_gate``, 16
``u_control.update_gate``, 16 ``pending_bound_not`` and 16
``pending_bound_less``, with names such as
``g_lane[N].u_lane.u_centroid.pending_bound_not[k]$_DFF_PP0_``. The other 86
are logic, and no base instance was renamed, so this trial passes the 1% bar
that U1 and U3 missed on an older base. The loop-1
slacks are against the synthesis bound of 5.6 ns and are not comparable with
U3's, which were taken on an earlier base RTL (130,491 instances).

``make eco-reset-check`` passed on the patched RTL and on the patched
synthesized netlist (1,704 checks each, 0 failures). ``make equiv-synth`` with
``SYNTH_DIR=build/eco/synth``, ``LANES=4``, the patched copy's files as
``SYNTH_RTL`` and ``-o build/eco/synth/mudskipper_cpr.v`` (so that the netlist
is not rebuilt from ``rtl/``) proved the patched netlist equal to the patched
RTL in 80 s (``Verdict: EQUIVALENT (exit 0)``, ``scan_en`` held at 0). ``verilator --lint-only -Wall`` on the patched copy
gives the one warning of the base (``SYNCASYNCNET`` on ``rst_sync_n``) and none
more.

Not checked in run B7
~~~~~~~~~~~~~~~~~~~~~

* The change on the routed database (``make eco-change``), its frozen-part
  check, ``make eco-equiv`` and sign-off were not run. The routed-database
  script matches the bound registers by the name ``pending_bound[k]``, so it
  must take the names ``pending_bound_not[k]`` and ``pending_bound_less[k]``
  before it can place the new flops.
* Sign-off's function checks in Verilator (``signoff run
  signoff/mudskipper_cpr_eco.toml --only lock,design,bench,coverage,mutants``)
  were not run on the new RTL, so coverage and mutants of the new module are
  unmeasured.
* The exhaustive check feeds the cell form ideal complements of the error and
  of the bound. A netlist that swaps a flop's two outputs is caught only by
  the equivalence of the routed change, not here.
* The held forms both reset to zero, which no bound gives. This is harmless
  only while the three qualified registers reset with them, which the reset
  check shows in simulation, not by proof.

Fabric reset with a bound in force: run B8
------------------------------------------

Run B8 is ``make eco-bench`` on commit ``c6eeac0``, run on 2026-12-23, whose
bench patch adds the test ``fabric_reset_gate`` (*Late change: centroid-update
gate*, section "Fabric reset with a bound in force") and runs it behind
``fabric_reset`` as one entry of ``design_eco.json``. The RTL patch is the one
of run B7. It closes design review V17, which no bench run had covered.

All twelve runs passed in 26.7 s on four threads, each with zero output
mismatches. Every run but the new entry compared exactly as many lane-cycles
as in run B7.

.. list-table::
   :header-rows: 1

   * - Entry
     - Lane-cycles (run B7)
     - Lane-cycles (run B8)
     - Time in run B8 (s)
   * - ``fabric_reset``, then ``fabric_reset,fabric_reset_gate``
     - 49,376
     - 119,304
     - 2.7
   * - the other eleven
     - 1,340,748
     - 1,340,748
     - 23.3
   * - ``fabric_reset_gate`` alone (``ECO_RUN``)
     - -
     - 70,160
     - 1.7

The fabric reset landed at symbol 294 of the gate frame, and ``CTRL`` read 0
on every lane by symbol 327. Each lane with a bound went on cancelling through
the reset, and lane 3 at ``GATE = 0`` cancelled nothing:

::

    PROGRESS fabric reset at cycle 16972, symbol 294 of the gate frame
    PROGRESS CTRL reads 0 on every lane at symbol 327
    PROGRESS lane 0 GATE=1: 38 updates cancelled before the fabric reset and 54 after, anchors from group 30 on 21 written and 29 cancelled
    PROGRESS lane 1 GATE=3: 40 updates cancelled before the fabric reset and 57 after, anchors from group 30 on 15 written and 35 cancelled
    PROGRESS lane 2 GATE=15: 31 updates cancelled before the fabric reset and 52 after, anchors from group 30 on 21 written and 29 cancelled
    PROGRESS lane 3 GATE=0: 0 updates cancelled before the fabric reset and 0 after, anchors from group 30 on 50 written and 0 cancelled
    PROGRESS gate pass 1 lane 0 GATE=0: 80 anchors, 80 written, 0 cancelled
    PROGRESS cases decided differently by the kept bound: 47 30 41 49
    SUMMARY test fabric_reset,fabric_reset_gate, 29832 clk_core cycles, 186.4 us
    SUMMARY outputs: 119304 lane-cycles compared, 0 mismatches
    BENCH PASS

Sign-off's bench check on the same commit (``signoff run
signoff/mudskipper_cpr_eco.toml --only bench -j 4``, in Verilator) passed 16
of 16 items in 59 s. Its random draws differ, and the same entry gave 66, 56,
51 and 0 updates cancelled after the reset with 0 mismatches.

A first draft gave the new counter's start value in its declaration. That
changed the simulator's random draws of the other runs, so ``gaps`` compared
214,772 lane-cycles in place of 222,768. The value is now set at time zero
with the bench's other counters, and the draws are those of run B7 again.

Bad inputs
~~~~~~~~~~

Each bad input was a copy of the patched RTL in ``build/eco/rtl/`` with one
change, run through ``make eco-bench ECO_RUN='+test=fabric_reset,fabric_reset_gate'``
and alone. The copies were written again from ``rtl/`` and ``eco/rtl.patch``
afterwards, and the entry passed again.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Change
     - Outcome
   * - D11, lane copy cleared by the fabric reset
     - ``update_gate <= '0`` on ``fabric_reset`` in ``cpr_lane_ctrl``
     - ``BENCH FAIL 20961 mismatches``: 20,913 output and 48 mailbox
       mismatches, the first 13 cycles after the reset on lane 1
       (``GATE = 3``); alone 24,844 output mismatches, the first 7 cycles after
       the reset
   * - D12, register copy kept through the fabric reset
     - ``update_gate`` left out of the held-data clear in ``cpr_regs``
     - ``BENCH FAIL 3 mismatches``: ``CTRL`` of lanes 0 to 2 reads the old
       bound, with 0 output mismatches

::

    eco-bench: FAIL test=fabric_reset,fabric_reset_gate, exit 0, 'BENCH FAIL 20961 mismatches', log build/eco/bench/run.test=fabric_reset,fabric_reset_gate.log
    eco-bench:   MISMATCH output at 106156.250 ns: cycle 16985 lane 1 dem_point expected 16 got 31
    eco-bench: FAIL test=fabric_reset,fabric_reset_gate, exit 0, 'BENCH FAIL 3 mismatches', log build/eco/bench/run.test=fabric_reset,fabric_reset_gate.log
    eco-bench:   MISMATCH register at 106201.688 ns: CTRL[0] reads GATE=1 after the fabric reset, 0 expected

Not checked in run B8
~~~~~~~~~~~~~~~~~~~~~

* The fabric reset lands at one point of the frame, with no ``CTRL``
  transfer in flight. A reset that meets a capture of a new bound is not
  checked with a bound in force (the base run ``handshake_sweep`` sweeps such
  resets with ``GATE = 0``).
* Only a reset of the fabric domain alone is run with a bound in force. The
  core reset, which clears the lane's copy, is run with ``GATE = 0`` alone
  (``core_reset``).
* Coverage and mutants of sign-off were not run again on this commit, and
  the test was not run on the changed layout's netlist.
