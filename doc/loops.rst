Loop restructuring
==================

Two loops set the lane's pipeline. In loop 1, the centroid table as updated by
symbol n must decide symbol n+1. In loop 2, the phase correction formed from
symbol n must reach the derotation of symbol n+6 at the latest. Both were
restructured without adding latency, and the RTL matches the reference model
cycle for cycle, bubbles included.

Loop 1: decision and update in one cycle
----------------------------------------

A nearest-point search over 32 learned points needs five levels of compare and
select, about 1.8 ns a level at the slow corner, which does not fit one 6.25 ns
cycle. Candidate lists built against a stale table grow faster than the cycles
they buy. The decision is therefore made in polar form with one level of
compares:

* The table is kept in angular order within each decision ring, so each
  entry's lower boundary is the midpoint to its predecessor, which is fixed
  wiring. Only the first entry of a ring needs its ring's last entry. Ring ends
  are multiples of four entries, so each group of four keeps a register copy of
  the neighbour it would need as a ring's first entry, updated with the table,
  and no multiplexer stands in the compare path.
* Each boundary compare is done in carry-save form, 2 x angle against the sum
  of the two entry angles, so no adder forms the boundary. Table angles are
  18-bit signed values, unwrapped within a ring, and the symbol is compared in
  the three one-turn copies that the ring's closing boundary can need, so a
  point that learns across zero angle stays decidable.
* The ring is chosen by comparing 2 x radius with the sum of two adjacent ring
  radii, again in carry-save form. Ring radii are learned like entries, and
  each threshold is formed both from the held and from the pending radius, so
  the bypass only picks a finished result.
* Beside the compares, every entry forms its leaky update and its phase error
  speculatively, and every ring its new radius. The one-hot winner selects the
  winner's values into a pending-write register with AND-OR logic.
* The pending write reaches the table one cycle later. Until then the next
  decision sees it through a bypass: the winner's angle step enters the two
  compares that use it as a carry-save correction term, marked per entry in
  the pending-write register, and four copies of the pending error and step
  share the fan-out to the 32 entries.

The winner's phase error is registered with its index. The late change (the
centroid-update gate) judges the decided symbol's error against the bound in
the decision cycle and registers the judgement beside the pending write, in
six copies a lane; an AND or NAND beside each pending-write register then
cancels the pending write and every form of its bypass together.

The pending-write and stage registers are held to 4.6 ns while placement
repairs setup and to 4.4 ns through the tree and global route stages (a margin
that synthesis and the flow read and sign-off does not), so that the placed
loop 1 keeps slack for the gate. The quarter copies of the pending error and
step are not bounded: bound with the rest, they took setup after the timing
ECO to -1.12 ns (run R13).

Loop 2: phase correction
------------------------

The loop takes one cycle each for derotation (stage D), decision (C), the
proportional-integral filter (F) and the NCO (N). The NCO phase that derotates
a symbol therefore includes the correction from the symbol four places ahead at
full rate, two cycles inside the n+6 limit, and from a nearer symbol when
bubbles intervene. The loop gains are powers of two from the control register,
so the filter is shifts and adds. An assertion in ``cpr_phase_loop`` checks
that a phase error at stage C changes the NCO phase on the second edge after
it, and the bench checks at the ports that a pilot error at symbol n first
changes the derotation of symbol n+4.

Results
-------

The loop-1 stage's slack is recorded in ``runs/`` with the run that measured
it: the trial of ``cpr_centroid`` alone, the synthesized block, and the placed
block. At sign-off of the frozen base (run F1) the worst lane keeps 0.332 ns in
the decision half, at the quarter copies of the pending error, and 0.395 ns in
the update half. With the late change made on that routed database (run C5),
both halves read -1.425 to -1.817 ns at sign-off, at the judgement registers,
which close loop 1 again through the compare of the decided error. The base
leaves 0.4 to 0.9 ns between the decided error and those registers, where the
judgement and its fan-out need about 1 ns (``runs/eco-trial.rst``).

Both revisions run cycle for cycle against the reference model. Every bench
run compares each lane's decisions, errors and table writes with the model;
the sustained runs (``workload``, and ``loops,gate`` on the ECO revision)
pass with zero mismatches, the latter over 259,768 lane-cycles with a nonzero
bound on every lane (run B1). The reference model's tests show the decision agreeing with a
nearest-point decision on 99.98% of 4+12+16APSK symbols and 99.09% of
4+8+4+16APSK symbols at 20 dB Es/N0 with the table at its ideal points
(``model/test_centroid.py``).
