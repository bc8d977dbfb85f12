Late change trial: centroid-update gate
=======================================

The late change of the specification (section "Late change: centroid-update
gate") was applied to the base design as ``eco/rtl.patch`` and tried against
it on 2026-12-21. The base is the RTL of commit ``efa7618``. The patch adds
four ``GATE`` flops a lane in ``cpr_regs``, four capture flops a lane in
``cpr_lane_ctrl``, and in ``cpr_centroid`` one compare on the pending phase
error and one AND on the pending write-valid bit (``eco/README.rst``).

Synthesis beside the base
-------------------------

Each run is ``make -f tools/eco.mk eco-trial``, which synthesizes an unpatched
and a patched copy of ``rtl/`` with ``tools/synth.tcl`` at the lane count of
the project synthesis and times both netlists in the same synthesis session
(cell delays with wires estimated from the area, ideal clocks, no layout
repair). Slacks are in ns at the 6.25 ns ``clk_core`` period. Loop 1 covers
the ``pending_*`` registers of ``cpr_centroid`` (128 endpoints a lane), and
the table write covers the entry registers and their clock-gate enables (1,280
endpoints a lane). "New by name" counts instances of the patched netlist whose
names the base netlist lacks.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Lanes
     - ``constraints/func.sdc``
   * - A
     - first version, magnitude formed by negating the error
     - 6
     - the version before ``1438e1275702``, not kept
   * - B
     - ``eco/rtl.patch`` (``770d866ea72a``)
     - 6
     - ``1438e1275702``
   * - C
     - ``eco/rtl.patch`` (``770d866ea72a``)
     - 4
     - ``1438e1275702``, repeated with ``991f112b1677``

The lane count is that of the project synthesis at the time of each run,
which changed from 6 to 4 between runs B and C. Files are named by the first
12 digits of their SHA-256. The two constraint files differ only in the
constraints of the ``rst_core_n`` port, and the repeat of run C gave the same
reports, byte for byte. The base reports of runs A and B are also the same,
byte for byte. ``tools/synth.tcl`` was ``c5d2c3abf1fc`` in every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
     - Run C
   * - base instances
     - 180,895
     - 180,895
     - 119,368
   * - patched instances
     - 181,675
     - 181,425
     - 119,601
   * - difference
     - 780 (0.43%)
     - 530 (0.29%)
     - 233 (0.20%)
   * - new by name, of them registers
     - 1,936 (1.07%), 48
     - 1,074 (0.59%), 48
     - 751 (0.63%), 32
   * - gone by name
     - 1,156
     - 544
     - 518
   * - loop 1, base
     - -1.205
     - -1.205
     - -0.783
   * - loop 1, patched
     - -1.848
     - -1.336
     - -1.148
   * - table write, base
     - -2.402
     - -2.402
     - -2.147
   * - table write, patched
     - -3.586
     - -2.787
     - -2.203

Runs B and C pass the trial's bar, which asks both the new-by-name count and
the difference to stay under 1% of the base instances. The new registers by
name are exactly the eight ``GATE`` flops a lane. The rest of the new names
are gates that synthesis built or numbered anew, so the new-by-name count is
larger than the difference. In run C the difference comes to 58 instances a
lane.

Run A failed the bar by name (1.07%). Synthesis of that netlist found the
clock out of reach and rebuilt much of the design, which added about 900
buffers. The compare in ``eco/rtl.patch`` was rewritten without the negation
for run B. An exhaustive comparison of the new form with the rule of the
specification, over every ``GATE`` and every 16-bit error, found no difference.

In run C the worst loop-1 path of the patched netlist starts at a ``GATE``
flop of ``cpr_lane_ctrl``, runs through the compare and the write-valid bit
into the ring-radius bypass, and ends at ``pending_ring_radius``. The base's
worst loop-1 path is the same bypass started from ``pending_valid``. The gate
therefore costs 0.36 ns of loop-1 slack in run C and 0.13 ns in run B. The
worst table-write path of run B does not pass through the gate (it starts at
``pending_entry``), so part of each change in slack is the spread between two
syntheses rather than the gate.

Lint
----

``verilator --lint-only -Wall`` was run on the base and on the patched RTL,
with the kit's SRAMs replaced by port-only models and the clock-gate cell model
of ``tb/models`` waived, for the top and for each changed module as top.

.. list-table::
   :header-rows: 1

   * - Top
     - Base
     - Patched
   * - ``mudskipper_cpr``
     - 1 warning
     - the same warning
   * - ``cpr_lane``
     - 1 warning
     - the same warning
   * - ``cpr_centroid``
     - 2 warnings
     - the same warnings
   * - ``cpr_lane_ctrl``, ``cpr_regs``
     - clean
     - clean

Every warning is ``SYNCASYNCNET`` on ``rst_n`` or ``rst_sync_n``. They come
from the ``disable iff`` terms of the assertions in ``cpr_centroid`` and
disappear when the assertions are removed, so the base does not lint clean
either. The patch adds no warning.

Directed simulation against the model
-------------------------------------

A directed testbench drove stage D of the patched ``cpr_centroid`` and of the
base ``cpr_centroid`` side by side in the simulator. The statistics SRAM was
seeded through the mailbox with a slot of two rings of four entries (ring radii
1,000 and 3,000) and a 32APSK slot. The expected results came from
``model/cpr_model.py`` with ``gate_field=True`` for the same stimulus: a
learning frame with one pilot, the directed pairs below, 400 random data
symbols with random bubbles, a second learning frame of 500 random symbols in
the 32APSK slot, and a coasting frame that writes it back. ``c_error`` and
``o_point`` were compared for each of the 1,202 valid symbols, and the 64
statistics words for both slots were read back and compared after the
write-back.

The design-review case is symbol ``n`` with an error of 1,280 (5 units of
``GATE``) followed by symbol ``n + 1`` on the entry's old angle. The stimulus
also holds this pair with three bubbles between the symbols, a ring case in
which the update of ``n`` would lower the threshold that ``n + 1`` sees, and
pairs with errors of 255, 256, -256, -257, 767, 768, -767, -768, 3,839,
3,840, -3,840 and -3,841.

.. list-table::
   :header-rows: 1

   * - Design-review pair
     - ``GATE = 0``
     - ``GATE = 3``
   * - ``c_error`` of ``n``
     - 1,280
     - 1,280
   * - ``c_error`` of ``n + 1``
     - -80 (updated entry)
     - 0 (old entry)
   * - point of ``n + 1`` in the ring case
     - 4 (ring 1 after the update)
     - 0 (ring 0, update cancelled)

Every ``GATE`` value from 0 to 15 passed, with no mismatch against the model
(the model gated 780 updates at ``GATE = 1`` and 20 at ``GATE = 15``). At
``GATE = 0`` the base and the patched unit were also compared in every cycle,
with no difference. The checks were seen to fail on bad inputs: the unit at
``GATE = 0`` against the model at ``GATE = 3`` gave 908 mismatches, the unit
at ``GATE = 3`` against the model at ``GATE = 0`` gave 907, and the cycle
comparison with the base forced on at ``GATE = 3`` gave 906. This testbench
is kept outside the repository.

Equivalence at GATE = 0
-----------------------

Yosys (``read_slang``, ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``) proved the patched ``cpr_centroid`` with ``update_gate``
tied to 0 equal to the base ``cpr_centroid``, with ``cpr_clock_gate`` and
``cpr_sram_256x64`` as black boxes in both. All 12,279 equivalence points
were proven. The same flow with ``update_gate`` tied to 3 left 44 points
unproven and failed.

Testbench
---------

Every test of ``tb/mudskipper_cpr_tb.sv`` (``f7caffcb64bc``, with
``tb/cpr_bench_pkg.sv`` ``b9e0c5360bda``) was run in the simulator with seed 1
on the base RTL with the base testbench and on the patched RTL with
``eco/bench.patch`` applied. Both give the same summary lines in every test,
apart from the loop-1 line of ``loops``, where lane 3 runs with ``GATE = 3``.

.. list-table::
   :header-rows: 1

   * - Test
     - Base
     - Patched
   * - ``workload``, ``gaps``, ``ahb``, ``constellations``, ``fabric_reset``,
       ``disable``, ``tags``, ``handshake_sweep``
     - pass
     - pass
   * - ``loops``
     - pass
     - pass, outputs equal to the testbench model with 786 updates gated
   * - ``core_reset``
     - 1 protocol mismatch
     - the same
   * - ``mailbox``
     - 2 protocol mismatches
     - the same

The three protocol mismatches are ERROR responses to ``MBOX_CMD`` that took
two cycles with ``ahb_hreadyout`` low. They fail the base as well and lie in
the register block's mailbox response, which the change does not touch. The
patched RTL with the unpatched testbench fails ``ahb`` once, because ``CTRL``
then reads back ``GATE``, which is why ``eco/bench.patch`` exists.

Open points
-----------

* Loop 1 loses 0.13 ns (run B) to 0.36 ns (run C) of slack, and loop 1 already
  misses the period in the base at this stage.
* The ``GATE`` flops start the worst loop-1 path in run C. They change only at
  a control capture, but no multicycle path is set, because none is proven.
* The interface description still lists ``CTRL[27:24]`` as reserved and
  reading zero. The change also adds the port ``update_gate`` to
  ``cpr_lane_ctrl`` and ``cpr_centroid``.
