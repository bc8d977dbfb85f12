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
