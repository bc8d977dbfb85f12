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
  radii, again in carry-save form. Ring radii are learned like entries.
* Beside the compares, every entry forms its leaky update and its phase error
  speculatively, and every ring its new radius. The one-hot winner selects the
  winner's values into the pending-write register ``P``.
* ``P`` reaches the table one cycle later. Until then the next decision sees
  it through a bypass.

The bypass
~~~~~~~~~~

Revision 1.1 builds the bypass so that the registers of ``P`` that tell
whether a write is pending only choose between finished results late in the
cycle, or enable the table write. These are the registers that the late change
qualifies (`Provision for the late change`_):

.. list-table::
   :header-rows: 1

   * - Register
     - Bits a lane
     - Chooses or enables
   * - ``pending_correct``
     - 32
     - for each entry, which of its two finished boundary compares counts
   * - ``pending_valid``
     - 1
     - the table write of the winner (its clock gate and the neighbour copy),
       the ring-radius write, and the ring-radius hit that chooses between
       finished threshold compares and ring updates
   * - ``pending_step_valid``
     - 1
     - which of the moved entry's two finished phase errors counts

The structure that they choose from:

* Every lower boundary is compared in two forms: against the angles as held in
  the table, and against the angles that the pending write leaves, which add
  the pending step to the moved entry (the compare then subtracts it). The
  second form is the one that counts for the entry that ``P`` moves and for
  its successor within its ring, whose lower boundary uses the moved angle
  (the ring's first entry, through its closing boundary, when the winner is
  the ring's last). Each form resolves its own carry into bit 17 and its own
  top three bits, and takes its own signs of the three window copies from
  them. The correction mark ``pending_correct[k]``, set for those two
  entries, chooses between the two forms' finished signs and carries, and
  only the sector logic follows the choice. The step of the second form comes
  from four quarter copies of the pending error and shift (``quarter_error``,
  ``quarter_select``). The shift is zero without a data decision or without
  angle learning, so a mark then chooses a form equal to the first. The
  copies need no qualification, because only the mark decides whether the
  form counts.
* The ring is chosen last. Each group of four entries forms its own winner
  error from the sectors (the moved entry's error for the entry that ``P``
  moves), and the ring decision, as a group select, picks among the eight
  finished group results. Each threshold is compared three times (held radii,
  and the pending radius in either ring), and the ring-radius hit only picks
  the finished compare, as it picks the finished ring update.
* The moved entry's phase error is formed with and without the pending step,
  both from the pending symbol's angle and error (the entry's old angle is the
  pending symbol's angle less its error), and ``pending_step_valid`` chooses.
  ``P`` loads in every cycle, so after a bubble, a reset or a table load the
  winner index in ``P`` is zero and no entry takes the moved error.
  The write data keeps its own adder from the entry read back from the table,
  because a cancelled write makes its data irrelevant.
* Synthesis builds sums that a choice picks from as one carry network with the
  choice inside it, which puts the select at the head of the path again (run
  L2 lost its late mark select that way). The finished results of each pair
  are therefore kept as nets of their own (the ``keep`` attribute on the two
  forms' carries, top bits and signs, on the moved entry's two errors, on the
  three threshold compares and on the ring updates), and the loop-1 report on the synthesized netlist shows that the
  qualified registers reach the end of the cycle with the provision in hand.

Provision for the late change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late change (the centroid-update gate) takes a copy of the bound into
``P`` at the decision edge and judges the error held in ``P`` against it in
the next cycle, the one that applies the write. The judgement then cuts the
qualified registers: an AND on ``pending_valid``, ``pending_step_valid`` and
each ``pending_correct`` bit, after a buffer tree that fans the judgement out
to 34 cut gates a lane. Every path from a qualified register therefore grows
by the judgement, its fan-out and the cut gate, and must keep enough setup
slack in the base to absorb them.

.. list-table::
   :header-rows: 1

   * - Part of the added delay (slow corner)
     - ns
     - Source
   * - judgement: magnitude compare of the held error with the held bound, from
       register outputs at about 0.4 ns
     - 0.60
     - trial T8, judgement ready about 1.0 ns after the clock edge
   * - fan-out to the cut gates and the gates themselves (34 loads a copy)
     - 0.63
     - trial T7, the decision half's loss to its cut gates and their buffers
   * - reserve for wire within 50 um of ``P``, the change's repair and
       extraction
     - 0.27
     -
   * - provision
     - 1.50
     -

The provision replaces the 1 ns rule of release 1.0, which counted the gate
as one AND on the outputs of ``P``. That rule held only while the gate was
judged in the decision cycle, where it ended on the critical path of the
decision itself; trials T9 to T14 showed the decided error leaving 0.4 to
0.9 ns for a judgement that needs about 1 ns. Judged in the applying cycle,
the gate no longer meets the decided error, but it delays every qualified
register, so the figure to keep is the slack of those registers' paths, not of
the loop as a whole. The rest of loop 1 needs only positive slack.

``make loop1-report`` measures both on the routed layout, at the slow corner
with sign-off's extraction, in every lane: the worst setup slack of every path
that starts at a qualified register must be at least 1.5 ns, and the worst
slack of the decision (every path into the stage-C registers) and of the
update (every path from ``P``) must be positive. ``make loop1-synth`` takes
the same measure on the synthesized netlist, without wires.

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

In revision 1.1 the loop-1 report passes on run K4 in every lane: 1.643 to
1.741 ns from the qualified registers, 0.267 to 0.571 ns in the decision and
0.106 to 0.143 ns in the update, at sign-off's extraction
(``runs/candidate-1.1.rst``). Without wires the qualified registers keep 3.1
to 3.8 ns against 1.0 to 1.2 ns for the decision. The first form of the
restructuring, whose marks chose the compares' top bits, kept only 0.56 to
1.26 ns on the routed layout (runs K1 and K2).

The routed trial of the late change on K5 still misses setup by 1.207 ns
(trial U13, ``runs/eco-trial.rst``): its judgement takes 2.8 ns from the held
error's register to the cut gates, where the provision counts 1.23 ns. The
provision above therefore stands unconfirmed, and either the judgement gets a
faster form or the provision a larger figure before the RTL of revision 1.1
is frozen.

Both revisions run cycle for cycle against the reference model. Every bench
run compares each lane's decisions, errors and table writes with the model;
the sustained runs (``workload``, and ``loops,gate`` on the ECO revision)
pass with zero mismatches, the latter over 259,768 lane-cycles with a nonzero
bound on every lane (run B1). The reference model's tests show the decision agreeing with a
nearest-point decision on 99.98% of 4+12+16APSK symbols and 99.09% of
4+8+4+16APSK symbols at 20 dB Es/N0 with the table at its ideal points
(``model/test_centroid.py``).
