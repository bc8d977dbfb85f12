Mudskipper-CPR specification
============================

Mudskipper-CPR is the carrier phase tracker of a DVB-S2X regenerative-payload
demodulator. It holds ``LANES`` identical lanes and one shared AHB-Lite
register block. Each lane tracks one APSK carrier of up to 160 Mbaud and takes
one 12-bit I/Q symbol per ``clk_core`` cycle. The block is built flat in IHP
SG13G2 with two SRAMs a lane.

``LANES`` may be 3 to 7 and was set once from the first synthesis, to the count
that comes nearest the planned 104,000 logic cells. Six lanes gave 176,450,
four gave 116,505 and three 87,173, so ``LANES`` is 4: the block carries 640
Msymbol/s in 8 SRAMs (``runs/synthesis.rst``).

This document is the specification that the RTL, the reference model
(``model/cpr_model.py``) and the testbench are written from. The ports and the
register map are in the interface description (``doc/interface.rst``). Where
the two documents and the model disagree, this document is right and the others
are corrected.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``clk_core``
     - 6.25 ns (160 MHz)
     - every lane, and the core side of the crossings
   * - ``clk_fabric``
     - 12.5 ns (80 MHz)
     - the AHB-Lite slave ``cpr_regs``

The two clocks are asynchronous. Every crossing uses the wrappers ``cpr_sync``
(two-flop synchronizer) and ``cpr_reset_sync``.

``rst_core_n`` is asserted asynchronously and released through
``cpr_reset_sync`` in ``clk_core``. ``ahb_hresetn`` is the AHB reset, asserted
asynchronously and released synchronously to ``clk_fabric`` by the system, so
the register block uses it directly. The two resets are independent; the
interface description states in a table what each one alone does.

The functional mode ``func`` runs both clocks at speed. The test mode ``shift``
runs both clocks at 25 MHz with ``scan_en`` and ``scan_mode`` high.
``scan_mode`` bypasses the core reset synchronizer and holds the test enable of
every clock gate.

Number formats
--------------

Angles are unsigned 16-bit values with 65,536 LSB per turn unless stated
otherwise. A table angle is an 18-bit signed value in the same unit, so it can
step below zero or past one turn without wrapping (see `Angular decision`_).
``signed16(x)`` means the low 16 bits of ``x`` read as two's complement.
``x >>> k`` is an arithmetic shift right (floor division by 2^k). Every adder
wraps at its stated width; no value saturates unless this document says so.

Lane pipeline
-------------

A lane is a straight pipeline that advances in every cycle. ``sym_valid`` may be
low in any cycle; such a bubble travels through the pipeline and changes no
state. The stages are numbered by the clock edge that loads them, counted from
the edge that loads the input register (stage 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Work
   * - 0
     - ``cpr_align_delay``
     - input register at the west pins
   * - 1 to 4
     - ``cpr_align_delay``
     - SRAM request, SRAM read, capture at the SRAM pins, output select and
       event queue; stage 4 holds the symbol from 512 valid symbols earlier
   * - 5
     - ``cpr_align_delay``
     - frame tracking: symbol counter, symbol class, MODCOD slot look-up
   * - 6
     - ``cpr_rect_to_polar``
     - pre-rotation
   * - 7 to 12
     - ``cpr_rect_to_polar``
     - CORDIC iterations, two per stage; stage 12 holds radius and angle
   * - 13 (D)
     - ``cpr_phase_loop``
     - derotation
   * - 14 (C)
     - ``cpr_centroid``
     - decision, speculative update, pending write (loop 1)
   * - 15 (F)
     - ``cpr_phase_loop``
     - proportional-integral filter; point label look-up
   * - 16 (N)
     - ``cpr_phase_loop``
     - NCO update; ``dem_`` output registers at the east pins

A symbol that enters stage 0 on edge ``k`` therefore leaves on the ``dem_``
ports from edge ``k + 16`` on, as the symbol of index ``c - 512``, where ``c`` is
the valid-symbol index of the symbol that entered. The frame tracking in stage
5 drops every symbol that lies before the first frame start seen since reset or
enable, so those leave no output.

Alignment delay
~~~~~~~~~~~~~~~

The delay holds 512 symbols of I/Q in one 256x48 SRAM, two symbols a word
(``{q, i}`` of the even symbol in bits 23:0, of the odd symbol in bits 47:24).
A 10-bit counter ``wcnt`` counts valid input symbols. A symbol with an even
``wcnt`` reads word ``wcnt[8:1]``, which holds symbols ``wcnt - 512`` and
``wcnt - 511``; a symbol with an odd ``wcnt`` writes word ``wcnt[8:1]`` with
itself and the even symbol before it. Each symbol therefore makes exactly one
SRAM access. The delayed output of a symbol is the symbol ``wcnt - 512``, that
is the even half of the read word for an even symbol and the held odd half for
an odd symbol. Until 512 symbols have been written the delayed data is
undefined, which is harmless because no frame start can reach the output
before its own data.

Frame starts, pilot flags and MODCOD tags travel beside the data in a queue of
events held in flops. The queue has 8 entries of ``{position[9:0], kind[1:0]}``
with these kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Pushed when a valid symbol enters with
   * - frame start (0)
     - ``sym_frame_start`` high
   * - pilot on (1)
     - ``sym_pilot`` high while the previous valid symbol had it low
   * - pilot off (2)
     - ``sym_pilot`` low while the previous valid symbol had it high

One symbol can push a frame start and a pilot change; the frame start goes
first. ``position`` is the symbol's ``wcnt``. An event is popped when the
delayed symbol with index ``position`` leaves the delay, that is when a valid
symbol enters with ``wcnt == position ^ 512``. Pops happen before pushes in the
same cycle. An event that finds the queue full is dropped and the sticky
``EVENT_OVERFLOW`` status bit is set. Ordinary traffic needs at most three
entries in any 512 symbols (one frame start and one pilot block), so an
overflow means that the frame-sync neighbour sends malformed framing.

The pilot flag of a delayed symbol is the pilot state after the pilot events
popped with it. The previous-pilot register behind the pilot-change events
starts low after reset and enable.

The MODCOD tag is held in a tag register with a valid bit, loaded from the
stage 0 copy of ``sym_modcod`` and ``sym_modcod_valid`` (so one edge after the
port is sampled). A frame start in stage 0 clears the valid bit on that edge,
and so does the use of the tag by the frame tracking, but a tag loaded on the
same edge wins over both clears (a tag in the same cycle as a frame start
belongs to the new frame). The look-up uses the register as it stands while
the frame's first symbol is in stage 4. The tag port is sampled in every cycle,
whatever ``sym_valid`` is.

Frame tracking (stage 5)
~~~~~~~~~~~~~~~~~~~~~~~~

When a frame start leaves the delay, the lane looks the tag up in the slot map
(see the interface description): the frame learns in slot ``s`` if the tag's
valid bit is set and slot ``s`` is the lowest valid slot whose MODCOD equals the
tag. Otherwise the frame coasts: a tag that has not arrived by the time the
frame's first symbol leaves the delay is late, and the frame is counted as
coasted whether the tag was late or unmapped. The tag's valid bit is cleared
when it is used.

The frame's symbol counter counts the valid symbols of the frame from 0 at the
frame start. It stops at 90, so it sets no limit on a frame's length. Each
in-frame symbol gets one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
     - Phase error
   * - header
     - symbol counter below 90 (the PLHEADER)
     - none; the NCO coasts
   * - pilot
     - pilot flag set, counter at 90
     - ``signed16(theta_c - 8192)``, the known angle of a DVB-S2 pilot
   * - data
     - otherwise, in a learning frame
     - against the decided point, with a table update
   * - coast
     - otherwise, in a coasting frame
     - none; no decision and no update

Every in-frame symbol is output. Symbols before the first frame start leave
stage 5 as bubbles.

Rectangular to polar (stages 6 to 12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The converter is an unrolled CORDIC in vectoring mode with 12 iterations.

1. Pre-rotation: if ``i < 0`` then ``x = -i``, ``y = -q``, ``z = 32768``; else
   ``x = i``, ``y = q``, ``z = 0``. Then ``X = 8 * x`` and ``Y = 8 * y`` as
   18-bit signed values, and ``Z`` is 16 bits.
2. Iteration ``n`` = 0 to 11: if ``Y >= 0`` then ``X += Y >>> n``,
   ``Y -= X >>> n``, ``Z += ATAN[n]``; else ``X -= Y >>> n``, ``Y += X >>> n``,
   ``Z -= ATAN[n]``. Both right-hand sides use the values from before the
   iteration.
3. The radius ``r`` is ``X[15:0]`` (at most 38,156, so it never wraps) and the
   angle ``theta`` is ``Z``.

``ATAN`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, which is
``round(65536 * atan(2^-n) / (2 * pi))``. The radius carries the CORDIC gain of
about 1.6468 and three fraction bits.

Derotation (stage D)
~~~~~~~~~~~~~~~~~~~~

``theta_c = theta - phi[23:8]`` (16 bits), where ``phi`` is the 24-bit NCO
phase register as it stands in that cycle.

Decision and centroid learning (stage C, loop 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane keeps a table of 32 entries for the frame. Entry ``k`` holds a radius
``R[k]`` (16 bits, the unit of ``r``), an angle ``A[k]`` (18-bit signed) and a
label ``LABEL[k]`` (5 bits). The table is divided into up to four decision
rings by the slot's ring ends (multiples of 4 entries, see the slot map). Ring
``j`` holds entries ``first(j)`` to ``last(j)`` and has a ring radius ``RR[j]``
(16 bits). Within a ring the entries are kept in rising angle, so that
``A[first] < A[first+1] < ... < A[last] < A[first] + 65536``. Entries past the
last ring never win.

Rings whose points interleave in angle are one decision ring. The DVB-S2X
4+8+4+16APSK constellation, for example, is seeded as rings of 4, 12 and 16,
with the middle 8 and 4 points in one ring of 12 in angular order, because a
radius threshold between 2.6 and 3.0 would misdecide about a quarter of their
symbols at 20 dB.

The effective table
^^^^^^^^^^^^^^^^^^^

The update of symbol ``n`` is held in the pending-write register ``P`` for one
cycle and written into the table at the end of the next cycle. The decision of
the next symbol reads each entry and ring radius through a bypass: where ``P``
holds a write for entry ``k`` (or ring ``j``), the effective value is the one in
``P``. The effective table seen by symbol ``n + 1`` is therefore the table as
updated by symbol ``n``, whatever the number of bubbles between them. This is
the direct recurrence that the reference model states.

Ring decision
^^^^^^^^^^^^^

For each pair of adjacent rings ``j`` and ``j + 1`` the symbol is above the
threshold when ``2 * r >= RR[j] + RR[j+1]`` (17-bit compare, no wrap). The
decided ring is the lowest ``j`` for which the symbol is not above threshold
``j``, or the last ring.

Angular decision
^^^^^^^^^^^^^^^^

Within ring ``j`` the lower boundary of entry ``k`` is the angular midpoint to
its predecessor. For every entry but the first the compare value is

``X[k] = 2 * theta_c - A[k-1] - A[k]``

and for the first entry of the ring, which closes the ring with its last entry,

``X[first] = 2 * theta_c - A[last] - A[first] + 65536``.

All are 20-bit signed sums; no operand wraps. ``X[first]`` places the symbol in
the ring's window, which starts at the closing boundary and is one turn wide:
the symbol's copy in the window is ``theta_c + 65536 * m`` with ``m = +1`` if
``X[first] < 0``, ``m = -1`` if ``X[first] >= 131072``, and ``m = 0`` otherwise.
Entry ``k`` (not the first) is reached when ``X[k] + 2 * 65536 * m >= 0``; the
first entry is always reached. The winner is the highest entry of the ring that
is reached. The window copy holds only while each ring's closing boundary,
``(A[last] + A[first] - 65536) / 2``, lies within one turn of zero, so seed the
first entry of every ring in [0, 65536).

The phase error of entry ``k`` is ``e[k] = signed16(theta_c - A[k][15:0])``. It
equals the distance from the symbol's window copy to ``A[k]`` for the winner,
whose sector lies within half a turn of its angle.

Speculative update
^^^^^^^^^^^^^^^^^^

Every entry forms its update beside the compares, and the one-hot winner
selects one into ``P``. With the learning shift ``L = LEARN + 4`` (4 to 11) and
the rounding ``round(d) = (d >>> L) + d[L-1]`` (round half up):

* ``R'[k] = R[k] + round(r - R[k])``, with ``r - R[k]`` as 17-bit signed;
* ``A'[k] = A[k] + round(e[k])`` (18 bits) when angle learning is on for the
  frame, else ``A[k]``;
* ``RR'[j] = RR[j] + round(r - RR[j])`` for the decided ring.

Angle learning is on from the first pilot symbol of a frame that reaches stage
C until the next frame start. In a carrier without pilots the table therefore
keeps the seeded angles (and learns radii only), because nothing else fixes the
absolute phase. A table that learns angle against its own loop turns with the
loop without limit, driven by any rounding bias in the loop and the update, and
``dem_angle`` drifts with it (the model shows about 1,600 LSB in 200,000
pilotless QPSK symbols when angle learning is left on).

``P`` loads in every cycle and holds: write valid, winner (one-hot over
the 32 entries), the symbol's radius and angle, the learning shift and angle-learning
state of the decision, the decided ring (2 bits) and its updated radius
``RR'``, and the winner's phase error ``e[w]``. The write forms ``R'`` and
``A'`` in the next cycle from the winner's entry as held in the table, which
is then the effective one, because a write reaches the table at the end of
the cycle after its decision. Only a data symbol of a learning frame sets the
write valid bit.

The winner's label ``LABEL[w]`` becomes ``dem_point``. Header, pilot and coast
symbols give ``dem_point = 0``.

Structure of loop 1
^^^^^^^^^^^^^^^^^^^

The decision of symbol ``n + 1`` must see the write of symbol ``n`` (see `The
effective table`_) in the same cycle in which that write reaches the table.
The bypass is built so that the registers of ``P`` that say whether a write is
pending only choose between finished results, or enable the table write:

* every lower boundary is compared in two forms, against the angles as held
  and against the angles that the pending write leaves (the moved entry's
  angle plus the pending step), and the correction mark
  ``pending_correct[k]`` (set for the winner and for its successor within
  its ring, which is the ring's first entry when the winner is the last)
  chooses the finished compare;
* each group of four entries forms its own winner error, and the ring
  decision picks among the finished group results last;
* each ring threshold and ring update is formed from the held radii and from
  the pending ring radius, and the ring-radius hit (from ``pending_valid``)
  picks the finished result;
* the error of the entry that ``P`` moves is formed with and without the
  pending step, and ``pending_step_valid`` (a data decision with angle
  learning on) picks one;
* ``pending_valid`` enables the table write, the neighbour copy and the
  ring-radius write.

These registers (``pending_valid``, ``pending_correct``, ``pending_step_valid``)
are the ones that the late change qualifies. Every path that starts at one of
them keeps at least 1.5 ns of setup slack at the slow corner, and the rest of
loop 1 keeps positive slack. The derivation is in the loop restructuring note
(section "Provision for the late change").

Phase error and loop 2
~~~~~~~~~~~~~~~~~~~~~~

The phase error ``e`` of a symbol is formed in stage C: ``e[w]`` for a data
symbol, the pilot error for a pilot symbol, and 0 for header and coast symbols.
Loop gains are powers of two from the lane's control register (``KP`` and
``KI``, 0 to 15). With ``E = e * 256`` as a 24-bit value:

* stage F, for every valid symbol: ``acc = acc + (E >>> KI)`` and
  ``prop = E >>> KP`` (both 24 bits, wrapping);
* stage N, for every valid symbol: ``phi = phi + acc + prop``, with ``acc`` as
  just updated.

``acc`` is the phase step per symbol in units of 1/256 LSB, so 2^24 is one turn
and it wraps naturally. ``freq_estimate`` is ``acc[23:8]``, delayed by two
registers (one halfway along the lane, one at the pin). With ``KP = 5`` and
``KI = 14``, ``freq_estimate`` settles 1.1 to 1.8 LSB a symbol below the
carrier's offset, 1.4 on average, because ``E >>> KI`` and the cut to
``acc[23:8]`` both round down (about 1 and 0.5 LSB). These are means over a
locked run of the reference model, QPSK to 32APSK at 6 to 30 dB Es/N0 (model
test ``test_frequency_estimate_settles_low``), and single values scatter
about them with the noise.

The correction formed from symbol ``n`` in stage C changes ``phi`` on the third
edge after it, so it reaches the derotation of symbol ``n + 4`` at full rate and
of an earlier symbol when bubbles intervene. The limit is symbol ``n + 6``, so
two cycles remain spare.

Outputs
~~~~~~~

For each in-frame symbol the lane drives, on the edge that loads stage 16:
``dem_valid = 1``, ``dem_radius = r[15:4]``, ``dem_angle = theta_c[15:4]`` and
``dem_point``. With no symbol ``dem_valid`` is 0 and the other ``dem_`` outputs
hold their last values. There is no backpressure.

Statistics memory
-----------------

Each lane has a 256x64 SRAM with eight MODCOD slots of 32 words. Word
``32 * s + k`` holds entry ``k`` of slot ``s``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``R[k]``
   * - 33:16
     - ``A[k]`` (18-bit signed)
   * - 38:34
     - ``LABEL[k]``
   * - 54:39
     - ring radius of the ring that holds entry ``k`` (of the last ring for
       an entry past it)
   * - 63:55
     - reserved, written as 0

When a frame start reaches stage C, the sequencer first writes the 32 words of
the previous frame's slot from the table (only if that frame learned), then
reads the 32 words of the new frame's slot (only if it learns) into the table.
``RR[j]`` is loaded from the word of entry ``first(j)``. The write-back waits
for ``P`` to reach the table, and the load ends within 68 cycles, inside the
90-symbol PLHEADER, in which no decision is made. Every frame is longer than
its header, so the sequence always ends before the next frame start; a shorter
frame is malformed, and the table contents after it are undefined.

The SRAM's request registers are reset synchronously, by a reset whose
assertion is also synchronized to ``clk_core``, and so are the sequencer and
the table that feed them. A core reset then completes or never starts each
write, and the statistics survive it.

Lane enable
-----------

Clearing ``ENABLE`` clears, synchronously and before the lane's clock gate
closes, every valid flag, the output registers, the delay's pointers and event
queue, the frame state, the frame's symbol counter, the ``FRAMES`` counts,
``EVENT_OVERFLOW``, ``phi`` and ``acc``; ``dem_valid`` goes low. The control
receiver, the mailbox server and the statistics SRAM interface stay on the
ungated clock. A lane that is enabled again starts as after reset and waits
for the next frame start. The statistics SRAM keeps its contents; the table of
an interrupted frame is not written back, and a disable during a write-back
stops it at a word boundary, so that slot is left partly written.

Late change: centroid-update gate
---------------------------------

The base design keeps bits 27:24 of each lane's control register reserved
(read as zero). The late change makes them the field ``GATE``. With
``GATE != 0``, the pending write of a data symbol (table entry and ring radius,
write and bypass alike) is cancelled unless ``(|e[w]| >> 8) < GATE``, where
``|e[w]|`` is the magnitude of the winner's phase error held in ``P``
(``|-32768|`` reads as 32767). A bound of 1 LSB of ``GATE`` is 256 angle LSB,
about 1.4 degrees. ``GATE = 0`` keeps the base behaviour. The gate uses the
``GATE`` value in force in the cycle of the decision: ``P`` takes a copy of it
at the decision edge, and the judgement compares the error held in ``P`` with
that copy in the next cycle, where it cancels the write and every form of its
bypass by clearing ``pending_valid``, ``pending_step_valid`` and the
correction marks. It does not change the phase error that the loop filter
receives. A decision made in the cycle that ends with clock edge ``t`` is
judged with the ``GATE`` value that the lane holds before edge ``t``; a value
captured at edge ``t`` applies from the decision that ends at edge ``t + 1``
on. The lane's copy of ``GATE`` is cleared by the core reset, as ``KP`` and
``KI`` are. A reset of the fabric domain alone clears the register block's
copy, which then reads 0, while the lane keeps its bound until ``CTRL`` is
written again, so software writes ``CTRL`` after such a reset.

Floorplan
---------

The block is one flat level, a rectangle 1.4 times as wide as it is high. Its
core is sized from the synthesized cell area, with every flop counted as a scan
flop, plus the SRAM area, at 61% starting utilization. The lanes are
horizontal strips stacked south to north, each laid west to east in the order
of its data flow, and each strip holds a whole number of rows.

Lanes 0 and 1, and lanes 2 and 3, share a band of SRAMs at the boundary of
their strips. In each band the lower lane's two SRAMs stand in R0 with their
pins facing down into their own lane, and the upper lane's stand in MX facing
up. The two rows of a band are 5 um apart, because the SRAMs' Metal2
obstructions reach within 0.025 um of their top edge and would face each other
0.05 um apart against a 0.21 um rule. The 256x48 delay SRAM is flush with the
west core edge and the 256x64 statistics SRAM with the east one. Between them
each band leaves the full height of both strips for the decision cluster
(``cpr_phase_loop`` and ``cpr_centroid``), and its vertical routing.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - input registers, ``cpr_align_delay``, ``cpr_rect_to_polar``
     - west end of the strip, under the 256x48's pins
   * - ``cpr_phase_loop``, table, decision and pending-write register
     - middle of the strip, between the SRAMs
   * - statistics SRAM interface, output registers
     - east end of the strip, under the 256x64's pins
   * - SRAM read-data capture flops
     - fixed under their SRAM pins
   * - ``sym_`` and ``freq_`` pins of lane n
     - west edge, within lane n's strip
   * - ``dem_`` pins of lane n
     - east edge, within lane n's strip
   * - ``ahb_``, ``scan_``, ``clk_fabric``
     - south edge
   * - ``clk_core``, ``rst_core_n``
     - west edge at the boundary of lanes 1 and 2, where no SRAM stands

The 65% west input budget leaves about 1.9 ns inside the block, so every
``sym_`` input lands in a register at its pin and every ``freq_`` and ``dem_``
output leaves from one. The SRAM read data reaches its capture flop about
5.4 ns after the SRAM clock at the slow corner, so those flops are fixed next
to the pins. Each lane keeps room for about 100 cells next to its pending-write
register, and the register block for about 60, as placement blockages that the
late change removes.

During global placement, each lane that shares a band has its rows in the
other lane's SRAM column closed (a band guard), but for 40 um next to its own
SRAMs and 30 um at the core edge, so that its logic does not spill past the
band's inner end, where its nets would run round the band. The guards are
released before timing repair, and the rows they held stay nearly empty, about
0.2 mm2 a guard. A trial measured each (*Trial run record: delay SRAM clock and
band guards*): the east guards, in the statistics SRAM column of lanes 0 and
3, keep the global route from overflowing at the corners of those SRAMs, while
the west guards, in the delay SRAM column of lanes 1 and 2, showed no benefit
and close 0.33 mm2 at the west edge. The frozen base keeps all four; releasing
the west pair is left to a later revision of the layout.

The grid has Metal1 rails, Metal5 straps over the rows and over each SRAM
(crossing its Metal4 supply pins), and TopMetal1 straps, which are the block's
supply pins. Signals route on Metal1 to Metal5; TopMetal2 belongs to the chip.
Static IR drop is analysed from feed points where the chip's TopMetal2 straps
cross the block's TopMetal1 straps, and must stay within 3% on each rail.

Clocking and test
-----------------

``clk_core`` enters on the west edge and ``clk_fabric`` on the south edge. Each
has its own tree. Leaves drive at most 7 sinks under the library's fanout limit
of 8, so that a flop added by the late change can join a leaf of its own clock.
The SRAM clock pins are fed earlier than the register tree, so that the read
data has more of the cycle to reach its capture flop; the SRAM inputs' hold
time at the slow corner bounds how early. The layout feeds each SRAM through a short chain of
buffers of its own from the tree net that brings it nearest 1 ns ahead of the
mean register arrival. The delay SRAM runs on the lane's gated clock, so its
chain starts in that gate's own subtree and the SRAM stops with the lane. The
statistics SRAM runs on the ungated ``clk_core``.

Before the tree is built, each lane's clock gate is fixed halfway from the
centre of its other loads towards its delay SRAM's clock pin
(``LANE_GATE_SHARE``), so that a tap of the gated subtree lies near the SRAM.
The delay SRAMs get 1.010 to 1.075 ns of advance at the slow corner in the
layout of revision 1.2 (run K20).

Each lane has one clock gate for its enable, one for each table entry's write
and one for each CORDIC stage's valid. Every gate is ``sg13g2_slgcp_1`` behind
``cpr_clock_gate``, and ``scan_mode`` holds its test enable.

Every flop is a scan flop with reset (``sg13g2_sdfrbp_1``) in one of 16 chains.
Chains 0 to 14 hold ``clk_core`` flops and chain 15 the ``clk_fabric`` flops,
so no chain crosses a domain and no lockup latch is needed, and no chain ends
on the first stage of a synchronizer. ``scan_mode`` bypasses the core reset
synchronizers. In the ``shift`` mode both clocks run at 25 MHz.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - west input budget
     - 4.06 ns of 6.25 ns
     - 65% input delay, so every ``sym_`` input lands in a flop at its pin
   * - table flops a lane
     - 32 x 39 + 4 x 16 = 1,312
     - radius, angle, label and ring radii
   * - PLHEADER margin
     - 68 of 90 cycles
     - 32 writes, 32 reads, SRAM and capture latency
   * - loop 2
     - n + 4 at full rate
     - stages D, C, F, N; limit n + 6

RTL structure
-------------

One module stands in each file of ``rtl/``, named as the module. Lane modules
have fixed widths and no parameters; only the top has ``LANES``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``mudskipper_cpr``
     - top: ``LANES`` lanes, the register block, the reset synchronizers
   * - ``cpr_regs``
     - AHB-Lite slave on ``clk_fabric``; fabric side of every handshake
   * - ``cpr_lane``
     - one lane: the units below, the lane clock gate, the ``dem_`` and
       ``freq_`` output registers
   * - ``cpr_lane_ctrl``
     - core side of the lane's handshakes, enable sequencing, on the ungated
       clock
   * - ``cpr_align_delay``
     - stages 0 to 5 with the 256x48 SRAM
   * - ``cpr_rect_to_polar``
     - stages 6 to 12
   * - ``cpr_phase_loop``
     - stages D, F and N
   * - ``cpr_centroid``
     - stage C, the label stage 15, the table, the statistics SRAM interface
       and mailbox server
   * - ``cpr_sync``
     - two-flop synchronizer
   * - ``cpr_reset_sync``
     - reset synchronizer; asynchronous or synchronized assertion by
       parameter, bypassed by ``scan_mode``
   * - ``cpr_clock_gate``
     - ``sg13g2_slgcp_1`` with the test enable
   * - ``cpr_sram_256x48``, ``cpr_sram_256x64``
     - the kit's single-port SRAMs, with BIST inputs tied off and ``A_DLY``
       tied high

Each crossing handshake is cleared by its own domain's reset and, through a
synchronizer with synchronized assertion, by the other domain's reset, so that
its state changes only on its own clock's edges.

The data held for the lanes (``CTRL``, ``SLOT_MAP``, the marks of the parts
that each lane's next transfer carries, and the mailbox command) is cleared
synchronously at the second ``clk_fabric`` edge after ``ahb_hresetn`` falls,
and released as soon as it rises. A request that the lanes can still capture
rose on a ``clk_fabric`` edge before the fall, so the clear comes at least two
``clk_fabric`` periods after it. A lane sees the fabric reset through its
synchronizer and can capture up to the third ``clk_core`` edge after its
request rises. The held data therefore stays still under every capture only
while 2 x Tfabric > 3 x Tcore, so the ``clk_fabric`` period must exceed 1.5
``clk_core`` periods. The rated clocks keep one ``clk_core`` period in hand.
The ``shift`` mode runs both clocks at 25 MHz, which is allowed, because both
resets are held released there and ``scan_mode`` passes ``ahb_hresetn`` to the
lanes without their synchronizer.
