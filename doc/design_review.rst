Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later by
reading the plan and the requirements. Each row below gives the failing case,
its severity, the fix that went into the specification, and the test or run
that covers it. The status column says whether that test or run has been made
and passed on the design as it stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A 32-way distance minimum needs four compare stages at the slow corner
       (about 1.8 ns a level), so loop 2 would reach symbol n+7.
     - serious
     - Polar decision in one cycle: one level of carry-save compares against
       ring thresholds and angular boundaries, speculative updates, one-hot
       winner, pending-write register with bypass. Loop 2 takes four cycles.
     - Trial synthesis of ``cpr_centroid`` at 6.25 ns (``runs/``); placed
       loop-1 slack; bench comparison with the direct recurrence; RTL
       assertions on the bypass and the loop-2 latency.
     - open: loop 1 keeps 0.332 ns in its worst decision half (at the quarter copies of the pending error) and 0.395 ns in its worst update half at sign-off (run F1), short of 1 ns, after four layout attempts and one RTL trial (L2, compares made with and without the pending step, which cost the base 0.22 ns); the routed late change misses setup by 1.8 ns there (run C5); bench comparison and assertions pass
   * - R2
     - The late-change gate formed in series adds 3 to 5 ns to the loop;
       formed per entry it costs over 1% of the instances.
     - serious
     - The winner's phase error is registered in the pending-write register,
       so the gate is one compare and one AND a lane on that register.
     - Trial patch synthesized against the base; the late-change bench case
       (bound 3, error of 5, same point decided twice); the model test of the
       gate.
     - trial passed (E1, 457 instances, 0.38%, on the retimed unit); bench case and model test passed on the patched RTL (B1); on the routed database the gate, judged at the decision and registered in six copies, misses setup by 1.8 ns at sign-off (run C5), because the base leaves 0.4 to 0.9 ns after the decided error where the judgement needs about 1 ns; judged a cycle later it would miss by about 0.5 ns at the head of the next decision (trial T8): open
   * - R3
     - The decision cluster does not fit under a 256x64 and spreads about
       1 mm, adding wire to the one-cycle select.
     - serious
     - The cluster takes the full-height middle of the strip between the
       SRAMs; the CORDIC moves under the 256x48; the SRAM-to-table load has
       one more register.
     - Placement report of each lane's cluster box and density; placed
       loop-1 timing.
     - reported (P1): clusters 0.43 to 0.59 mm2 at 63 to 66% density, not all in the middle
   * - R4
     - Mirrored SRAMs abutted face their Metal2 obstructions 0.05 um apart
       against a 0.21 um rule.
     - serious
     - 5 um between the two rows of each band.
     - Floorplan check of macro spacing; DRC of the routed GDS.
     - floorplan check passed (P1); router and sign-off routing check clean (R1 to R10); the kit's main DRC rules clean on R7, R9 and R10
   * - R5
     - A fabric reset released through a synchronizer loses an AHB write in
       the first cycles after release, which still ends OKAY.
     - serious
     - The register block uses ``ahb_hresetn`` directly; ERROR responses take
       two cycles.
     - Bench run ``fabric_reset``: writes with address phases in the first and
       second cycle after release, read back.
     - passed (bench ``fabric_reset``)
   * - R6
     - Toggle handshakes lose or replay a transfer when one domain is reset
       alone, depending on the write count.
     - serious
     - Four-phase handshakes captured on a rising request, cleared by either
       reset; a mailbox command in flight at either reset ends with an error
       status.
     - Bench runs ``core_reset``, ``fabric_reset`` and ``handshake_sweep``.
     - passed (bench ``core_reset``, ``fabric_reset``, ``handshake_sweep``)
   * - R7
     - Disabling a lane at full rate freezes ``dem_valid`` high and leaves
       stale pointers; a receiver behind the gate misses the re-enable.
     - serious
     - Synchronous clear before the gate closes; receiver, mailbox server and
       SRAM interface on the ungated clock; re-enable waits for a frame start.
     - Bench run ``disable``.
     - passed (bench ``disable``)
   * - R8
     - The frame-boundary write-back overwrites a mailbox seed of the active
       slot.
     - serious
     - Mailbox writes only to a disabled lane; a write to an enabled lane ends
       with an error status.
     - Bench run ``mailbox``.
     - passed (bench ``mailbox``)
   * - R9
     - An asynchronous core reset inside the SRAM's hold window writes a
       half-changed statistics word.
     - serious
     - The SRAM request registers, the sequencer and the table take a reset
       whose assertion is synchronized, so a write completes or never starts.
     - Bench run ``handshake_sweep`` (reset swept across a write-back, words
       read back); gate-level run of the same case.
     - partly: reset swept across mailbox writes in the bench; no gate-level sweep across a write-back
   * - R10
     - The block takes the whole 3% IR-drop limit although the chip's
       TopMetal2 drop adds to it.
     - minor
     - Not changed: 3% is the block's own limit, measured from the chip's
       TopMetal2 crossings; the integration notes state that the chip's drop
       comes on top.
     - Sign-off IR check with feed points at the TopMetal2 crossings.
     - passed: 0.09% on each rail at sign-off (R7, R9 and R10)
   * - R11
     - A late-change flop near ``cpr_regs`` could join the ``clk_fabric``
       chain with no lockup latch.
     - minor
     - New flops join a chain of their own clock domain.
     - Late-change dry run listing each new flop's chain; scan shift
       simulation of the late-change netlist.
     - passed on the routed late change (runs C1, C3 and C5): the 16 ``clk_fabric`` registers joined the ``clk_fabric`` chain and the ``clk_core`` registers (28, and 40 in C5) the core chains, every chain traces and the chains of each clock stay within one flop (``make eco-frozen``); the scan shift of the changed netlist runs in ``make signoff-eco``
   * - R12
     - The clock and reset pins at the middle of the west edge face an SRAM.
     - minor
     - Both pins at the lane 1 and 2 boundary, where no SRAM stands.
     - Floorplan check of pin sides; clock-tree root wire length.
     - floorplan check passed (P1); root wire length not reported

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - In 4+8+4+16APSK the middle 8 and 4 points interleave in angle, and a
       radius threshold between them misdecides about a quarter of their
       symbols.
     - serious
     - Rings that interleave in angle are one decision ring (seeded as rings
       of 4, 12 and 16); ring ends are set per slot.
     - Model test against nearest-point decisions at 20 dB.
     - passed for 4+8+4+16APSK (model test, 99.09% agreement at 20 dB); open for the 2+4+2 8APSK of DVB-S2X, which the model's constellation set leaves out and whose interleaved rings of 4 and 2 need a ring of 6, where ring ends come in multiples of 4 entries
   * - S2
     - Without pilots the table and the loop phase can turn together without
       limit, driven by rounding bias.
     - serious
     - Angles learn only in frames whose pilots have reached the decision
       stage; pilotless carriers learn radii only.
     - Model test of a long pilotless run.
     - passed (model test, 200,000 pilotless symbols)
   * - S3
     - An asynchronous reset assertion can write a corrupt statistics word or
       leave a control capture half made.
     - serious
     - Synchronized assertion for the statistics path and for the handshakes'
       other-domain clears; ``CTRL`` and ``SLOT_MAP`` reset two edges late.
     - Bench runs ``handshake_sweep`` and ``capture_race`` (fabric reset
       swept in 0.5 ns steps across a lane's capture of a mailbox write).
     - fixed in the RTL; bench ``handshake_sweep`` and ``capture_race`` pass; no gate-level sweep
   * - S4
     - Ring thresholds had no rule, so the RTL could use a delayed threshold
       while the model follows the direct recurrence.
     - serious
     - Thresholds are the sums of adjacent ring radii, each ring radius is
       learned, updated speculatively and bypassed like an entry.
     - Model test of the threshold recurrence; bench comparison every cycle.
     - passed (model test; bench compares every cycle)
   * - S5
     - A learned point that crosses zero angle breaks the boundary compare.
     - serious
     - Table angles are 18-bit signed, unwrapped within a ring; the closing
       pair adds one turn, and the symbol's window copy is chosen by the
       closing boundary.
     - Model test of an entry that moves from 0 to -1.
     - passed (model test)

Revision 1.1 review
-------------------

Revision 1.1 restructures loop 1 for the centroid-update gate (loop
restructuring note, section "Loop 1: decision and update in one cycle"). The
plan of that revision was reviewed twice. The first review had the
requirements, the plan and the design as built, and gave R13 to R17. The
second was made by a reviewer who had only the requirements and the changed
plan (the loop note and the specification's loop-1 and late-change
sections), and who worked cases through it; it gave V1 to V12. Where a
finding came from wording of the plan that the RTL does not share, the plan
was corrected and the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R13
     - The gate judged in the applying cycle reads the bound then in force. A
       ``CTRL`` write that changes ``GATE`` from 0 to 3, captured on the edge
       after symbol n's decision, cuts symbol n (error 5 units) in the RTL
       while the model writes it, and every later decision on that entry
       differs.
     - serious
     - The pending-write register takes a copy of the bound at the decision
       edge, and the judgement reads that copy.
     - Late change's bench: ``GATE`` changed between 0 and 3 in traffic, with
       hits in both directions on the edge after a decision whose error lies
       between the bounds.
     - passed: the late change's bench with the held bound, 12 of 12 runs, hits in both directions on every lane (run B6, and again on the rebased patch ``4ed3f65``); a judgement that reads ``update_gate`` fails it with 10,183 mismatches
   * - R14
     - The 1.0 plan restructured only the boundaries. ``pending_valid`` still
       formed the ring choice that masked every entry's error ahead of the
       sectors, and ``pending_angle_select`` formed the step inside the moved
       entry's error sum, both needed about 1.0 ns after the clock edge.
     - serious
     - The ring is chosen last among finished group errors, the moved entry's
       error is formed with and without the step, and the qualified
       registers only choose finished results or enable the write.
     - ``make loop1-synth`` and ``make loop1-report`` on the candidate; the
       routed trial of the late change.
     - passed for the base: ``make loop1-report`` on run K4 gives 1.643 to 1.741 ns from the qualified registers and positive decision and update in every lane; the routed trial fails (see R16)
   * - R15
     - Trial T8's worst path started at the ``GATE`` register on a control
       leaf up to 634 um away, whose output arrives at 0.87 ns, so 1.5 ns of
       provision would end about 0.47 ns short.
     - serious
     - The judgement reads the held bound on the pending-write registers'
       own leaf, so both inputs launch at about 0.4 ns.
     - Routed trial: arrival of the held error and bound at the judgement.
     - open: the held bound is on the pending-write leaf, but the judgement from the held error takes 2.8 ns to the cut gates in trial U13, where 1.23 ns was counted
   * - R16
     - The plan still estimated the late change at about 400 instances, while
       T8 added 1,394 and moved 92 (0.95%), near the 1% limit.
     - serious
     - The routed trial must stay at or below 0.8% added and moved.
     - Routed trial; sign-off goal ``eco_cells_touched`` of the late change.
     - passed for size (trial U13: 998 added and 59 moved, 0.61%); the trial misses setup by 1.207 ns, so the RTL is not frozen
   * - R17
     - The floorplan check holds placed utilization to the outline's 61%;
       with about 7% more cells in the 1.0 outline it would read about 64%.
     - minor
     - The outline is derived again from the 1.1 synthesis at the RTL freeze,
       at 61% and 1.4:1.
     - Floorplan and scan target check on the 1.1 layout; the locked die
       goals at the 1.1 sign-off.
     - passed on the candidate (run K5: floorplan and scan check pass at 61.29% and 67.17% placed); the locked area goal still holds 1.0's die and stands in the pending list
   * - V1
     - The plan set the correction mark on the winner and "the entry above
       it". For a winner at the end of a ring that entry lies in the next
       ring, and the ring's own first entry, whose closing boundary uses the
       moved angle, stays unmarked, so the next symbol is misdecided.
     - serious
     - Plan wording only. The RTL marks the winner and its successor within
       its ring: the ring's first entry through the closing select when the
       winner is the ring's last, and never the first entry of the next
       ring. The loop note and specification now say so.
     - Bench comparison of winner and table with the model in every cycle,
       in every slot map of the ``constellations`` run; the RTL assertion of
       each boundary compare against the effective angles.
     - passed (bench 16 of 16 at commit ``0d2c641``)
   * - V2
     - Marks and ``pending_step_valid`` seemed set without a write: with angle
       learning off, or after a pilot or header symbol, a mark would apply a
       step to a boundary that did not move.
     - serious
     - Plan wording only. The quarter copies take the angle shift only for a
       data decision of a learning frame with angle learning on, so the step
       is zero otherwise and both forms agree; ``pending_step_valid`` is set
       only by such a decision. Gating every mark with ``pending_step_valid``
       in the base, so that the late change cuts two registers a lane rather
       than 34, was not taken, because it adds a gate to every mark ahead of
       its select; it stays the fallback if the late change's size exceeds
       its 0.8% budget.
     - Bench ``constellations`` (pilotless frames learn radii only) and
       ``gaps`` (bubbles, pilots and headers between decisions).
     - passed (bench 16 of 16 at commit ``0d2c641``)
   * - V3
     - The moved entry's error without the step equals the table error only
       if ``P`` still describes the entry as held; a ``P`` that kept symbol n
       over a bubble, a reset or a table load would substitute a wrong error.
     - serious
     - Plan wording only. ``P`` loads in every cycle, so its winner is zero
       after a bubble, a reset or a load, and no entry takes the moved
       error. The specification now states it.
     - Bench ``gaps``, ``core_reset`` and ``disable``; RTL assertions that
       the load never meets a pending write.
     - passed (bench 16 of 16 at commit ``0d2c641``)
   * - V4
     - The specification listed the new radius and angle in ``P``, the plan a
       write adder that reads the table back; two wins in a row on one entry
       give different values in the two readings.
     - serious
     - The specification now lists what ``P`` holds (the symbol, the shifts
       and the winner) and that the write forms the new values in the next
       cycle from the entry as held, which is then the effective one.
     - RTL assertion that each pending write reaches the table with the
       effective values; bench comparison of the table in every cycle.
     - passed (bench 16 of 16 at commit ``0d2c641``)
   * - V5
     - A frame's last data write lands in the frame-start cycle, and the
       order against the write-back and the load was not stated in the plan.
     - serious
     - Already stated in the specification (section "Statistics memory"):
       the write-back waits for ``P`` to reach the table, and the load never
       meets a pending write.
     - RTL assertions of both rules; bench ``tags`` and ``workload``.
     - passed (bench 16 of 16 at commit ``0d2c641``)
   * - V6
     - The provision's parts (0.60 + 0.63 + 0.27 ns) do not explain run C5's
       miss of 1.4 to 1.8 ns, and cut gates beside mark registers spread over
       the table are not all within 50 um of ``P``.
     - serious
     - C5 judged the decided error in the decision cycle, so its miss lay on
       the decision path and is not a measure of these parts. The 0.63 ns of
       T7 was measured with cut gates beside each spread register. The
       provision is restated from the routed trial of the 1.1 form.
     - Routed trial of the late change on the candidate.
     - open: trial U13 shows the judgement, its fan-out and the cut at 2.8 ns, not 1.23 ns, so the provision is not restated and the late change misses by 1.207 ns
   * - V7
     - No run showed the frozen base meeting the 1.5 ns rule.
     - serious
     - The base is opened again as revision 1.1 and measured by the restated
       loop-1 report.
     - ``make loop1-report`` on the candidate.
     - passed on the candidate (run K4: 1.643 ns worst lane)
   * - V8
     - "Positive slack" on the rest of loop 1 leaves no margin for the load
       that the judgement adds to ``pending_error``, and the held bound's
       new registers have no hold check.
     - minor
     - The late change's sign-off checks setup and hold at every corner on
       the changed layout, and its loop-1 report measures the rest of loop 1
       there.
     - Routed trial; the late change's whole sign-off.
     - open: the changed layout misses setup (trial U13); hold +0.071 ns
   * - V9
     - Synthesis or repair could copy a qualified register, and the cut count
       would then be wrong.
     - minor
     - Synthesis keeps registers by name, and the layout's repair copies no
       register. The loop-1 report counts the qualified registers.
     - ``make loop1-report``: 34 qualified registers a lane.
     - passed (runs K1 to K5: 34 in every lane)
   * - V10
     - "The angles less the pending step" has the wrong sign.
     - minor
     - Wording corrected: the second form uses the moved angle (plus the
       step), which the compare subtracts.
     - RTL assertion of each compare against the effective angles.
     - passed (bench 16 of 16 at commit ``0d2c641``)
   * - V11
     - "A GATE captured in the cycle after a decision" reads two ways for back
       to back symbols.
     - minor
     - The specification now states the rule by clock edges.
     - Late change's bench, bound changes in traffic.
     - passed (run B6; the rebased patch ``4ed3f65``)
   * - V12
     - A bypass in the corrected radius or angle outputs would escape the cut
       list.
     - minor
     - None needed: ``dem_radius`` and ``dem_angle`` come from the symbol of
       stage C, and ``dem_point`` from the winner's label read one cycle after
       the decision, so no bypass feeds the outputs.
     - Bench output comparison in every run.
     - passed (bench 16 of 16 at commit ``0d2c641``)

The judgement after the routed trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed trials of revision 1.1 put the late change's miss in the
judgement itself (R18 to R22). The plan of the third attempt (loop note,
section "Provision for the late change", and the late change's README) holds
the bound in two forms and builds the judgement in four cell levels with a
planned tree. A fresh reviewer who had only the requirements and that changed
plan worked cases through the RTL patch and the cell form, and gave V13 to
V19. Cases that passed are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R18
     - The judgement synthesized from the held error and a plain copy of the
       bound had six levels of one-drive cells and three slew buffers, 2.14
       ns from ``pending_error`` to its copies, and setup missed by 1.207 ns
       (trial U13).
     - serious
     - ``P`` holds ``~B`` and ``B - 1``, so that each half is one 4-bit carry,
       and the judgement is built by hand in four levels of the strongest
       cells (``cpr_gate_judgement``), kept from synthesis and repair.
     - ``make eco-judge`` and ``make eco-judge-bad``; ``make eco-budget``;
       the routed trial.
     - passed for the form: both forms agree with the rule over 1,048,576 cases and each bad form fails at exactly ``e = -256 * B`` (run B7); the judgement takes 0.96 to 1.16 ns routed on K9 (trial U14)
   * - R19
     - The four levels and the tree were estimated at 0.95 and 0.70 ns, 1.65
       ns against the 1.23 ns provided.
     - serious
     - Both times are taken on the placed change, and the provision restated
       from them.
     - ``make eco-budget`` per lane; ``make loop1-report`` at the restated
       provision; the routed trial.
     - open: placed on K9 the two parts take 1.88 to 2.26 ns (run J5), the provision is restated at 2.46 ns, and K9 keeps 1.573 to 1.665 ns, so ``make loop1-report`` fails and trial U14 misses by 0.577 ns at sign-off; on run K16 the base keeps 1.768 to 1.823 ns and trial U15 misses by 0.403 ns; on the frozen base (run K19) it keeps 1.673 to 1.827 ns and trial U20 misses by 0.470 ns (release run H2); on revision 1.2's base (run K20) it keeps 1.697 to 1.789 ns and trial U21 misses by 0.395 ns at sign-off's slack check
   * - R20
     - The tree was sized for 34 cut gates, but there is one AND for the
       loads of ``Q`` and one NAND for those of ``Q_N`` of each qualified
       register.
     - minor
     - The change's script counts the cut gates and builds the tree for them.
     - Change's report: 68 cut gates a lane, 11 buffers in two levels.
     - passed (every lane has 68 cut gates in runs J1 to J5)
   * - R21
     - The held forms need 8 flops a lane, where a leaf of 7 sinks takes one.
     - minor
     - The free places of the pending-write leaves nearest the upper error
       byte are listed before the change, and the flops take the nearest.
     - Change's report, section "free places"; ``make eco-frozen``.
     - passed: 12 to 35 free places a lane near the upper byte for 8 flops; ``make eco-frozen`` passes in U14 (36 flops hung again after legalization, up to 179 um from their driver)
   * - R22
     - Two CORDIC paths missed setup by 0.034 ns in run K5, and the change's
       repair leaves the base's nets alone.
     - minor
     - Synthesis holds the CORDIC's register inputs to 5.4 ns, since it built
       them only as fast as loop 1's estimated miss (runs Z7 and Z8); no RTL
       form helped (runs Z1 to Z6).
     - Sign-off's slack check on the base.
     - passed: no CORDIC endpoint misses at sign-off on run K9; with the bound extended to the phase loop (run K16) sign-off's slack check meets setup (+0.117 ns) and hold (+0.042 ns); the frozen base passes the whole sign-off (run S19: setup +0.072 ns, hold +0.073 ns), and so does revision 1.2's base (run S20: setup +0.117 ns, hold +0.066 ns)
   * - V13
     - Bit 0 of ``B - 1`` is always the inverse of bit 0 of ``B``, so
       ``pending_bound_less[0]`` equals ``pending_bound_not[0]``.
     - minor
     - None needed: synthesis keeps both registers, since the design keeps
       every register, and the second one splits the judgement's first-level
       load.
     - Synthesis trial of the patched RTL (both registers in every lane);
       ``make eco-equiv``.
     - passed for synthesis (run B7)
   * - V14
     - A scan flush of all zeros or all ones leaves the judgement open, so it
       cannot show a cut gate on a scan path.
     - minor
     - The change feeds every scan input of a qualified register's successor
       from the register itself, and the check uses other patterns.
     - ``make eco-scan-shift``, which shifts its own patterns through every
       chain.
     - passed: ``make eco-scan-shift`` on U14 and on U19, 16 chains with the pattern ``0011...`` and a single 1 in zeros, 0 wrong bits
   * - V15
     - The change adds about 122 cells a lane, where the plan keeps room for
       about 100 beside ``P``.
     - minor
     - The room (keep-out) now lies beside ``pending_error[15:8]`` and takes
       the judgement, the bound flops and the tree's roots (about 46 cells);
       the cut gates and branch buffers stand at the qualified registers.
     - Change's report: added and moved instances against 0.8%.
     - passed: U14 added 914 and moved 7 instances (0.55%); U20 on the frozen base added 933 and moved 30 (0.56% of 170,542 without fill); the judgement stands 0 to 11 um from the upper byte; U21 on revision 1.2's base added 940 and moved 14 (0.55% of 173,121 without fill), its judgement 3 to 16 um from the upper byte
   * - V16
     - The bound flops take ``sg13g2_sdfrbp_2``, where the specification
       names ``sg13g2_sdfrbp_1`` for every flop.
     - minor
     - The specification names the cell that synthesis maps every flop to;
       the layout resizes flops as timing needs, in the base as well.
     - Floorplan and scan target check, which accepts every scan flop of the
       kit.
     - passed (the base already holds ``sg13g2_sdfrbp_2`` flops)
   * - V17
     - After a reset of the fabric domain alone, ``CTRL`` reads ``GATE = 0``
       while the lane keeps its copy of the old bound, as it keeps ``KP`` and
       ``KI``.
     - minor
     - The specification now says so; the software writes ``CTRL`` again
       after such a reset.
     - Late-change bench, test ``fabric_reset_gate``: a fabric reset alone in
       the middle of a gate pass with bounds 1, 3, 15 and 0, ``CTRL`` read
       back as 0, the old bounds kept to the end of the frame, new bounds
       followed once ``CTRL`` is written.
     - passed: ``make eco-bench``, run ``fabric_reset,fabric_reset_gate`` (run B8), 0 mismatches in 119,304 lane-cycles; a lane copy cleared by the reset fails it with 20,913 output mismatches, a register copy kept through it with 3 ``CTRL`` read-back mismatches
   * - V18
     - The README called the ``a22oi`` outputs "the equal bits of ``e[11:8]``
       and ``~(B - 1)``", which inverts their sense.
     - minor
     - Wording corrected: they are 1 where ``e[i]`` equals bit ``i`` of ``B - 1``.
     - ``make eco-judge``.
     - passed
   * - V19
     - ``GATE`` crosses from ``clk_fabric`` into the lane like the rest of
       ``CTRL``, and the change builds that capture from its own cells.
     - minor
     - None needed: the capture enable comes from the lane's request
       synchronizer as in the base.
     - Sign-off's crossing check on the changed layout.
     - passed: sign-off's crossing check passes on the changed layout of trials U19 and U20 (6 of 6 items) and of trial U21 (release run H3)
   * - R23
     - Synthesis merged the test bypass of the fabric reset's synchronizer
       (``scan_mode ? ahb_hresetn : second_stage``) into the lanes' ``CTRL``
       capture gates, so ``scan_mode = 0`` blocked ``ahb_hresetn`` at no
       single gate, and sign-off's crossing check found it reaching 704
       ``clk_core`` registers in the functional mode (run S16).
     - serious
     - Synthesis keeps each ``cpr_reset_sync`` whole, so that the bypass is a
       ``mux2`` cell selected by ``scan_mode``.
     - Sign-off's crossing check on the base and the changed layout; a timer
       probe of the synthesized netlist (705 endpoints before, 1 after).
     - passed: crossings 6 of 6 on K17, K19 (S19), U20, K20 (S20) and U21 (H3)
   * - R24
     - The setup repair behind the clock tree rebuilt the port buffers of
       ``ahb_hrdata[12]`` and ``[13]`` into ``nand2`` gates that drove the
       ports (run K17).
     - minor
     - The layout's repairs hold every port buffer ``dont_touch`` and fail
       the stage if a buffered port meets logic after a repair.
     - Sign-off's ``port_buffers`` item; ``make port-buffers-bad``.
     - passed: electrical 19 of 19 on K19 and K20 (S20); the guard fails on the bad input
   * - R25
     - The late change moved a clock leaf buffer by one site, and the
       judgement took one register over the fanout limit of 8 (trial U19).
     - minor
     - The change locks every clock driver for its whole length, and hangs
       the base's loads of such a register on a buffer of their own.
     - Sign-off's ``frozen`` and ``electrical`` checks on the changed layout.
     - passed: frozen 8 of 8 and electrical 19 of 19 on U20 and on U21 (H3)

The reviewer also confirmed by simulation, with its own testbenches: both
forms of the judgement against the rule over all 1,048,576 cases, and the
worked cases of bounds 0, 1 and 15 at errors of plus and minus ``256 * B`` and
one either side, -4096, -32768 and 32767; a bound captured on the edge before
the decision, on the decision edge and on the applying edge (the old bound
judges a decision loaded on the capture edge); a bubble, a pilot and a mailbox
write in the applying cycle; a reset of the core domain between decision and
applying edge, and the reset values of the new registers, after which the
judgement opens and the cut registers read zero; and the cell form's ``GATE``
capture, write, clear and read-back against the RTL over 400,000 random
vectors.
