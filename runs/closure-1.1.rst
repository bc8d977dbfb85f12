Run record: closure of revision 1.1, runs K11 to K14
====================================================

Revision 1.1 is frozen at tag ``rtl-freeze-1.1`` with run K9's settings, whose
base misses setup by 0.081 ns at sign-off on 24 endpoints of loop 1's
decision half (lanes 0 and 2), and whose late change misses by 0.577 ns
(``runs/candidate-1.1.rst``, ``runs/eco-trial.rst``). These runs start the
base's closure from the frozen RTL. Figures are per lane at global route (the
layout's estimate, slow corner, ns, lanes 0 to 3) unless the row says
otherwise; ``GLOBAL_PLACEMENT_ARGS="-random_seed N"`` sets the seed, and seed
1 is the default.

The timing ECO's bound
----------------------

The timing ECO first holds the qualified registers' paths to
``ECO_PROVISION_SLACK`` (2.4 ns in K9). Run K11 repeats K9 with 1.7 ns, to see
whether that bound took moves from the decision half. After the ECO the flow's
report reads setup -0.171 ns, decision -0.148 ns, update +0.104 ns and 1.533
ns from the qualified registers, against -0.155, -0.143, +0.115 and 1.537 ns
in K9. The bound does not limit the decision, and K9's value stays.

Release of the west band guards
-------------------------------

The west band guards (delay SRAM column of lanes 1 and 2) were released on
the 1.0 RTL with mixed results (runs P7, P8 and P11 to P15,
``runs/floorplan-1.1.rst``), and are judged again on the frozen netlist on two
seeds (``BAND_GUARD_WEST = 0``):

.. list-table::
   :header-rows: 1

   * - Run
     - Seed, guards
     - Qualified registers
     - Decision
     - Update
     - Setup, first overflow
   * - K9
     - 1, all
     - 1.661 / 1.688 / 1.584 / 1.762
     - 0.165 / 0.149 / 0.093 / 0.260
     - 0.223 / -0.011 / -0.223 / -0.265
     - -0.260, 6,963
   * - K12
     - 1, west released
     - 1.745 / 1.831 / 1.867 / 1.842
     - 0.288 / 0.449 / 0.510 / 0.223
     - -0.049 / -0.091 / -0.255 / -0.361
     - -0.436, 8,767
   * - K14
     - 2, all
     - 1.735 / 2.033 / 1.831 / 1.818
     - 0.470 / 0.457 / 0.418 / 0.322
     - 0.181 / 0.045 / 0.009 / -0.459
     - -0.459, 7,661
   * - K13
     - 2, west released
     - 1.282 / 1.381 / 1.244 / 1.392
     - -0.103 / -0.115 / -0.707 / -0.343
     - -0.112 / -0.134 / -0.596 / -0.149
     - -0.700, 11,409

On seed 1 the release gained 0.1 to 0.4 ns in the decision and up to 0.28 ns
at the qualified registers, but lost up to 0.24 ns in the update and raised
the first overflow by a quarter. On seed 2 it lost everywhere: the decision
fell by 0.4 to 1.1 ns and the first overflow rose by half. The guards stay
(``BAND_GUARD_WEST = 1``). Both global routes ended with at most one track
over. Seed 2 with the guards (K14) keeps more in the decision and at the
qualified registers than seed 1 (K9), and is taken on to the routed layout.

The phase accumulator
---------------------

K14 after the timing ECO misses only at the phase accumulator: the flow's
report gives -0.151 ns at ``u_phase.phi[23]`` of all four lanes, decision
+0.123 ns and update +0.070 ns. Sign-off's slack check gives -0.073 ns on 3
endpoints, ``g_lane[3]...u_phase.phi[2]`` to ``phi[23]``, with hold +0.073 ns
and electrical passing. ``phi <= phi + acc + prop`` is a 24-bit sum of three
words, which synthesis built, like the CORDIC, only as fast as loop 1's
estimated miss. Synthesis's bound on the CORDIC registers now covers the
phase loop's ``phi``, ``acc`` and ``d_angle`` registers as well (run K15 on
seed 1, K16 on seed 2). Without wires the worst ``phi`` path goes from +0.412
to +1.241 ns, loop 1 from +0.750 to +0.705 ns and the CORDIC from +0.967 to
+0.794 ns; the synthesis gives 125,535 logic cells (128,410 cells) and a
starting utilization of 61.11% in the frozen outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after the ECO (flow's report)
     - Decision / update / qualified
   * - K15 (seed 1)
     - -0.314
     - -0.201 / -0.314 / 1.413
   * - K16 (seed 2)
     - +0.112
     - +0.139 / +0.242 / 1.749

K16 at sign-off (``--only slack,electrical``): setup +0.117 ns at the slow
corner in ``func``, +0.952 ns typical, +1.314 ns fast; hold +0.042 ns (fast),
+0.102 ns typical; ``shift`` met at every corner; electrical passes. The
check fails only on the pending row of the setup miss, which no longer fails,
and the row is removed. ``make loop1-report`` on K16::

   0    provision    34     1.768   >=2.460 missed
   0    decision    286     0.181    >0.000 met
   0    update      177     0.281    >0.000 met
   1    provision    34     1.823   >=2.460 missed
   1    decision    286     0.217    >0.000 met
   1    update      177     0.375    >0.000 met
   2    provision    34     1.774   >=2.460 missed
   2    decision    286     0.287    >0.000 met
   2    update      177     0.383    >0.000 met
   3    provision    34     1.790   >=2.460 missed
   3    decision    286     0.385    >0.000 met
   3    update      177     0.422    >0.000 met

K16's settings are committed (``1628ddb``: the bound in
``constraints/margin.sdc``, ``GLOBAL_PLACEMENT_ARGS = -random_seed 2`` in
``flow/config.mk``). K15 shows that the seed still moves loop 1 by 0.3 to
0.4 ns, so the settings hold for this netlist and not beyond it.

Late change on K16 (trial U15)
------------------------------

``make eco-change`` on K16's routed database, as U14 on K9. The change's
report before repair gives -0.652 ns and after repair -0.432 ns of setup, hold
+0.041 ns, and 1.462 ns from the qualified registers. Per lane after the
repair (ns):

.. list-table::
   :header-rows: 1

   * - Lane
     - Judgement
     - Tree
   * - 0
     - 1.196
     - 0.971
   * - 1
     - 1.163
     - 1.048
   * - 2
     - 1.070
     - 1.214
   * - 3
     - 1.255
     - 1.096

Sign-off's slack check on the changed layout (own folder): setup -0.403 ns at
the slow corner in ``func`` (321 of 31,360 endpoints, worst
``g_lane[2]...pending_error[2]`` through the judgement and a cut gate to
``quarter_error[22]``), +0.950 ns typical, +1.313 ns fast; hold +0.042 ns.
The change added 921 instances and moved 41 (0.56% of K16's 171,847 without
fill), and resized 61. ``make eco-frozen`` passes (64 new registers, chains of
982 or 983 and 675 flops; 36 new flops hung again on a nearer leaf), ``make
eco-equiv`` proves the changed netlist equivalent to the changed RTL (106 s),
and ``make eco-scan-shift`` and ``make eco-reset-check`` pass. This is
the late change's best figure, against -0.577 ns in U14, since K16 keeps 0.2
ns more at the qualified registers.

On K16's base, the floorplan and scan target check passes (61.37% at the
floorplan, 67.16% placed), ``make scan-shift`` passes on all chains, ``make
reset-check`` on the RTL and the synthesized netlist (1,704 checks each), and
``make equiv-final`` proves the final netlist equivalent to the RTL. The whole
sign-off of K16 has not been run.

Whole sign-off of K16
---------------------

``signoff run signoff/mudskipper_cpr.toml`` on K16's build, with the files of
commit ``78a3892`` (K16's settings committed), in 54 minutes on a machine
shared with a CI run: 28 checks pass, among them bench (16 of 16), coverage,
mutants, equivalence, rtl, structure, gate-level simulation (24 of 24),
placement, macros, grid, routing, antenna, DRC (the kit's main rules; extra
rules and density left out as at release 1.0), LVS (11 of 11), IR drop,
power, electrical, parasitics, slack (36 of 36: setup +0.117 ns, hold +0.042
ns), corners, clocks, constraints, exceptions and goals. Two fail::

   FAIL  crossings    5 of 6 items passed, 577 s
           fail unlisted/func: 704 crossings with no [[crossing]] entry: ahb_hresetn (asynchronous) to g_lane[3].u_lane.u_control.status_request (clk_core).
   FAIL  record       12 of 18 items passed, 0 s
           fail cell_area_um2: 2.537e+06, recorded as 2.4046e+06 (within 4.81e+04)

``record`` compares the run with release 1.0's row of ``runs/signoff.csv``,
which revision 1.1's netlist freeze replaces. ``crossings`` finds
``ahb_hresetn`` reaching 704 ``clk_core`` registers of the lanes' control
(``command_pending``, ``kp`` and the other ``CTRL`` copies, ``status_request``)
in the functional mode. The only path in the RTL is the test bypass of the
fabric reset's synchronizer in ``cpr_reset_sync`` (``rst_out_n = test_mode ?
rst_in_n : second_stage``), which ``scan_mode = 0`` closes in that mode, and
release 1.0's netlist passed the same check. In K16's final netlist the
timer, with the functional constraints (``scan_mode`` held at 0), still finds
a path from the port to ``kp[0]`` through gates that synthesis built for the
lane's capture condition, not through the synchronizer's bypass alone::

   6.253 ^ ahb_hresetn (in)
   ...   (seven buffers)
   7.406 v _201069_/Y (sg13g2_nand2b_1)
   7.547 v _201311_/X (sg13g2_and2_1)
   ...   (five buffers and inverters)
   8.577 ^ g_lane[0].u_lane.u_control.kp[0]$_DFFE_PP0P_/D (sg13g2_sdfrbp_1)

The same path is in the synthesized netlists of K9 and K16, so synthesis
makes it, not the layout. Synthesis merged the capture condition of ``CTRL``
(``ctrl_request_sync & ~ctrl_request_seen & fabric_reset_core_n``) with the
synchronizer's bypass (``scan_mode ? ahb_hresetn : second_stage``) into
reconvergent gates: ``scan_mode`` enters at a ``nand2`` with
``second_stage``, while ``ahb_hresetn`` enters later at the ``nand2b`` above.
The function is unchanged (the final equivalence proves it), but
``scan_mode = 0`` no longer blocks the port at any one gate, so the path stays
in the functional mode as a structural crossing. The next step is to keep the
bypass as a cell of its own in synthesis (the synchronizer's output held from
optimization), which changes the netlist and needs the base's closure again;
it was not taken in this run of work, so the whole sign-off of revision 1.1 is not
passed and its netlist is not frozen. An earlier attempt at this run filled
the disk and was stopped; its partial results are not counted.

Crossings and port buffers (runs K17 to K19)
--------------------------------------------

Synthesis now keeps each ``cpr_reset_sync`` whole (commit ``dec5a08``), so
that its test bypass stays a cell of its own, a ``sg13g2_mux2_2`` whose select
is ``scan_mode``, in all four synchronizers. The frozen RTL is unchanged. The
new netlist has 124,648 logic cells (128,545 cells, 3,891 buffers, 6 ties),
against K16's 125,535, since synthesis builds the rest anew. With the
functional constraints and the slow library, the timer of the synthesized
netlist finds paths from ``ahb_hresetn`` to one ``clk_core`` register, the
synchronizer's first stage, where K16's synthesized netlist gave 705
endpoints (the same probe on both netlists, ``find_timing_paths -from
ahb_hresetn -to [all_registers -clock clk_core]``, up to 5,000 endpoints).

Run K17 took the new netlist through the committed layout settings (seed 2)
and run K18 through seed 1, side by side, each with 6 threads, in 6 and 7
minutes. At the flow's final report K17 kept +0.204 ns of setup and K18
+0.099 ns; hold +0.066 and +0.056 ns (fast). First global-route overflow
8,552 and 11,017 tracks, 1 and 4 at the end. Sign-off's slack, electrical
and crossing checks on K17 (own ``--out``)::

   PASS  crossings    6 of 6 items passed, 122 s
   FAIL  electrical   18 of 19 items passed, 399 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hrdata[12], ahb_hrdata[13]
   PASS  slack        36 of 36 items passed, 401 s
   figures: period_ns=6.25 setup_slack_ns=0.071874 hold_slack_ns=0.062369

The crossing is closed. The port buffers of ``ahb_hrdata[12]`` and ``[13]``
were in K17's placed layout (``output8572``) but not after the clock tree:
the setup repair behind the tree rebuilt each buffer, with the inverter
before it, into a ``sg13g2_nand2_2`` (``remap140337``) that drove the port.
K16 had kept them by chance. The layout's three repairs (after placement,
after the tree, and the timing ECO on the routed database) now hold every
port's buffer ``dont_touch`` for the length of the repair and fail the stage
if a port that met only buffers before meets logic after
(``flow/port_buffers.tcl``, commit ``82cdde6``); the mark is taken off after
each repair, since the late change's script rewires a scan output's buffer.
An input under case analysis, ``scan_mode``, has no port buffer from the
start and is not held. ``make port-buffers-bad`` replaces the buffer of
``ahb_hrdata[12]`` in a placed layout by a ``nand2`` after the buffers are
held, and the guard fails as it must::

   port-buffers: FAIL, 1 ports lost their buffer in the repair: {ahb_hrdata[12] (bad_port_gate sg13g2_nand2_2)}

Loop 1 on K17 (``make loop1-report`` with K17's sign-off extraction): the
qualified registers keep 1.775 / 1.764 / 1.724 / 1.788 ns (lanes 0 to 3),
the decision 0.296 / 0.348 / 0.421 / 0.268 ns, the update 0.328 / 0.277 /
0.272 / 0.295 ns.

Run K19 is K17 with the guard (commit ``82cdde6``, seed 2): all 448 buffered
ports keep their buffers through the three repairs; the flow's final report
reads setup +0.158 ns and hold +0.066 ns; first global-route overflow 8,396
tracks, 2 at the end. A second build from the same inputs (after an edit of
the layout's make include) gave the routed DEF byte for byte. Sign-off's
slack, electrical and crossing checks (own ``--out``)::

   PASS  crossings    6 of 6 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 436 s
   PASS  slack        36 of 36 items passed, 437 s
   figures: period_ns=6.25 setup_slack_ns=0.072366 hold_slack_ns=0.072566

Loop 1 on K19: qualified registers 1.673 / 1.762 / 1.827 / 1.753 ns (against
2.46 ns; listed), decision 0.072 / 0.290 / 0.191 / 0.204 ns, update 0.327 /
0.321 / 0.324 / 0.221 ns. K19 is the base layout that goes to the whole
sign-off.

Whole sign-off of K19 (run S19)
-------------------------------

``signoff run signoff/mudskipper_cpr.toml --record`` on K19's build, with the
files of commit ``e8131f9``, in 42 minutes beside other runs, ends with
``SIGNOFF PASS``: 29 checks pass and five have nothing to judge (frozen,
rebuilt, levels and faults, and record, which the run wrote)::

   PASS  crossings    6 of 6 items passed, 394 s
   PASS  electrical   19 of 19 items passed, 601 s
   PASS  slack        36 of 36 items passed, 612 s
   PASS  gatesim      24 of 24 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1956 s
   PASS  lvs          11 of 11 items passed, 2234 s
   PASS  drc          3 of 3 items passed, 2486 s
   figures: ... synth_cells=1.2854e+05 die_area_um2=4.6929e+06 core_area_um2=4.5984e+06
     cell_area_um2=2.5149e+06 wire_length_um=8.52e+06 power_mw=123.04 period_ns=6.25
     setup_slack_ns=0.072366 hold_slack_ns=0.072566 ...
   SIGNOFF PASS mudskipper_cpr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop 0.110% on VDD and 0.089% on VSS (``VSS`` fed at the 396 points of the
feed-point file of release 1.0's outline, which misses the 34th ``VSS`` strap;
release run H2, fed at all 408, gives the same figures); LVS compared 312,360 instances,
186,556 nets and 462 ports; DRC ran the kit's 590 main rules clean (extra
rules and density left out, as at release 1.0); bench 16 of 16, lines 100%,
branches 99.459%, mutants 27 of 30 and 19 of 20 in control logic. The
figures went to ``runs/signoff.csv`` (commit ``77f869e``). The project's own
checks pass on K19 as well: floorplan and scan targets (61.48% at the
floorplan, 67.07% placed), clock report, reset check (1,704 checks on the RTL
and on the synthesized netlist), scan shift (16 chains) and final equivalence
(79 s); the loop-1 report fails on the provision only, as listed.

Late change on the frozen base (trials U19 and U20)
---------------------------------------------------

``make eco-change`` on K19 (trial U19, commit ``e8131f9``) placed each
lane's judgement 2 to 10 um from its upper error byte and passed
``make eco-frozen``, ``eco-equiv`` (80 s), ``eco-scan-shift`` and
``eco-reset-check``. Sign-off's checks of the changed layout (own ``--out``)
found two faults besides the known setup miss::

   FAIL  frozen       7 of 8 items passed, 327 s
           fail clock_tree: 1 changes: clkbuf_leaf_124__000455_ (was sg13g2_buf_4 ... at 819.36 264.6 MX,
             is sg13g2_buf_4 ... at 819.84 264.6 MX)
   FAIL  electrical   13 of 19 items passed, 386 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst g_lane[3].u_lane.u_centroid.pending_error[10]$_DFF_PN0_/Q 10 (at most 8)
   OPEN  slack        35 of 36 items passed, 388 s
           fail setup/func/slow_1p08V_125C: -0.51905 ns ...

A leaf buffer of the clock tree moved by one site during the change's timing
repair, since the script locked the base's cells only around its own
legalizations. ``pending_error[10]`` of lane 3 drove 10 pins once the
judgement took three of them, and the design repair, which holds the base's
nets and the judgement's, could not split it. The script now locks every
driver of a clock net for the whole change and unlocks it before writing, and
hangs the base's loads of such a register on a buffer of its own, held
``dont_touch`` through the later repairs, so that the judgement keeps the
register's pin (commit ``bbf947c``).

Trial U20 (commit ``bbf947c``): 3,426 clock tree cells locked, one fanout
buffer added (lane 3, bit 10), 933 instances added, 30 moved and 76 resized
(0.56% of K19's 170,542 instances without fill). Judgement and tree, routed,
after the change's repair (slow corner)::

   lane 0: judgement 1.091 ns, tree 1.246 ns, together 2.337 ns
   lane 1: judgement 1.137 ns, tree 1.100 ns, together 2.237 ns
   lane 2: judgement 1.112 ns, tree 1.026 ns, together 2.139 ns
   lane 3: judgement 0.992 ns, tree 1.131 ns, together 2.123 ns

Sign-off's checks of U20 (own ``--out``)::

   PASS  crossings    6 of 6 items passed, 186 s
   PASS  frozen       8 of 8 items passed, 313 s
   PASS  electrical   19 of 19 items passed, 393 s
   OPEN  slack        35 of 36 items passed, 394 s
           fail setup/func/slow_1p08V_125C: -0.47043 ns (at least 0), g_lane[1].u_lane.u_centroid.pending_error[14]$_DFF_PN0_/Q_N
             to g_lane[1].u_lane.u_centroid.quarter_error[19]$_DFF_PN0_/D; 289 of 31360 endpoints miss, by 86.89 ns in all
   figures: period_ns=6.25 setup_slack_ns=-0.47043 hold_slack_ns=0.07148

The crossing check of the changed layout passes, so the functional mode has
no new path from either reset or across the clocks. ``make
eco-loop1-report`` on U20 (with the qualified registers of revision 1.1,
commit ``2857ae1``): the cut registers keep 1.386 to 1.596 ns, and the
decision and update miss by 0.432 to 0.470 ns through the judgement. The
late change on the frozen base misses by 0.470 ns, against the best figure
of 0.403 ns (U15 on K16), since K19 keeps about 0.05 to 0.1 ns less from the
qualified registers than K16.

.. list-table::
   :header-rows: 1

   * - Trial
     - Base
     - Setup at sign-off (ns)
     - Hold (ns)
     - Added and moved
     - Frozen, electrical, crossings
   * - U15
     - K16
     - -0.403
     - +0.042
     - 921 and 41
     - frozen passed; others not run
   * - U19
     - K19
     - -0.519
     - +0.072
     - 932 and 14
     - frozen and electrical failed, crossings passed
   * - U20
     - K19
     - -0.470
     - +0.071
     - 933 and 30
     - all passed
