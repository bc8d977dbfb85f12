Mudskipper-CPR interface
========================

This is what you see at the ports and registers of ``mudskipper_cpr``. The lane
behaviour behind them is in the specification (``doc/specification.rst``).

Ports
-----

Lane ``n`` owns bits ``[n*W +: W]`` of each lane bus, where ``W`` is the width
per lane given below. ``L`` stands for ``LANES``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - lane clock, 160 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``clk_fabric``
     - in
     - 1
     -
     - south
     - AHB clock, 80 MHz
   * - ``sym_valid``
     - in
     - L
     - core
     - west
     - a symbol is present
   * - ``sym_i``, ``sym_q``
     - in
     - 12 L
     - core
     - west
     - I and Q, two's complement
   * - ``sym_frame_start``
     - in
     - L
     - core
     - west
     - first symbol of a PLFRAME (with ``sym_valid``)
   * - ``sym_pilot``
     - in
     - L
     - core
     - west
     - symbol is in a pilot block (with ``sym_valid``)
   * - ``sym_modcod``
     - in
     - 8 L
     - core
     - west
     - MODCOD tag of the latest frame
   * - ``sym_modcod_valid``
     - in
     - L
     - core
     - west
     - loads ``sym_modcod``, in any cycle
   * - ``freq_estimate``
     - out
     - 16 L
     - core
     - west
     - residual frequency, ``acc[23:8]``, angle LSB per symbol
   * - ``dem_valid``
     - out
     - L
     - core
     - east
     - an output symbol is present
   * - ``dem_radius``
     - out
     - 12 L
     - core
     - east
     - radius ``r[15:4]``
   * - ``dem_angle``
     - out
     - 12 L
     - core
     - east
     - corrected angle, 4096 LSB per turn
   * - ``dem_point``
     - out
     - 5 L
     - core
     - east
     - label of the decided point
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - south
     - AHB reset, active low, released synchronously
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``,
       ``ahb_hwdata[31:0]``
     - in
     -
     - fabric
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - both
     - south
     - scan shift enable and test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - both
     - south
     - scan chains; chains 0 to 14 on ``clk_core``, 15 on ``clk_fabric``

``scan_out`` is driven low until the chains are stitched. There is no
interrupt; you poll status over AHB.

AHB-Lite slave
--------------

The slave accepts word accesses (``ahb_hsize`` = 2) to word-aligned addresses
with no wait states, except where the register map names wait states.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not used. IDLE and BUSY
transfers get an OKAY response with no wait state. Any other size, an address
that is not word-aligned or not in the map, and the cases marked ERROR below get
the two-cycle ERROR response: one cycle with ``ahb_hreadyout`` low and
``ahb_hresp`` high, then one with both high. A write that ends with ERROR
changes nothing. Unmapped bits read as zero and ignore writes, and a write to a
read-only register ends OKAY and changes nothing. A word write to
``MBOX_CMD`` takes one wait state (OKAY, ``ahb_hreadyout`` low) before its
OKAY or two-cycle ERROR response, because that response depends on the data
phase.

While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
The first address phase after ``ahb_hresetn`` rises is accepted.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4D43, [15:8] version 0x01, [7:0] ``LANES``
   * - 0x004
     - ``CORE``
     - RO
     - [0] ``IN_RESET``: the core domain is in reset (synchronized)
   * - 0x010
     - ``MBOX_CMD``
     - RW
     - [7:0] ``ADDR`` (word ``32 * slot + entry``), [10:8] ``LANE``,
       [16] ``WRITE``; writing 1 to [31] ``GO`` starts the command;
       [31] reads as ``BUSY``
   * - 0x014
     - ``MBOX_WDATA0``
     - RW
     - statistics word bits 31:0 for a write
   * - 0x018
     - ``MBOX_WDATA1``
     - RW
     - statistics word bits 63:32 for a write
   * - 0x01C
     - ``MBOX_RDATA0``
     - RO
     - statistics word bits 31:0 of the last read
   * - 0x020
     - ``MBOX_RDATA1``
     - RO
     - statistics word bits 63:32 of the last read
   * - 0x024
     - ``MBOX_STATUS``
     - RO
     - [0] ``BUSY``, [1] ``DONE``, [2] ``ERROR``; ``GO`` clears ``DONE`` and
       ``ERROR``
   * - 0x040 + 4 s
     - ``SLOT_MAP[s]``, s = 0 to 7
     - RW
     - [7:0] ``MODCOD``, [8] ``VALID``, [10:9] ``RINGS`` - 1,
       [13:11] ``END0`` - 1, [16:14] ``END1`` - 1, [19:17] ``END2`` - 1,
       [22:20] ``END3`` - 1
   * - 0x100 + 0x20 n
     - ``CTRL[n]``, n < ``LANES``
     - RW
     - [0] ``ENABLE``, [4:1] ``KP``, [8:5] ``KI``, [11:9] ``LEARN``,
       [27:24] reserved for ``GATE`` (reads 0)
   * - 0x104 + 0x20 n
     - ``STATUS[n]``
     - RO
     - [0] ``IN_FRAME``, [1] ``LEARNING``, [2] ``EVENT_OVERFLOW`` (sticky),
       [3] ``ANGLE_LEARN``, [6:4] ``SLOT`` (the slot of a learning frame, 0
       while ``LEARNING`` is 0), [31:16] frequency estimate
   * - 0x108 + 0x20 n
     - ``FRAMES[n]``
     - RO
     - [15:0] frames learned, [31:16] frames coasted (both wrap)

Every RW field resets to 0. After ``ahb_hresetn``, ``MBOX_STATUS``,
``MBOX_RDATA0`` and ``MBOX_RDATA1`` read 0, and so do the ``STATUS`` and
``FRAMES`` snapshots until the lane's next snapshot arrives.

Ring ``j`` of a slot covers entries ``4 * END(j-1)`` to ``4 * END(j) - 1``
with ``END(-1) = 0``; the slot has ``RINGS`` rings and ``4 * END(RINGS-1)``
points. ``END`` values must rise from ring to ring.

Control transfers
~~~~~~~~~~~~~~~~~

The register block hands the control registers to the lanes through a
four-phase request and acknowledge, and a lane captures the held values only on
a rising request. Each transfer carries only the parts that started it:

.. list-table::
   :header-rows: 1

   * - Started by
     - Carries
   * - write to ``CTRL[n]``
     - lane ``n``'s control word (``ENABLE``, ``KP``, ``KI`` and ``LEARN``,
       and ``GATE`` in the late change), and no slot map entry
   * - write to ``SLOT_MAP[s]``
     - entry ``s`` to every lane, and nothing else
   * - end of a core reset
     - each lane's control word and all eight slot map entries, as the
       registers hold them

A lane keeps every part that it does not receive. A write to ``CTRL[n]`` waits
(with ``ahb_hreadyout`` low) until lane ``n``'s transfer is idle, and a write
to a ``SLOT_MAP`` register waits until every lane's transfer is idle. The wait
is at most about 12 ``clk_fabric`` cycles. A lane uses new values from the
cycle after capture, so you change a slot's map entry only while no lane works
in that slot.

Status transfers
~~~~~~~~~~~~~~~~

Each lane sends a snapshot of its status and frame counters through a second
handshake, again and again while the core runs. ``STATUS[n]`` and
``FRAMES[n]`` read the latest snapshot, so a value can be up to about 20
``clk_fabric`` cycles old.

Mailbox
~~~~~~~

The mailbox reads or writes one word of one lane's statistics SRAM. You write
``MBOX_WDATA0`` and ``MBOX_WDATA1`` (for a write), then ``MBOX_CMD`` with
``GO`` set, then poll ``MBOX_STATUS`` until ``BUSY`` is clear.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - read, any lane
     - served in the first cycle that the frame-boundary write-back and load
       leave the SRAM free (at most 68 cycles later); ``DONE``
   * - write, disabled lane
     - the word is written; ``DONE``
   * - write, enabled lane
     - nothing is written; ``DONE`` and ``ERROR``
   * - ``MBOX_CMD`` write with ``LANE`` not below ``LANES``
     - ERROR response, with or without ``GO``
   * - write to ``MBOX_CMD``, ``MBOX_WDATA0`` or ``MBOX_WDATA1`` while ``BUSY``
     - ERROR response, nothing changes
   * - ``MBOX_CMD`` write while the core is in reset
     - ERROR response
   * - command issued after a ``CTRL`` write to its lane has ended
     - sees that write's ``ENABLE``
   * - command in flight when ``rst_core_n`` asserts
     - ends with ``DONE`` and ``ERROR``; a write completes or never starts
   * - command in flight when ``ahb_hresetn`` asserts
     - the mailbox returns to its reset state (not ``BUSY``); a write in the
       lane completes or never starts

``MBOX_RDATA0`` and ``MBOX_RDATA1`` keep the word of the last read that ended
without ``ERROR``.

Where a frame boundary and a mailbox read meet on one lane's SRAM, the
write-back and load go first. Two requests never meet on one mailbox, because
it takes one command at a time.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Lanes (``clk_core``)
     - Register block (``clk_fabric``)
   * - ``rst_core_n`` low
     - every lane is cleared and disabled, ``dem_valid`` low; the statistics
       SRAMs keep their contents; ``sym_`` inputs are ignored until the third
       ``clk_core`` cycle after release
     - keeps every register; ``MBOX_CMD`` writes and reads of ``STATUS`` and
       ``FRAMES`` get ERROR; ``CORE.IN_RESET`` reads 1; after release it
       resends each lane's control word and all eight slot map entries
   * - ``ahb_hresetn`` low
     - lanes keep running on the values they last received, until a transfer
       carries new ones; a capture in progress completes with the old values
       or is not made
     - every register returns to its reset value; no transfer is resent
   * - both
     - as for ``rst_core_n``
     - as for ``ahb_hresetn``

A lane enabled after a core reset waits for its next frame start, as after an
enable. ``ahb_hresetn`` must stay low for at least two ``clk_fabric`` edges and
``rst_core_n`` for at least three ``clk_fabric`` cycles. ``STATUS`` and
``FRAMES`` keep their last snapshot through a core reset, so the first reads
after it can return values from before it. After ``ahb_hresetn`` alone,
``CTRL`` and ``SLOT_MAP`` read 0 while the lanes keep what they hold, and a
later core reset resends the registers as they then stand, so write them all
again.

The ``clk_fabric`` period must exceed 1.5 ``clk_core`` periods (the rated
clocks keep one ``clk_core`` period in hand), because the register block
clears the data held for the lanes two ``clk_fabric`` edges after
``ahb_hresetn`` falls. The ``shift`` mode, with both clocks at 25 MHz, is
exempt, because both resets are held released there.
