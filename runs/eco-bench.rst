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
