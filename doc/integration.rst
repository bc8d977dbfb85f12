Integration notes
=================

Mudskipper-CPR is delivered as one hardened block, ``mudskipper_cpr``, with
``LANES = 4``. This page tells you what the chip must provide around it. The
ports and registers are in the interface description and the behaviour in the
specification.

Placement in the chip
---------------------

The block's west edge faces the frame-sync neighbour across the LDPC decoder,
its east edge the soft demapper, and its south edge the AHB-Lite fabric. Each
lane's ``sym_`` and ``freq_`` pins lie on the west edge within that lane's
strip, and its ``dem_`` pins on the east edge within the same strip, so you
can route every lane straight across. ``clk_core`` and ``rst_core_n`` enter on
the west edge at the boundary of lanes 1 and 2.

Timing budgets
--------------

Every budget is referenced to the mean arrival of the leaf clock at the block's
port registers. The chip must balance ``clk_core`` between this block and its
two neighbours, so that their leaf clocks arrive together.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``sym_*``
     - ``clk_core``
     - input delay up to 4.0625 ns (65%), at least 0.6 ns
   * - ``freq_estimate``
     - ``clk_core``
     - output delay up to 4.0625 ns (65%)
   * - ``dem_*``
     - ``clk_core``
     - output delay up to 2.8 ns
   * - ``ahb_*``
     - ``clk_fabric``
     - input and output delay up to 6.25 ns
   * - ``scan_*``
     - both
     - 50% of the clock in each mode

Inputs are modelled as driven by ``sg13g2_buf_4`` (clocks by ``sg13g2_buf_8``)
and outputs as loaded with 20 fF. ``clk_core`` and ``clk_fabric`` are
asynchronous to each other, and ``clk_core`` must not be slower than
``clk_fabric``, because the crossing of the control registers relies on the
lanes seeing a fabric reset before the registers clear.

Resets
------

``rst_core_n`` may be asserted at any time and must stay low for at least three
``clk_fabric`` cycles. ``ahb_hresetn`` must be released synchronously to
``clk_fabric``, as AMBA requires, and stay low for at least two ``clk_fabric``
edges. Each reset alone has the effects stated in the interface description;
the statistics memories keep their contents through both.

Power
-----

The block's supplies are its TopMetal1 straps. The chip's TopMetal2 straps
cross them, and the crossings are the feed points at which the block's static
IR drop is analysed and held within 3% on each rail. The drop of the chip's
TopMetal2 grid and bumps up to those points comes on top of the block's own,
so the chip's budget must leave room for it.

Test
----

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``:
chains 0 to 14 hold ``clk_core`` flops and chain 15 the ``clk_fabric`` flops.
Shift runs at 25 MHz with ``scan_en`` and ``scan_mode`` high. ``scan_mode``
bypasses the core reset synchronizers and opens every clock gate. Tie both low
in functional use.

Software
--------

After reset every lane is disabled. To start a lane:

1. Write the slot map (``SLOT_MAP``) for the MODCODs that the carrier uses.
2. Seed each slot's ideal constellation through the mailbox while the lane is
   disabled: one word per table entry, in angular order within each decision
   ring, with the ring radius in the first entry of each ring.
3. Write ``CTRL`` with ``ENABLE``, the loop gains and the learning rate.

The lane then waits for the next frame start. Choose ``KI`` large enough for
the loop to stay stable across the gaps between pilot blocks when a frame
coasts: the reference model's carriers lock with ``KP = 5``, ``KI = 14`` and
``LEARN = 2``, and went unstable across 720-symbol gaps with ``KI`` of 11 or
less.
