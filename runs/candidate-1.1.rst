Run record: revision 1.1 candidates K1 to K10
=============================================

Revision 1.1 restructures loop 1 so that the registers of the pending-write
register that the late change qualifies (``pending_valid``, the 32
``pending_correct`` marks and ``pending_step_valid``) only choose finished
results or enable the table write (loop restructuring note, section "The
bypass"). These runs took each form of the RTL from synthesis through the
timing ECO with ``make final`` on 6 threads, then ran sign-off's slack and
electrical checks (``signoff run ... --only slack,electrical``) and
``make loop1-report`` on sign-off's extracted wires. The outline was derived
from each run's own synthesis until run K5, which fixes it (for K1 the
derived outline was set in the working tree and committed as ``2029d2b``).

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - RTL and flow
     - Logic cells
     - Setup / hold at sign-off (ns)
     - Provision, worst lane (ns)
     - Decision / update, worst lane (ns)
   * - K1 (``0d2c641``)
     - both compare forms chosen by the mark at the top bits, ring chosen
       last among group errors, moved error in two forms
     - 127,272
     - +0.121 / +0.077
     - 0.562
     - 0.121 / 0.344
   * - K2 (``f814398``)
     - as K1, with the qualified registers bounded in placement, tree,
       global route and the timing ECO
     - 127,272
     - +0.059 / +0.071
     - 0.664
     - 0.078 / 0.059
   * - K3 (``1016f92``)
     - the sector found for every pair of boundary forms, the marks choosing
       the finished sector; moved error sums kept whole
     - 141,493
     - -0.332 / +0.052
     - 1.543
     - -0.332 / 0.174
   * - K4 (``5f2c2ce``)
     - the mark choosing the finished signs and carries of the two forms,
       which are kept whole
     - 125,002
     - -0.034 / +0.056
     - 1.643
     - 0.267 / 0.106
   * - K5 (``15aed82``)
     - as K4, with the outline frozen and a last ECO repair round without the
       qualified registers' bound
     - 125,002
     - -0.034 / +0.055
     - 1.643 (layout byte for byte K4's through routing)
     - 0.267 / 0.106
   * - K6 (``ee07990``)
     - as K5, the ECO's last round with every move and the finish for near
       misses
     - 125,002
     - as K5 (the round made no move)
     - as K5
     - as K5
   * - K7 (K5 without the lane gates)
     - as K5, each lane's clock gate left where the tree puts it
     - 125,002
     - -0.426 at the flow's extraction after the ECO
     - 1.500 at the flow's extraction
     - 0.251 / -0.142 at the flow's extraction

K1
--

Every lane kept positive slack in the decision and the update, but the
provision failed in every lane (0.562 to 1.120 ns). The worst paths ran from
``pending_valid`` to the neighbour copies' enables and from
``pending_step_valid`` to the quarter copies of the error. Repair had left
them behind weak drivers and chains of buffers on side paths, since nothing
asked for more than positive slack on them::

   3    provision    34     0.562   >=1.500 missed g_lane[3]...pending_valid$_DFF_PP0_/Q -> g_lane[3]...neighbour_angle[70]$_DFFE_PP0P_/D
        5    0.075    1.140    0.999    4.677 ^ _182837_/Y (sg13g2_o21ai_1)

The layout therefore bounds the paths from the qualified registers 0.4 ns
inside the loop-1 bound in every repair before routing, and the timing ECO
holds them to 1.7 ns of slack (``constraints/margin.sdc``,
``flow/eco_repair.tcl``).

K2
--

The bounds moved the worst paths but not the figure (0.664 to 1.260 ns). In
three lanes the worst path ran from ``pending_step_valid`` through an XNOR and
a carry chain: synthesis had built the choice between the moved entry's two
errors into one carry network, so the select stood at the head of the sum, as
run L2 had lost its boundary select. The mark paths kept about 1.26 ns. The
ECO's second repair took 0.36 ns from the qualified registers after their
bound was removed. Both errors of the moved entry are now kept as nets of
their own, and the ECO keeps the bound through its second repair.

K3
--

Finding each entry's sector for every pair of its two boundaries' forms,
and letting the marks choose the finished sector, met the provision (1.543 to
1.704 ns) but cost 16,000 logic cells and lost the decision in every lane
(-0.172 to -0.332 ns at sign-off). The four copies of the choice logic loaded
the sign tables, and the larger core lengthened the wires to the quarter
copies; the worst path ran from ``quarter_error`` through the second compare
form and two weak gates after the sector select (0.57 and 0.53 ns). It was
not taken further.

K4
--

The mark chooses after the sign tables: each form takes its own signs of the
three window copies, and the mark chooses the finished signs and carries, so
only the sector logic follows it. With both forms' signs and carries kept
whole, the loop-1 report passed in every lane::

   0    provision    34     1.643   >=1.500 met    g_lane[0]...pending_valid$_DFF_PP0_/Q -> g_lane[0]...quarter_error[36]$_DFF_PP0_/D
   1    provision    34     1.685   >=1.500 met    g_lane[1]...pending_valid$_DFF_PP0_/Q -> g_lane[1]...quarter_error[8]$_DFF_PP0_/D
   2    provision    34     1.712   >=1.500 met    g_lane[2]...pending_correct[16]$_DFF_PP0_/Q -> g_lane[2]...quarter_error[21]$_DFF_PP0_/D
   3    provision    34     1.741   >=1.500 met    g_lane[3]...pending_correct[8]$_DFF_PP0_/Q -> g_lane[3]...quarter_error[32]$_DFF_PP0_/D
   loop1-report: PASS, every lane keeps at least 1.5 ns from the qualified registers and more than 0 ns in the decision and the update

Sign-off's setup check failed on two CORDIC paths outside loop 1 (-0.034 and
-0.005 ns, ``u_polar.g_stage[11].g_inner.y_held[17]``), which the ECO's last
repair had left while the qualified registers' bound still stood and missed.
The ECO now repairs once more after removing that bound.

K5
--

The frozen outline (core 2534.40 x 1814.40 um, the value that K4 derived)
rebuilt K4's layout through routing. The ECO's new round without the
qualified registers' bound left the CORDIC paths where they were, and K6 let
that round take every move, the finish for near misses included; it made no
move (``final | 0 | 0 | 0``), since the chain is built of cells whose next
size does not exist in the library (``and3_2``, ``a21o_2``). Sign-off's
slack check reads::

   setup/func/slow_1p08V_125C  -0.03411 ns (at least 0), g_lane[1].u_lane.u_polar.g_stage[10].g_inner.y_held[8]$_DFF_PP0_/Q
     to g_lane[1].u_lane.u_polar.g_stage[11].g_inner.y_held[17]$_DFF_PP0_/D; 2 of 31232 endpoints miss, by 0.04031 ns in all

K1 and K2, with the same CORDIC and without the lane gates of runs P18 to
P21 (``runs/floorplan-1.1.rst``), met setup. K7 therefore took K5 with the
lane gates left out: setup fell to -0.426 ns after the ECO at the flow's
extraction, at the CORDIC's output and the NCO, and the update half to
-0.142 ns. The lane gates stay, and the two CORDIC paths stand in
``signoff/pending`` for the closure of revision 1.1.

The floorplan and scan target check passes on K5 (61.29% of the core at
the floorplan, 67.17% placed). Within 50 um of each lane's pending-write
registers there is room for 3,192 to 3,954 cells of the mean size (the
placement's room report), and beside the pending-write registers' centre for
10 to 40 cells outside the 100-cell keep-out. Each delay SRAM gets 1.10 to
1.12 ns of clock advance at the slow corner (1.0 ns planned).

The synthesized netlist
-----------------------

``make loop1-synth`` on K4's synthesized netlist (no wires, synthesis's
Liberty) shows that the late selects were not folded into the carry logic,
as run L2's were: the paths from the qualified registers keep 2.323 to
2.473 ns in the four lanes, where release 1.0's netlist kept 1.715 to
1.840 ns from its qualified registers (run Q1, ``runs/loop1.rst``), and their
worst paths start at ``pending_correct`` and end at ``pending_error``
through the sector logic alone::

   0    provision    34     2.473   >=1.500 met    g_lane[0]...pending_correct[24]$_DFF_PP0_/Q -> g_lane[0]...pending_error[1]$_DFF_PP0_/D
   3    provision    34     2.323   >=1.500 met    g_lane[3]...pending_correct[16]$_DFF_PP0_/Q_N -> g_lane[3]...pending_error[15]$_DFF_PP0_/D
   loop1-report: PASS, every lane keeps at least 1.5 ns from the qualified registers and more than 0 ns in the decision and the update

In K2's netlist the select of the moved entry's two errors had been folded
into one sum; the ``keep`` on both errors since K3 prevents it.

Not run on these candidates: the whole sign-off (DRC, LVS, IR drop, gate-level
simulation, equivalence), which belongs to the netlist freeze of revision 1.1.

Room for the judgement and the restated provision (K8 to K10)
-------------------------------------------------------------

The third attempt at the late change builds its judgement by hand in four cell
levels beside the held error's upper byte (``runs/eco-trial.rst``, section
"Third attempt"). Placed on K5 (runs J1 to J4), it took 1.47 to 2.00 ns,
because K5 has no room there: its keep-outs stood at the mean place of all
177 pending-write registers, 200 to 350 um from ``pending_error[15:8]``, the
bound flops were legalized 150 um away and the error registers' outputs came
at up to 0.65 ns of slew. The RTL stays as in K5, and the base's layout
changes:

* The lane keep-out (100 cells) is centred on ``pending_error[15:8]``, and the
  change gives it back and places the judgement, the bound flops and the
  tree's roots there (``flow/keepouts.tcl``).
* The held error's registers take ``sg13g2_sdfrbp_2``, since the judgement's
  first level loads both of their outputs.
* The paths from the qualified registers are held 1.1 ns inside loop 1's
  bound, in place of 0.4 ns, towards a provision of 2.2 ns, and the timing ECO
  holds them to 2.4 ns (``ECO_PROVISION_SLACK``).
* Synthesis holds the CORDIC's register inputs to 5.4 ns (runs Z7 and Z8,
  ``runs/cordic.rst``), since it built them only as fast as loop 1's missed
  aim. K8 lacks this bound; K9 and K10 have it.

Per lane at global route (the layout's estimate, slow corner, ns), lanes 0 to
3:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - From the qualified registers
     - Decision
     - Update
   * - K5
     - as released to the trial of U13
     - 1.611 / 1.652 / 1.574 / 1.758
     - 0.349 / 0.393 / 0.348 / 0.627
     - -0.041 / -0.095 / -0.324 / -0.071
   * - K8
     - keep-out at the upper byte, error registers at drive 2, 1.1 ns
     - 1.735 / 1.855 / 1.822 / 1.734
     - 0.446 / 0.406 / 0.241 / 0.238
     - -0.133 / -0.213 / -0.224 / -0.168
   * - K9
     - K8 with the CORDIC bound
     - 1.661 / 1.688 / 1.584 / 1.762
     - 0.165 / 0.149 / 0.093 / 0.260
     - 0.223 / -0.011 / -0.223 / -0.265
   * - K10
     - K9 with the qualified registers held 0.4 ns inside, as in K5
     - 1.356 / 1.654 / 1.697 / 1.339
     - 0.312 / 0.269 / 0.499 / 0.439
     - 0.064 / 0.087 / -0.034 / -0.057

Holding the qualified registers' paths 1.1 ns inside gained 0.1 to 0.3 ns on
them (K9 against K10), and cost the decision half 0.1 to 0.2 ns. The update
half is repaired by the timing ECO in every run. After the timing ECO the
flow's report reads:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ns)
     - Decision / update / qualified (ns)
   * - K9
     - -0.155
     - -0.143 / +0.115 / 1.537
   * - K10
     - -0.219
     - -0.104 / -0.219 / 1.258

K9 keeps the most for the late change and misses the least, so it is the base
of the trial (U14) and its settings are those of the RTL freeze. K8 was not
taken past global route, and K10 not to sign-off.

K9 at sign-off (``signoff run ... --only slack,electrical``): setup -0.081 ns
at the slow corner in ``func``, 24 endpoints of the decision half at
``quarter_error`` (worst ``g_lane[0]...u_phase.d_angle[1]`` to
``quarter_error[38]``); +1.162 ns typical and +1.447 ns fast; hold +0.060 ns
(fast); ``shift`` met at every corner; electrical passes. No CORDIC endpoint
misses. ``make loop1-report`` at the restated provision::

   0    provision    34     1.573   >=2.460 missed ...pending_correct[16]$_DFF_PP0_/Q -> ...quarter_error[10]$_DFF_PP0_/D
   0    decision    286    -0.081    >0.000 missed ...u_phase.d_angle[1]$_DFF_PP0_/Q -> ...quarter_error[38]$_DFF_PP0_/D
   1    provision    34     1.638   >=2.460 missed
   2    provision    34     1.615   >=2.460 missed
   2    decision    286    -0.046    >0.000 missed
   3    provision    34     1.665   >=2.460 missed
   loop1-report: FAIL, loop 1 misses: provision under 2.46 ns in lanes 0 (1.573 ns), 1 (1.638 ns), 2 (1.615 ns), 3 (1.665 ns); decision not above 0 ns in lanes 0 (-0.081 ns), 2 (-0.046 ns)

The update half keeps 0.155 to 0.193 ns, and lanes 1 and 3 keep 0.110 and
0.082 ns in the decision. The base therefore keeps 0.80 to 0.89 ns less than
the restated provision, and the layout's bound gained at most 0.3 ns of it.

K9's synthesis gives 127,878 cells, 124,963 logic cells and 15,349 flops at
``LANES = 4``, and a starting utilization of 60.96% in K4's outline
(``flow/outline.tcl``), so the outline stays. The floorplan and scan target
check passes at 61.23% at the floorplan and 66.11% placed, once it matches
each lane's keep-out to the upper error byte; with the old match (the mean of
all pending-write registers) it failed K9 on six keep-out faults. Sign-off's
placement and goal checks give a die of 4,692,900 um2 at an aspect of 1.3906,
within the locked goals.

On K9, ``make scan-shift`` passes on all 16 chains, ``make reset-check`` on the
RTL and the synthesized netlist (1,704 checks each), and ``make equiv-final``
proves the final netlist equivalent to the RTL. The whole sign-off (DRC, LVS,
IR drop, gate-level simulation, crossings) was not run; it belongs to the
netlist freeze of revision 1.1.
