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

The late change (the centroid-update gate) holds the bound in ``P`` at the
decision edge, as ``~B`` and ``B - 1``, and judges the error held in ``P``
against it in the next cycle, the one that applies the write. The judgement
then cuts the qualified registers: an AND on the loads of ``Q`` and a NAND on
those of ``Q_N`` of ``pending_valid``, ``pending_step_valid`` and each
``pending_correct`` bit, 68 cut gates a lane, fed by a tree of two roots and
nine branch buffers. Every path from a qualified register therefore grows by
the judgement, the tree and the cut gate, and must keep enough setup slack in
the base to absorb them.

The judgement is four levels of the strongest cells (late change's README,
section "Change on the routed database"). Each half of the error range is
one 4-bit carry of ``e[11:8]`` with a held form of the bound, and the zero
bound comes from the ``~B`` flops at the first level, so no level waits on
an adder of the bound. The two parts are timed on the placed change by ``make
eco-budget``, per lane, from the held registers' outputs to the judgement's
output and from there to the latest cut gate's output:

.. list-table::
   :header-rows: 1

   * - Part of the added delay (slow corner, run J5 on K9)
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - judgement, from the held registers' outputs to ``gate_open``
     - 0.860
     - 1.228
     - 1.114
     - 1.110
   * - tree, from ``gate_open`` to the latest cut gate's output
     - 1.023
     - 0.931
     - 1.146
     - 1.014
   * - together (ns)
     - 1.883
     - 2.158
     - 2.260
     - 2.125

The provision is the sum of the two parts plus 0.2 ns for the change's wires
and repair. The worst lane gives 2.26 + 0.2 = 2.46 ns, which replaces the 1.5 ns of the
second attempt (0.60 ns for the judgement, 0.63 ns for its fan-out and the cut
gate, 0.27 ns of reserve), whose judgement took 2.14 ns in trial U13. On the
routed change (trial U14) the two parts together take 2.16 to 2.35 ns after
the change's repair, within the provision. The figure holds only where the
base keeps room for the judgement beside ``pending_error[15:8]``: placed on
run K5, whose keep-outs lay 200 to 350 um away, the judgement took 1.47 to
2.00 ns (runs J1 to J4, ``runs/eco-trial.rst``).

``make loop1-report`` measures both on the routed layout, at the slow corner
with sign-off's extraction, in every lane: the worst setup slack of every path
that starts at a qualified register must be at least the provision, and the
worst slack of the decision (every path into the stage-C registers) and of the
update (every path from ``P``) must be positive. ``make loop1-synth`` takes
the same measure on the synthesized netlist, without wires. The layout holds
the qualified registers' paths to the provision as well: placement, the tree's
repair and global routing bound them 1.1 ns inside loop 1's own bound, and the
timing ECO holds them to 0.2 ns beyond the provision before it repairs the
rest.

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

The routed trial of the late change on K5 missed setup by 1.207 ns (trial
U13, ``runs/eco-trial.rst``): its judgement took 2.8 ns from the held error's
register to the cut gates, where the provision counted 1.23 ns. The third
attempt builds the judgement in four cell levels with a planned tree, and
restates the provision at 2.46 ns. On run K9, whose layout gives the judgement
room and holds the qualified registers 1.1 ns inside loop 1's bound, the
qualified registers keep 1.573 to 1.665 ns at sign-off, the decision misses
by 0.081 and 0.046 ns in lanes 0 and 2 and keeps 0.110 and 0.082 ns in lanes 1
and 3, and the update keeps 0.155 to 0.193 ns. The late change made on K9
misses setup by 0.577 ns at sign-off (trial U14), its best figure, since the
base keeps 0.8 to 0.9 ns less than the change needs, and the layout's bound
gained at most 0.3 ns (runs K8 to K10, ``runs/candidate-1.1.rst``). A larger
gain would take the qualified registers' paths out of the decision's logic,
which is a change of the RTL. In the base's closure after the freeze (run
K16, ``runs/closure-1.1.rst``) the qualified registers keep 1.768 to 1.823
ns, the decision 0.181 to 0.385 ns and the update 0.281 to 0.422 ns, and the
late change misses by 0.403 ns (trial U15), the best figure of revision 1.1.

At release 1.1 (run H2, the clean run of the netlist-frozen base, whose layout
equals run K19's) the qualified registers keep 1.673 to 1.827 ns against the
provision of 2.46 ns, while the decision keeps 0.072 to 0.290 ns and the
update 0.221 to 0.327 ns in every lane, so loop 1 closes at 160 MHz with the
restructuring and only the provision is short. The late change made on that
database misses setup by 0.470 ns (trial U20). Revision 1.2, whose RTL differs
only in the register block's transfers, the lanes' capture and the assertions,
was laid out again (run K20): the qualified registers keep 1.697 to 1.789 ns,
the decision 0.231 to 0.327 ns and the update 0.384 to 0.474 ns, and the late
change misses by 0.395 ns (trial U21). Its judgement takes 0.96 to 1.24 ns and
its tree 1.02 to 1.20 ns after the held error, 2.00 to 2.35 ns in all, against
the 1.70 to 1.79 ns that the base keeps. In both releases the
restructuring of loop 1 is what the base's timing rests on: release 1.0 moved
the decision and the table update into one cycle around the pending write, and
revision 1.1 moved the qualified registers out of the head of the decision,
which raised their slack from 0.4 to 0.9 ns (release 1.0) to 1.7 to 1.8 ns
without changing the loop's function or latency. Closing the late change would
take the remaining 0.5 to 0.7 ns out of the decision's own logic.

Both revisions run cycle for cycle against the reference model. Every bench
run compares each lane's decisions, errors and table writes with the model;
the sustained runs (``workload``, and ``loops,gate`` on the ECO revision)
pass with zero mismatches, the latter over 259,768 lane-cycles with a nonzero
bound on every lane (run B1). The reference model's tests show the decision agreeing with a
nearest-point decision on 99.98% of 4+12+16APSK symbols and 99.09% of
4+8+4+16APSK symbols at 20 dB Es/N0 with the table at its ideal points
(``model/test_centroid.py``).
