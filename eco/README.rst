Late change: centroid-update gate
=================================

The late change makes bits 27:24 of each lane's ``CTRL`` register the writable
field ``GATE`` (specification, section "Late change: centroid-update gate").
With ``GATE`` above zero, the pending write of a data symbol is cancelled when
the magnitude of the winner's phase error held in the pending-write register
``P``, counted in units of 256 angle LSB, is ``GATE`` or more. ``GATE = 0``
keeps the base behaviour, and the phase error sent to the loop filter is
unchanged.

``P`` holds the bound in force at the decision in two forms, loaded on the
edge that loads the decision and reset with the rest of ``P``:

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded with
     - Flops a lane
   * - ``pending_bound_not``
     - ``~update_gate``
     - 4
   * - ``pending_bound_less``
     - ``update_gate - 4'd1``
     - 4

The eight flops take the place of the four of a plain copy of the bound, so
that the judgement needs no adder on the bound. The judgement
(``cpr_gate_judge``) compares the held error with them in the next cycle, the
one that applies the write. Its result ``gate_open`` cuts the three registers
of ``P`` that revision 1.1 qualifies, which only choose finished results late
in the cycle or enable the write:

.. list-table::
   :header-rows: 1

   * - Register
     - Cut form
     - Cancels
   * - ``pending_valid``
     - ``pending_write = pending_valid & gate_open``
     - the entry write, the copy of a group's closing neighbour, the
       ring-radius write and the ring-radius hit that picks the bypassed
       threshold compares and ring update
   * - ``pending_correct[k]``
     - ``pending_correct[k] & gate_open``
     - the choice of the boundary compare that subtracts the pending step
   * - ``pending_step_valid``
     - ``pending_step_valid & gate_open``
     - the choice of the moved entry's error with the pending step

With the gate closed the moved entry's error is the one against its old angle,
because the old angle is the pending symbol's angle less its error. The
angle-step select and the quarter copies of the step are left as they are,
since with the three registers cut the step counts nowhere, and the write data
of a cancelled write is irrelevant.

The change is held as patches against the base design, which stays as it is
until the change is taken in. Both apply with ``patch -p1`` from the repository
root. ``rtl.patch`` also adds the file ``rtl/cpr_gate_judge.sv``, which the
changed design description (``design_eco.json``) lists, and which the
synthesis and the checks of the patched copy read with its other files.

.. list-table::
   :header-rows: 1

   * - Patch
     - Module
     - Change
   * - ``rtl.patch``
     - ``cpr_regs``
     - four ``GATE`` flops a lane, cleared with the rest of ``CTRL``, read back
       in ``CTRL[27:24]`` and driven on ``ctrl_data[27:24]``
   * -
     - ``cpr_lane_ctrl``
     - new output ``update_gate[3:0]``, four flops captured with ``KP``, ``KI``
       and ``LEARN``
   * -
     - ``cpr_lane``
     - ``update_gate`` from ``cpr_lane_ctrl`` to ``cpr_centroid``
   * -
     - ``cpr_centroid``
     - new input ``update_gate[3:0]``; the eight flops ``pending_bound_not``
       and ``pending_bound_less`` in ``P``; one ``cpr_gate_judge`` of
       ``pending_error``, whose ``gate_open`` cuts ``pending_write``, the
       step select and the correction marks
   * -
     - ``cpr_gate_judge``
     - new module in the new file ``rtl/cpr_gate_judge.sv``, the judgement
       of the held error against the two held forms of the bound
   * - ``bench.patch``
     - ``mudskipper_cpr_tb``
     - ``GATE`` joins the readable bits of ``CTRL``, so that its read-back is
       compared with the value written; the test ``gate``, which ends with
       the bound changes in traffic of the test ``gate_change``; a ``CTRL``
       write timed to its capture edge, found by replaying the reference
       over recorded traffic; the test ``fabric_reset_gate``; ``GATE = 5`` in
       the control word of the tests ``transfer_slot_map`` and
       ``transfer_ctrl``, with a check that every lane keeps cancelling on it
       after the write that follows the fabric reset
   * -
     - ``cpr_bench_pkg``
     - the reference keeps the update of each data decision as formed, its
       edge, and the values it replaces, whether the gate writes it or not

The judgement opens the gate when any of three terms holds, with ``B`` for
``GATE`` and ``e`` for ``pending_error``. Each half of the error range takes
one 4-bit carry:

.. list-table::
   :header-rows: 1

   * - Term
     - Condition
   * - zero bound
     - ``pending_bound_not`` all ones
   * - positive error below ``256 * B``
     - ``e[15:12] == 0`` and no carry out of ``e[11:8] + ~B + 1``
   * - negative error above ``-256 * B``
     - ``e[15:12] == 15`` and a carry out of ``e[11:8] + (B - 1) + (e[7:0] != 0)``

The negative term is written without negating the error, which saves levels
at the head of loop 1. An error of -32768 fails every bound but 0, as the
specification requires, since its top four bits are 8. The routed-database patch
(``cpr_gate_patch.sv``) builds the same three terms in cells from both outputs
of the flops, and both forms are checked against the specification's rule
over every case (section "Exhaustive check of the judgement" below). Both
held forms reset to zero, which is no bound's pair, but the three qualified
registers reset to zero too, so the judgement cuts nothing until ``P`` has
been loaded. The judgement stands at the head of every path from a qualified
register, and loop 1 of revision 1.1 provides 2.46 ns on those paths for it,
the judgement's and its tree's time placed beside the held error plus 0.2 ns
(loop restructuring note, section "Provision for the late change").

Exhaustive check of the judgement
---------------------------------

``make eco-judge`` runs every bound ``B`` from 0 to 15 against every 16-bit
error through the testbench ``judge_tb.sv``, with two forms side by side:

* the module ``cpr_gate_judge`` of the patched copy, fed ``~B`` and ``B - 1``,
* the cells of one lane of ``cpr_gate_patch.sv`` (``LANES = 1``), with the
  kit's cell models, fed the held error and its complement, and its own
  ``bound_not_next`` and ``bound_less_next`` for ``lane_gate = B`` and their
  complements in place of the flops.

Each output is compared with the specification's rule, open when ``B`` is 0
or ``|e|`` is below ``256 * B``, an X counting as a mismatch. The testbench
prints its progress after each bound and lists up to 64 mismatches of each
form. The target passes only with exit code 0 and the summary of 1,048,576
cases, 126,961 of them open by the rule, and no mismatch in either form.

``make eco-judge-bad`` runs the same testbench twice, each time with one form
broken so that it opens the gate at exactly ``e = -256 * B`` as well:

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Change
   * - RTL form
     - the carry in of the negative term is 1 in place of ``e[7:0] != 0``
   * - cell form
     - ``u_neg_byte`` reads 0 for the low byte's zero flag, so the
       all-propagate case ignores the low byte

It passes only where each run fails with 15 mismatches, all of the broken
form, one at ``e = -256 * B`` for each bound from 1 to 15. A bound of 0 opens
the gate for every error, so it gives none. Note that taking ``B`` in place of
``B - 1`` in the negative term would be off by 256 errors rather than one,
since it opens every error from ``-256 * B - 255`` to ``-256 * B``. CI runs
both targets ahead of the bench.

::

    make eco-judge
    make eco-judge-bad

Trial against the base
----------------------

``tools/eco.mk`` holds the target ``eco-trial``. It copies ``rtl/`` to
``build/eco/base/rtl/`` and to ``build/eco/rtl/``, applies ``rtl.patch`` to the
second copy, and synthesizes both with the project's synthesis script and its
constraints (``constraints/func.sdc`` and the loop-1 margin
``constraints/margin.sdc``) at the lane count of the last project synthesis
(``build/synth/lanes.txt``, else 6).
It then counts the instances of the patched netlist whose names the base
netlist lacks, and the difference in instance count, and fails unless both are
under 1% of the base instances. The worst slack of loop 1 (the ``pending_*``
registers of ``cpr_centroid``) and of the table write is reported for both
netlists. The results are in ``build/eco/eco-trial.txt``, and the record of
the trial is ``runs/eco-trial.rst``. See ``tools/README.rst`` for the tools
behind each step.

::

    make -f tools/eco.mk eco-trial

Change on the routed database
-----------------------------

The change is made on a copy of the base's final database by
``flow/eco_change.tcl`` (``make eco-change``), with the patch logic of
``cpr_gate_patch.sv`` synthesized on its own and the register names of the
changed RTL's synthesis, so that the two netlists compare register for
register (``make eco-equiv``). The clock trees, the SRAM places, the power
grid and the pins stay as they are (``make eco-frozen``).

.. list-table::
   :header-rows: 1

   * - New cells
     - Count a lane
     - Place
   * - ``GATE`` flops of the lane (``u_control.update_gate``)
     - 4
     - beside ``KP``, on a ``clk_core`` leaf of the control registers
   * - bound flops (``u_centroid.pending_bound_not``,
       ``u_centroid.pending_bound_less``), at the stronger drive
     - 8
     - beside the judgement, on the free places of the pending-write leaves
       nearest the held error's upper byte, each leaf taking at most 8 sinks
   * - judgement (``cpr_gate_judgement``)
     - 35
     - in the room that the base keeps beside ``pending_error[15:8]``
   * - tree from the judgement to the cut gates
     - 11
     - two roots beside the judgement, one branch buffer at the centre of each
       group of at most 8 cut gates
   * - cut gates (AND for the loads of ``Q``, NAND for those of ``Q_N``)
     - 68
     - beside each qualified register; every load but the scan path moves to
       the cut output

The judgement is built by hand in four levels of the library's strongest
cell of each function, since synthesis gave six levels of one-drive cells
with slew buffers between them (trial U13). Its levels, with ``p`` and ``g``
the propagate and generate bits of ``e[11:8]`` with one held form:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
   * - 1
     - ``p`` and ``g`` of both sums (``nand2``, ``nor2``), the bits where
       ``e[11:8]`` equals ``B - 1`` (``a22oi``), ``e[15:12]`` all zeros and
       all ones (``nand4``, ``nor4``), the low byte's zero halves (``nor4``),
       the zero bound from the ``~B`` flops' inverted outputs (``nor4``)
   * - 2
     - positive: the carry terms of the upper and lower bit pairs
       (``a221oi``, ``nand2``, ``a21oi``); negative: the same with
       ``e[15:12] == 15`` folded in (``nor3``, ``o21ai``), the nonzero low
       byte with it (``a21oi``), all four bits propagating (``nor4``)
   * - 3
     - positive term (``o21ai``), carry without the low byte (``a221oi``),
       the all-propagate case with the low byte or the zero bound (``a21oi``)
   * - 4
     - ``gate_open`` (``nand3``)

The negative term takes the carry of ``e[11:8] + (B - 1)`` without the low
byte, or, where the low byte is nonzero, the case in which all four bits
propagate, since only then does the extra one reach the top. The patch
synthesis keeps the module's cells, and the change's script takes out any
inverter pair that synthesis still puts on its nets. The change's repair
leaves the judgement's nets alone.

The register block's 16 ``GATE`` flops join ``clk_fabric`` leaves beside
``CTRL``. The bound flops of a lane reset through a buffer of their own, fed
from the nearest pending-write register, which shares their reset. Each new
flop is stitched into a scan chain of its own clock, ahead of the nearest flop
of that chain, nearest pairs first, as long as the chains of each clock can
still end within one flop of each other. A new flop that legalization leaves
more than ``ECO_CLOCK_LEAF_REACH`` (60 um) from its leaf's driver moves to the
nearest leaf with room. The new nets are buffered and sized with the base's
nets held untouched, the touched nets are routed again, extracted as sign-off
does, and setup and hold repaired by moves that leave the clock trees alone.
``6_0_change.rpt`` reports the slack from the qualified registers and from the
held bound beside the usual figures. The change may add or move at most 0.8% of
the base's instances without fill.

Bench of the late change
------------------------

The late change is checked by the base bench with ``bench.patch``, run on the
patched RTL. ``make eco-sources`` writes both copies under ``build/eco/``
(``rtl/`` and ``tb/``), and ``make eco-bench`` runs every run of
``design_eco.json`` in the simulator (``ECO_RUN='+test=gate'`` runs one).
Sign-off's function checks read the same copies through
``signoff/mudskipper_cpr_eco.toml``, so you make them first::

    make eco-sources
    signoff run signoff/mudskipper_cpr_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco-function

The twelve runs are those of the base design, with the new test ``gate``
behind ``loops`` (``+test=loops,gate``) and the new test ``fabric_reset_gate``
behind ``fabric_reset``
(``+test=fabric_reset,fabric_reset_gate,transfer_slot_map,transfer_ctrl``),
since sign-off takes at most twelve. The base runs set ``GATE = 0``, apart
from the last lane of ``loops``, which the base bench already sets to 3, and
the transfer tests, which set 5 here. The bench's reference takes the bound
from the ``CTRL`` value read back, so in the base design that lane runs
ungated and here gated.

The test ``gate`` first plays the vectors ``tests/cases/gate.*.hex`` (12,000
cycles with bubbles, ``GATE`` 1, 3, 6 and 15 on lanes 0 to 3), which the
reference model writes (``python3 tests/cases/make_vectors.py gate``). The
outputs are compared with the files and with the bench's reference, which
implements the gate on its own.

It then runs two passes of directed cases. In each pass every lane runs one
frame in slot 5, which is seeded with rings of 4, 8 and 4 entries. The outer
ring lies more than half a turn past one turn, so that a symbol below its
window falls to its first entry with an error of -32768. With every ring in
rising angle, no other symbol is decided with that error. After the pilot block the frame holds 80
groups of four fillers, an anchor and a probe, the probe of every other group
behind one to three bubbles. A copy of the reference runs ahead and places
each anchor on an entry with an error one below, at or one above ``256 *
GATE`` on either sign, or -32768, at a radius far from its ring radius. The
probe after it is placed where the anchor's update, written or cancelled,
decides it differently: at a radius between the two places of the moved ring
threshold, between the two places of the moved entry boundary, or on the same
point with an error that differs by 16 or more. The loop gains are ``KP = 0``
and ``KI = 15``, so such an error difference moves the phase of every later
symbol by at least one output LSB. The filler four symbols ahead of an anchor
sets the phase that the anchor meets, and is chosen so that -32768 can be
placed. A lane with ``GATE = 0`` takes its errors from a nominal bound (15,
then 1), and every update is written.

.. list-table::
   :header-rows: 1

   * - Lane
     - First pass
     - Second pass
     - Bound changed
   * - 0
     - 1
     - 0 (nominal 1)
     - in the write that disables the lane
   * - 1
     - 3
     - 8
     - in the write that disables the lane
   * - 2
     - 15
     - 2
     - in a write of its own while the lane is disabled
   * - 3
     - 0 (nominal 15)
     - 5
     - in a write of its own while the lane is disabled

A pass fails unless every lane has each of the seven errors with a ring probe
and an entry probe, both straight after the anchor and behind bubbles, and,
at ``GATE = 3``, the design review's case (R2) of an error of five units
decided twice on the same point. The reference's verdict on every anchor is
checked against the rule of the specification, each lane must end its frame
as planned, and the written-back slot is read through the mailbox. In the
second pass some case of every lane must be decided differently by the bound
before the change.

The test ends with bound changes in traffic, which you can also run alone
(``ECO_RUN='+test=gate_change'``). They check that a bound captured on the
edge that loads a decision does not judge that decision. Every lane runs a
learning QPSK frame of 6,000 symbols, a symbol in every cycle, with Gaussian
noise of 90 on I and Q at an amplitude of about 1,350, while its ``GATE``
goes from 0 to 3 and back 40 times each way. The bench first times each
lane's capture of ``CTRL`` at the ports. Three writes change ``KP`` between 7
and 4 while the lane's inputs and outputs are recorded, and the reference is
replayed from a copy taken before them with the values handed over at every
latency up to 64 ``clk_core`` cycles. Exactly one latency must give the
outputs that the lane gave, and that replayed copy becomes the reference.
With ``clk_fabric`` at exactly half the ``clk_core`` rate and the lane's
transfer idle, a write whose address phase starts on a falling ``clk_fabric``
edge is always captured after the same latency (7 cycles in run B6), so the
bench hands each bound to the reference on its capture edge and fails a write
that takes other wait states than the timing writes did.

A change is a hit when the decision loaded on its capture edge has an error
that the old and the new bound judge differently, here a magnitude of 768 LSB
or more. Such an update is written with ``GATE = 0`` and cancelled with
``GATE = 3``, so a design that read the bound a cycle after the decision would
get it wrong, and every later decision on that entry would differ. The
reference counts the hits of each lane and direction and prints them, the
test fails unless every lane has a hit in each direction, and the outputs
must agree with the reference throughout. About a quarter of the changes
were hits in run B6.

Fabric reset with a bound in force
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test ``fabric_reset_gate`` checks the specification's rule for a reset of
the fabric domain alone: the register block's copy of ``GATE`` is cleared and
reads 0, while the lane keeps its bound until ``CTRL`` is written again. You
can run it alone with ``ECO_RUN='+test=fabric_reset_gate'``. It runs the two
passes of anchors and probes of the test ``gate`` with the same bounds, and
pulses ``ahb_hresetn`` in the middle of the first pass while the core and the
traffic run on.

.. list-table::
   :header-rows: 1

   * - Step
     - Check
   * - first pass, lanes 0 to 3 at ``GATE`` 1, 3, 15 and 0, reset pulsed at
       group 28 of the 80 groups
     - every lane with a bound cancels updates before the reset, and has
       anchors both written and cancelled from group 30 on; lane 3 cancels
       none
   * - reads straight after the reset
     - ``CORE`` reads 0, and every ``CTRL`` reads 0 with ``GATE = 0``
   * - rest of the first pass
     - the reference keeps each lane's bound, the verdict on every anchor is
       checked against the specification's rule with that bound, and the
       outputs, the planned end of the frame and the written-back slot must
       agree
   * - ``CTRL`` written again, lanes disabled, ``GATE`` 0, 8, 2 and 5, then the
       slot map
     - ``CTRL`` reads back the new bound
   * - second pass on the new bounds
     - the checks of a pass, and some case of every lane decided differently
       by the bound kept through the reset

The reference is not told of the fabric reset, since the lanes keep their
control through it, so an output that follows a cleared bound differs from
it. The anchors from group 30 on are decided at least 15 ``clk_core`` cycles
after ``ahb_hresetn`` falls, when ``CTRL`` already reads 0.

The record of the runs is ``runs/eco-bench.rst``.

