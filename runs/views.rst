Hand-off views run record: R10
==============================

Run V1 built the hand-off views (*Integration notes*, section "Views") of
the routed layout of run R10 with ``make views`` at commit ``8394f33``, from an
empty ``build/views/base/``::

   make views VIEWS_REVISION=base \
       VIEWS_DEF=.../r10/eco-results/6_final.def \
       VIEWS_NETLIST=.../r10/eco-results/6_final.v \
       VIEWS_GDS=.../r10/eco-results/6_final.gds

The DEF, netlist and GDS are the final results of R10's ``eco`` flow variant,
the layout that passed the whole sign-off run (*Sign-off run record: routed
layouts R9 and R10*). The machine was shared with other runs, at a load
average of 19 to 30 on its 15 cores.

Parasitics
----------

The sign-off parasitics kept with R10's results do not belong to its final
DEF: 15,943 of the instances named in them have another master in the DEF and
29,090 are missing from it, and OpenROAD gave 5,005 warnings of missing nets
and pins when it read them onto R10's netlist. The views therefore extract the wires
again, as sign-off does. With one corner loaded this extraction gives
sign-off's recorded figures of R10 exactly:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, this extraction (ns)
     - Setup WNS, sign-off (ns)
     - Hold WNS, this extraction (ns)
     - Hold WNS, sign-off (ns)
   * - slow
     - 0.158560
     - 0.1586
     - 0.198497
     - 0.1985
   * - typical
     - 1.160640
     - 1.1606
     - 0.102984
     - 0.1030
   * - fast
     - 1.448057
     - 1.4481
     - 0.054833
     - 0.0548

Build times
-----------

Each step ran with 4 threads, two steps at a time, in the order that make
chose. The whole target took 915 s (15.2 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Views
     - Tool
     - Wall time (s)
     - Peak memory (GB)
   * - ``gds``
     - ``mudskipper_cpr.gds``
     - copy
     - 0.5
     - 0.0
   * - ``abstract``
     - ``mudskipper_cpr.lef``, and the DEF's netlist that
       ``mudskipper_cpr.v`` is held to
     - the layout tool
     - 3.9
     - 0.5
   * - ``parasitics``
     - nominal extraction
     - OpenROAD
     - 163.5
     - 0.6
   * - ``spef-*``
     - ``mudskipper_cpr_CORNER.spef``, one scaling each
     - sed
     - 2.5 to 3.1
     - 0.0
   * - ``sdc-func``, ``sdc-shift``
     - ``func.sdc``, ``shift.sdc``, and the original's timing
     - OpenROAD
     - 380.0 and 382.3
     - 3.6
   * - ``check-func``, ``check-shift``
     - the stand-alone copy's timing, compared
     - OpenROAD
     - 305.4 and 291.4
     - 3.4
   * - ``model-*``
     - ``mudskipper_cpr_CORNER.lib``, one corner each
     - the layout tool
     - 22.3 to 24.5
     - 1.0

Stand-alone constraints
-----------------------

The helper chose the same reference registers for both modes, with the three
corners loaded::

   views-sdc: core_edge is clk_core from g_lane[0].u_lane.u_phase.phi[2]$_DFFE_PP0P_/CLK
   views-sdc: fabric_edge is clk_fabric from u_regs.g_lane[2].frames[2]$_DFFE_PN0P_/CLK

Both stand-alone copies gave the original's report line for line::

   views: func.sdc gives the timing of constraints/func.sdc, 1913 report lines equal
   views: shift.sdc gives the timing of constraints/shift.sdc, 1757 report lines equal

The worst slacks of ``func`` in that comparison::

   corner slow_1p08V_125C setup 0.158560 total 0.000000 hold 0.198497 total 0.000000
   corner typ_1p20V_25C setup 1.161355 total 0.000000 hold 0.102984 total 0.000000
   corner fast_1p32V_m40C setup 1.447436 total 0.000000 hold 0.055395 total 0.000000

``make views-sdc-bad`` ran the same check on ``func.sdc`` with its 22
reference registers removed by ``tests/cases/views/no_reference_pin.sed``, and
the check failed as it should (300 s)::

   +corner slow_1p08V_125C setup -1.031796 total -44.973920 hold -1.581867 total -119.155700
   +corner typ_1p20V_25C setup 0.100589 total 0.000000 hold -1.034492 total -53.570751
   +corner fast_1p32V_m40C setup 0.752547 total 0.000000 hold -0.737420 total -18.008269
   views-sdc-bad: PASS, the check caught the bad input, 1528 lines differ

With three corners loaded the reference register is the one nearest the mean
at all of them, while sign-off loads one corner a session and picks the
nearest at that corner. Sessions with one corner loaded, by the same script
on the views of an earlier build from the same scripts, compared the original
constraints with the stand-alone ``func.sdc``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference registers with this corner alone
     - Largest change of a port's slack
     - Worst slacks
   * - slow
     - ``g_lane[0].u_lane.u_phase.d_radius[4]``,
       ``u_regs.g_lane[3].frequency[0]``
     - 0.13 ps
     - equal
   * - typical
     - ``g_lane[0].u_lane.u_polar.side[6][0]``,
       ``u_regs.g_lane[2].flags[5]``
     - 0.90 ps
     - setup 1.161355 against 1.160640 ns
   * - fast
     - ``g_lane[0].u_lane.u_centroid.request_data[11]``,
       ``u_regs.control[35]``
     - 0.79 ps
     - setup 1.447436 against 1.448057 ns, hold 0.055395 against 0.054833 ns

Clock arrival
-------------

The integration notes give the clock arrival at the reference registers and
the SRAM clock pins. They were read with ``report_arrival`` in the layout
tool, one corner a session, from the views' DEF, SPEF and stand-alone
``func.sdc`` (early and late arrival, ns):

.. list-table::
   :header-rows: 1

   * - Sink
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` reference register
     - 1.80:1.99
     - 1.16:1.28
     - 0.79:0.88
   * - ``clk_core`` at the 8 SRAMs, least and most
     - 0.74:0.82, 1.16:1.28
     - 0.49:0.54, 0.77:0.85
     - 0.34:0.38, 0.54:0.59
   * - ``clk_fabric`` reference register
     - 0.56:0.62
     - 0.38:0.42
     - 0.28:0.31

Scan chains
-----------

The chain lengths in the integration notes were traced on the views' netlist
by ``python3 scripts/scan_chains.py``: chains 0 to 13 hold 979 flops, chain 14
holds 980 (all on ``clk_core``) and chain 15 holds 659 on ``clk_fabric``,
15,345 flops in all, every chain from its ``scan_in`` to its ``scan_out``.

Late change
-----------

Run V2 is ``make views-eco`` on run C3's final database (the late change on
the frozen base, ``runs/signoff-c.rst``), in the clone of run F1 at commit
``6dd3b92``. All 13 views and both stand-alone SDC checks passed, in 14
minutes with a whole sign-off running beside it:

::

   parasitics 141.53 s      sdc-func 324.93 s      check-func 296.53 s
   abstract     4.04 s      sdc-shift 320.76 s     check-shift 293.66 s
   model-slow 18.68 s       model-typ 19.65 s      model-fast 24.95 s

These views describe a layout that misses setup by 2.8 ns at the slow corner;
they are for integration trials, not for tape-out.

Run V3 is ``make views-eco`` on run C5's final database, in a copy of commit
``bfaf0b4`` whose build folder is F1's. All 13 views and both stand-alone SDC
checks passed, in 16 minutes with a CI run beside it:

::

   parasitics 177.00 s      sdc-func 415.27 s      check-func 327.88 s
   abstract     2.28 s      sdc-shift 403.39 s     check-shift 328.60 s
   model-slow 26.26 s       model-typ 31.59 s      model-fast 28.36 s

The netlist view has 157,110 instances and equals the netlist of C5's DEF.
These views describe a layout that misses setup by 1.8 ns at the slow corner,
and are likewise for integration trials only.

Revision 1.1
------------

Run V4 is ``make views`` on run K19's final database (revision 1.1's
netlist-frozen base, which the clean run H2 rebuilds byte for byte), with the
files of commit ``2857ae1``. All 14 views and checks passed in 11 minutes,
beside other runs: the 13 views of release 1.0 and the new check of the
abstract's antenna values (``antenna.check``)::

   parasitics 138.32 s      sdc-func 272.63 s      check-func 252.50 s
   abstract     2.60 s      sdc-shift 265.33 s     check-shift 247.70 s
   model-slow 12.65 s       model-typ 13.69 s      model-fast 13.17 s
   antenna      1.38 s

The netlist view has 170,539 instances and equals the netlist of K19's DEF.
The abstract carries antenna values on every signal pin, and the check finds
the gate and diffusion areas of 460 signal pins equal to the cells on their
nets (9 AHB inputs that no cell reads carry only their wire). ``make
views-antenna-bad`` runs the check on the abstract with its antenna lines
removed, which fails with 905 faults, as it must.

Run V5 is ``make views-eco`` on trial U20's final database (the late change
on K19). Its first try failed the antenna check on two pins::

   views-antenna: FAIL, 2 faults in the abstract's antenna values, such as:
     ahb_hresetn: gate area 0.6396 in the abstract, 0.4264 in the layout
     scan_mode: gate area 2.8704 in the abstract, 1.5418 in the layout

A pin whose wire climbs layers is given one gate area for each layer, the
gates seen from that layer, and the check had added them up. It now reads the
largest (commit ``9f31be2``), and V5 passed all 14 views and checks in 9
minutes; V4's abstract, whose pins have one entry each, passed again with
the corrected check. The late change's views keep the cell name
``mudskipper_cpr``. They describe a layout that misses setup by 0.470 ns at
the slow corner and are for integration trials only.

Not checked
-----------

* The LEF abstract and the timing models were not tried in a chip: no top
  level read them, and the models were not compared with flat timing of the
  block (release 1.0 and revision 1.1).
* The layout tool's model writer warned that it leaves out path exceptions
  with ``-to`` or ``-through``, which bound the two resets (integration notes,
  section "Known limitations").
* The GDS is a byte copy of R10's; its layers and top cell were not read.
* The IR drop was not analysed again; the integration notes quote R10's
  sign-off figure.
