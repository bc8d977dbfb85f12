Run record: revision 1.1 candidates K1 to K5
============================================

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
