Synthesis
=========

The block is synthesized flat at the slow corner (1.08 V, 125 C) under the
functional constraints. Every register is mapped to ``sg13g2_dfrbp_1``, which
the layout swaps for ``sg13g2_sdfrbp_1`` after the floorplan, and the 1,087
registers that have no reset get ``RESET_B`` tied high. Register names are
kept, and the 160 clock gates of the RTL stay. The figures below come from the
RTL of commit ``efa7618`` and from the run named with each of them. The tools
behind the make targets are listed in ``tools/README.rst``.

Lane count
----------

The first synthesis used the planned six lanes and gave 176,450 logic cells
(cells other than buffers and ties, as sign-off counts them), 70% over the
planned 104,000. Three and four lanes were then synthesized with the same
script. Four lanes come nearest, 12.0% over against 16.2% under for three, so
``LANES`` is 4 by default.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Logic cells
     - Registers
     - Cell area (mm2)
     - SRAM area (mm2)
     - Run
   * - 6
     - 180,883
     - 176,450
     - 21,137
     - 2.677
     - 0.984
     - ``make synth LANES=6``
   * - 4
     - 119,360
     - 116,505
     - 14,209
     - 1.773
     - 0.656
     - ``make synth``
   * - 3
     - 89,327
     - 87,173
     - 10,745
     - 1.338
     - 0.492
     - the synthesis script with ``LANES=3``, into a scratch folder

Cell area is that of the synthesized cells alone, before scan flops, the clock
tree and repair. Sign-off's own count of the six-lane netlist
(``signoff run signoff/mudskipper_cpr.toml --only size``) gave the same 176,450
logic cells. Runs on the RTL while it was still being written had given between
173,552 and 190,662 logic cells at six lanes, so the count should be taken
again if the RTL grows.

Timing without wires
--------------------

``make sta-synth`` times the four-lane netlist at the slow corner with ideal
clocks, no wire load and none of the buffers that the layout adds. In both
modes ``check_setup`` finds no unconstrained endpoint and no unclocked
register, and every object that the constraints name exists. The worst setup
paths of the functional mode are these.

.. list-table::
   :header-rows: 1

   * - Path
     - Start
     - End
     - Arrival (ns)
     - Slack (ns)
   * - SRAM read
     - ``g_lane[0].u_lane.u_align.u_sram.u_macro``
     - ``g_lane[0].u_lane.u_align.s3_word[0]``
     - 5.519
     - 0.341
   * - Loop 1
     - ``g_lane[1].u_lane.u_centroid.closing_select[18]``
     - ``g_lane[1].u_lane.u_centroid.pending_error[13]``
     - 4.583
     - 1.269
   * - West input
     - ``sym_modcod_valid[1]``
     - ``g_lane[1].u_lane.u_align.s0_modcod_valid``
     - 4.183
     - 1.681
   * - West output
     - ``g_lane[0].u_lane.freq_estimate[0]``
     - ``freq_estimate[0]``
     - 0.379
     - 1.621
   * - East output
     - ``g_lane[0].u_lane.dem_angle[0]``
     - ``dem_angle[0]``
     - 0.393
     - 2.869
   * - AHB input
     - ``ahb_hresetn``
     - ``u_regs.mbox_write_data[39]``
     - 11.033
     - 0.881
   * - AHB output
     - ``u_regs.phase_word[9]``
     - ``ahb_hrdata[7]``
     - 2.714
     - 3.161

The SRAM read takes 5.519 ns from the clock, so its capture flops must sit at
the macro pins. The loop-1 stage has 1.269 ns before any wire, which the
placement will cut into. The AHB input path owes most of its arrival to
``ahb_hresetn``, which drives 353 pins without a buffer here.

Two checks fail in this run, and both belong to the layout. The reset with
synchronized assertion leaves its synchronizer through one multiplexer cell
that drives 7,248 reset pins, so recovery misses by 240.7 ns until the reset
tree is built. Hold misses by 0.800 ns at the SRAM inputs, whose hold time is
1.029 ns, with ideal clocks. The shift mode shows the same hold miss and no setup miss.

Synthesis's own estimate of the layout (wires, clock tree and port buffers)
misses the 6.25 ns clock by 0.09 ns, on the ``freq_estimate`` output path. That
estimate counts the clock-tree latency against the 65% output budget, which
the layout measures from the mean clock arrival instead. At six lanes the
same estimate missed by 1.20 ns.

Crossings
---------

Every path between the clocks is bounded by a maximum delay that ignores
clock latency, with its hold check cut. The worst path of each kind is below,
from the same run.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Worst path
     - Bound (ns)
     - Arrival (ns)
     - Slack (ns)
   * - ``clk_fabric`` to ``clk_core``
     - ``u_regs.mbox_write_data[42]`` to
       ``g_lane[2].u_lane.u_control.mb_write_data[42]``
     - 6.25
     - 0.678
     - 5.373
   * - ``clk_core`` to ``clk_fabric``
     - ``g_lane[1].u_lane.u_control.mbox_error`` to
       ``u_regs.mbox_read_word[5]``
     - 12.5
     - 2.405
     - 9.878
   * - ``rst_core_n`` into ``clk_core``
     - ``rst_core_n`` to ``u_core_reset_sync.first_stage`` (recovery)
     - 6.25
     - 0.032
     - 5.997
   * - ``rst_core_n`` into ``clk_fabric``
     - ``rst_core_n`` to ``u_core_reset_fabric_sync.first_stage``
     - 6.25
     - 0.032
     - 6.008
   * - ``ahb_hresetn`` into ``clk_core``
     - ``ahb_hresetn`` to ``u_fabric_reset_core_sync.first_stage``
     - 12.5, with the 6.25 ns input budget
     - 8.665
     - 2.947

The early sign-off runs on the synthesized netlist
(``signoff run signoff/mudskipper_cpr.toml --early build/synth/mudskipper_cpr.v``)
and on the placed layout built from it
(``signoff run signoff/mudskipper_cpr.toml --early build/layout/place.def --out build/signoff-early``)
both pass lock, sdc, constrained and exceptions in both modes. All 17
exceptions carry a reason and match paths, and none is a blanket.

Equivalence
-----------

``make equiv-synth`` proves the four-lane netlist equivalent to the RTL in
128 s of wall time and 1.8 GB of memory. The proof holds ``scan_en`` at 0,
takes ``scan_out`` off both designs, compares the eight SRAMs at their pins and
does not require the registers to pair one to one with the RTL's. It does not
look for glitches on clocks and resets, and it does not judge the crossings.

Open points
-----------

* Synthesis warns that the test-mode multiplexer of ``cpr_reset_sync`` is
  built of gates in front of asynchronous clears, so it may pulse when its
  select and an arm change together. Its select is ``scan_mode``, which is
  constant in both modes.
* Setup, hold and recovery are judged here without wires, buffers or clock
  tree. The figures that count come from the placed and routed layout.
