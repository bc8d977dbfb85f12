Bench run B9: control transfers after a fabric reset, and the shift mode
========================================================================

A ``CTRL[n]`` or ``SLOT_MAP[s]`` write starts a control transfer to the lanes.
From commit ``7729ea8`` on, each transfer carries only the parts that started
it: a ``CTRL[n]`` write lane n's control word, a ``SLOT_MAP[s]`` write entry s
to every lane, and the resend after a core reset the control word and all
eight entries. A lane keeps every part that it does not receive. Before that
commit every transfer carried the register block's whole ``CTRL[n]`` and whole
slot map, which a reset of the fabric domain alone clears while the lanes run
on. The same commit disables every assertion of ``cpr_centroid`` and
``cpr_phase_loop`` while ``scan_mode`` is high.

Run B9 checks both changes with new bench tests, on 2026-12-24 at commit
``7949aa1``. The RTL before the change is that of tag ``v1.1`` (commit
``09f6745``), copied to a scratch folder under ``build/``, and the late
change's RTL before it is that copy with ``v1.1``'s ``eco/rtl.patch``.

Bench
-----

The bench's reference now follows the parts of each transfer. The bench
collects, for each lane, the parts that its writes and core resets send, and
hands only those to the lane's reference, which keeps the rest. Every run of
``design.json`` and ``design_eco.json`` that existed before gives the same
summary and progress lines as with the bench of ``557ac8b``, so no check was
lost.

The base bench now takes a comma-separated list of tests in one run, as the
late change's bench did, so that ``design.json`` keeps twelve runs, the most
that sign-off takes. The new tests run behind ``fabric_reset`` and ``ahb``.
Each starts with both resets and configures the block itself.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``transfer_slot_map``
     - ``SLOT_MAP[0] = 0x000001C8`` (QPSK in slot 0), every ``CTRL[n] =
       0x000005CB``, four frames of 900 symbols a lane with a symbol in every
       cycle. ``ahb_hresetn`` alone is low for three ``clk_fabric`` cycles
       2,500 cycles into the traffic, and 300 cycles later ``SLOT_MAP[5] =
       0x000001C9`` is written, a slot that no lane uses. Every lane must
       match the reference, which keeps its control, and learn in all four
       frames (``FRAMES`` and the reference both checked).
   * - ``transfer_ctrl``
     - the same with five frames, and in place of the ``SLOT_MAP`` write every
       ``CTRL[n]`` is written again with ``0x000005CB``, then read back. All
       five frames must learn.
   * - ``shift_stretch``
     - traffic in slot 4 (32APSK, whose middle ring closes at entry 15),
       stopped in mid-frame, then 400 cycles with ``scan_en`` and
       ``scan_mode`` high, both clocks at 40 ns and both resets released.
       Every lane must decide at least one symbol in the shift mode. Then
       both resets, the functional clocks, a new configuration and two frames
       a lane, compared with the reference. No lane output is compared from
       the shift until the resets.

In the late change's bench the transfer tests write ``CTRL[n] = 0x050005CB``
(``GATE = 5``). The read-back in ``transfer_ctrl`` then includes ``GATE``, and
each lane's reference must still hold ``GATE = 5`` and cancel updates after
the write that follows the fabric reset (33 to 109 a lane).

``shift_stretch`` enters the shift mode on the cycle after the inputs stop, so
that the 14 symbols still in each lane's pipeline are decided with every
entry clock gate open. With the pipeline drained first, no lane decides
anything in the shift mode, no assertion can fire on ``v1.1``, and the test
could not fail there (bad input D14 below).

Before and after
----------------

Each new test was run alone in the simulator (``tools/README.rst``), with the
bench of ``7949aa1``, on each RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL
     - Outcome
   * - ``transfer_slot_map``
     - ``v1.1``
     - ``BENCH FAIL 21316 mismatches``, every lane stops in mid-frame:
       ``MISMATCH output at 39775.000 ns: cycle 6364 lane 0 dem_valid
       expected 1 got 0``; ``FRAMES[0] reads 0x00000000, expected 0x00000004``
   * - ``transfer_slot_map``
     - ``7949aa1``
     - ``BENCH PASS``, 0 mismatches in 30,424 lane-cycles
   * - ``transfer_ctrl``
     - ``v1.1``
     - ``BENCH FAIL 14925 mismatches``, every later frame coasts:
       ``MISMATCH output at 42918.750 ns: cycle 6867 lane 0 dem_point
       expected 21 got 0``; ``FRAMES[0] reads 0x00020003, expected
       0x00000005 (learned 5, coasted 0)``
   * - ``transfer_ctrl``
     - ``7949aa1``
     - ``BENCH PASS``, 0 mismatches in 33,736 lane-cycles
   * - ``shift_stretch``
     - ``v1.1``
     - exit code 1 with 254 failed assertions on the 13 shift edges from
       32,049.375 ns on, ``neighbour_check[1].closing[3]`` of every lane among
       them; sign-off's simulator stops at the first,
       ``neighbour_check[2].previous``
   * - ``shift_stretch``
     - ``7949aa1``
     - ``BENCH PASS``, 0 mismatches in 42,676 lane-cycles, 14 decisions a
       lane in the shift mode
   * - ``transfer_slot_map``, late change
     - ``v1.1``
     - ``BENCH FAIL 21226 mismatches``, the same first mismatch
   * - ``transfer_ctrl``, late change
     - ``v1.1``
     - ``BENCH FAIL 14049 mismatches``, the same first mismatch
   * - ``shift_stretch``, late change
     - ``v1.1``
     - exit code 1, 254 failed assertions as in the base
   * - all three, late change
     - ``7949aa1``
     - ``BENCH PASS`` each

::

    ERROR: build/v11/rtl/cpr_centroid.sv:893: [ProcAssertFail] concurrent assertion failed
           Time: 32049375  Scope: mudskipper_cpr_tb.dut.g_lane[0].u_lane.u_centroid.neighbour_check[1].closing[3]
    [32049000] %Error: cpr_centroid.sv:890: Assertion failed in mudskipper_cpr_tb.dut.g_lane[0].u_lane.u_centroid.neighbour_check[2].previous: 'assert' failed.

The second line is from a build of the ``v1.1`` copy with sign-off's own
simulator command, taken from its log and pointed at the copy.

Bad inputs
~~~~~~~~~~

Each new check was seen to fail once on a bad input, a scratch copy with one
change.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Change
     - Outcome
   * - D13, reference that takes every part
     - ``set_control`` hands the whole control word and map whatever the
       transfer carries, as the reference did before
     - on ``7949aa1``, ``transfer_slot_map`` ``BENCH FAIL 19003 mismatches``
       and ``transfer_ctrl`` ``BENCH FAIL 14929 mismatches``, each with four
       directed mismatches from the reference's own frame count
   * - D14, shift with the pipeline drained
     - 24 cycles between the last input and the shift
     - ``BENCH FAIL 4 mismatches`` on both RTLs (``lane 0 decided no symbol
       in the shift mode``), and no failed assertion on ``v1.1``
   * - D15, late change with ``GATE`` taken from every transfer
     - ``update_gate`` captured outside the control-word part in
       ``cpr_lane_ctrl``
     - ``transfer_slot_map`` ``BENCH FAIL 3825 mismatches``, the first
       ``cycle 6405 lane 3 dem_angle expected 0x21d got 0x21e``

Sign-off and timings
--------------------

``signoff run signoff/mudskipper_cpr.toml --only
design,bench,coverage,mutants -j 4 --out build/signoff-bench`` on
``7949aa1`` took 7 minutes 17 s. None of the four checks needed the
synthesized netlist or a layout.

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 436 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run B9
   * - bench items (twelve runs and four checks of the bench)
     - 16 of 16
     - 16 of 16
   * - lines covered
     - 100%
     - 100% (977 of 977)
   * - branches covered
     - 99.459%
     - 99.738% (381 of 382)
   * - mutants caught
     - 27 of 30
     - 27 of 30
   * - control mutants caught
     - 19 of 20
     - 19 of 20
   * - RTL simulation in sign-off's bench
     - -
     - 10.6 s for the twelve runs

The branch not reached is the case in ``cpr_lane_ctrl`` of a loaded status
snapshot that still finds the acknowledge high. Release 1.1 also left one in
``cpr_reset_sync``, which ``shift_stretch`` now reaches as the only run that
raises ``scan_mode``. The four survivors are the four of release 1.1 that the
README explains. ``signoff run signoff/mudskipper_cpr_eco.toml --only
design,bench -j 4`` on the late change passed 16 of 16 bench items in 43 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator, base (s)
     - Simulator, late change (s)
     - Sign-off's simulator, base (s)
   * - ``transfer_slot_map`` alone
     - 1.6
     - 1.6
     - -
   * - ``transfer_ctrl`` alone
     - 1.7
     - 1.7
     - -
   * - ``shift_stretch`` alone
     - 1.3
     - 1.4
     - -
   * - ``fabric_reset`` with the transfer tests (late change also with
       ``fabric_reset_gate``)
     - 2.0
     - 2.7
     - 0.87
   * - ``ahb,shift_stretch``
     - 1.1
     - 1.2
     - 0.39
   * - all twelve runs
     - 24.0
     - 26.6
     - 10.6

Simulator times are wall times on four threads, build included, and the
totals are from an empty cache. Sign-off's are the simulation's own wall
times. The machine was shared.

Capture race
------------

The run ``capture_race`` sets ``clk_fabric`` to 1.0037 ``clk_core`` periods,
which the bench called the fastest that the crossings allow. That is wrong.
The register block clears the held data two ``clk_fabric`` edges after
``ahb_hresetn`` falls, and a lane can still capture on the third ``clk_core``
edge after its request rises, so the held data is stable under every capture
only with a ``clk_fabric`` period above 1.5 ``clk_core`` periods. The comment
now says so.

The run resets the fabric domain at 24 times across each lane's capture of a
mailbox write and checks that the word takes the old or the new value and
that word 0 keeps its own. A monitor in a scratch copy of the bench showed
that in 19 of the 96 reset times the lane captured the command after the
register block had cleared it. The run still passes because the clear
changes the write bit, the address and the data on one ``clk_fabric`` edge,
so the lane takes a read of word 0, which changes no word. It shows that a
cut write lands whole or not at all in RTL simulation. It does not show the
held-data rule, which this ratio breaks, and RTL simulation cannot show a
capture that takes some bits before the clear and some after.

Seven lanes
-----------

The bench is written for ``LANES = 4``. The cases were also run with seven
lanes, in a scratch copy of the bench of ``7949aa1`` with ``LANES = 7`` that
passes the parameter to the design (the bench itself leaves the design's
default of 4), in the simulator with ``--seed 1``:

.. list-table::
   :header-rows: 1

   * - Run
     - ``v1.1``'s RTL
     - Mended RTL (``7729ea8``)
   * - ``+test=fabric_reset,transfer_slot_map,transfer_ctrl``
     - ``BENCH FAIL 72616 mismatches``, first ``cycle 26420 lane 0
       dem_valid expected 1 got 0``
     - ``BENCH PASS``
   * - ``+test=ahb,shift_stretch``
     - exit code 1, failed assertions at ``cpr_centroid.sv`` lines 893 and
       890
     - ``BENCH PASS``

The late change's bench was not run with seven lanes.

Open and unchecked
------------------

* Sign-off's ``gatesim`` check ran the new tests on the synthesized and the
  final netlist of layout K20 in its whole sign-off S20, and passed 24 of 24
  (``revision-1.2.rst``).
* The reference takes the ``SLOT_MAP[5]`` entry of ``transfer_slot_map`` some
  40 ``clk_fabric`` cycles after the write, while the lanes run. That is
  exact only because no lane uses slot 5.
* The bench instantiates the design without passing ``LANES``, so a bench
  built with another lane count checks a four-lane design unless the
  instance is changed as above.
