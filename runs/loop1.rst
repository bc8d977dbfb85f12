Loop-1 timing run record
========================

Loop 1 is the decision stage of a lane, stage C in the lane pipeline of the
*Mudskipper-CPR specification*. Its paths start at the stage-D registers of
``cpr_phase_loop`` and at the table and pending-write register ``P`` of
``cpr_centroid``, and end at ``P`` and the other stage-C registers (the
``pending_*`` and ``stage_*`` flops, 153 a lane). Loop 1 must keep at least 1
ns of setup slack at the slow corner (1.08 V, 125 C, 5% derates, 0.1875 ns
setup uncertainty, 6.25 ns) after placement with repair, because the late
change spends up to 0.36 ns of it (run C of *Late change trial: centroid-update
gate*). Run P1 of the *Layout run record* left it 0.17 to 0.19 ns.

The new decision unit and the margin together give 1.08 to 1.15 ns in every
lane (run L1). The margin on the old unit gives 0.77 to 0.86 ns (run L0), and
the new unit without the margin 0.27 to 0.30 ns (run L2), so neither is enough
alone.

Decision unit
-------------

``cpr_centroid`` keeps the value of every port in every cycle, and
``cpr_phase_loop`` is unchanged. The changes move work out of the decision
cycle or start it earlier.

.. list-table::
   :header-rows: 1

   * - Change
     - Work taken out of the decision cycle
   * - Each group of four entries keeps a copy of its first entry's neighbour,
       written in the same cycle as the entry it copies. The neighbour is the
       entry before it, or the ring's last entry one turn down where the group
       starts a ring.
     - the 8:1 select of the ring's last entry, and the half-turn term of the
       first entry's compare
   * - ``P`` holds a bit for each entry that marks the winner and the entry
       above it, whose lower boundary the update moves. It is formed from the
       winner beside the phase-error select.
     - the 8:1 select that found the pending winner among the ring ends
   * - Each quarter of the table rounds the pending step from its own copies of
       the error and of the shift select, and the shift select is registered
       with the valid bit already applied.
     - the fan-out of one rounded step to all 32 entries, and of the valid bit
   * - The spare low bits of the compare rows hold the ones that complete the
       negations. The carry is taken into bit 17, where the three window copies
       differ, and their signs come from a table of the top three bits.
     - the constant in the carry, and a second sum before the signs
   * - Each ring threshold is compared three times, with the held ring radii
       and with the pending radius in the lower or the upper ring, and each ring
       update is formed from its register and once from the pending radius.
     - the ring-radius bypass ahead of the compares and the updates
   * - The phase error against the pending entry's new angle is formed from the
       pending symbol's angle and error, since the entry's old angle equals
       their difference modulo one turn, and it enters the select as one term.
     - the read-back of the pending entry, and a multiplexer on every entry's
       error
   * - The ring decision masks each entry's error ahead of the sectors, so that
       the sector alone picks an entry.
     - the ring decision from the end of the select

The change adds 284 registers a lane, which are 152 for the neighbour copies (8
of 19 bits), 32 for the correction marks, 16 for the pending symbol's angle and
84 for the quarter copies. Synthesis keeps the quarter copies apart under its
register policy. New assertions check the neighbour copies against the table
for every decision and the quarter copies against ``P``.

Margin
------

``constraints/margin.sdc`` holds the stage-C registers of every lane to 4.85 ns
with ``set_max_delay``, 1.4 ns inside the period. Synthesis reads it with a
bound of 5.6 ns, set in ``tools/synth.tcl``. Its layout estimate already counts
wires, and under the placement's bound the estimate finds the clock out of
reach and lets every other path slip as far. Trial syntheses with that bound
were larger and placed no better. The placement reads the file before
``repair_timing`` and takes the bound back with ``unset_path_exceptions`` on
the same pins afterwards, so that the reports and the written constraints time
the functional mode alone. Sign-off never reads it.

Runs
----

Runs L0 to L2 start from the repository at commit ``177097f``, L0 with the
decision unit of that commit and L1 and L2 with the changes of this record.
Each synthesizes with LANES = 4 and places with the floorplan and placement
flow of run P1 on 4 threads, in a separate work folder::

   make synth
   make sta-synth
   make -o build/synth/mudskipper_cpr.v place NUM_CORES=4

For runs L0 and L1 the copy of ``flow/place_repair.tcl`` had these two lines
around its ``repair_timing``::

   source [file join [file dirname [info script]] .. constraints margin.sdc]
   repair_timing -setup -repair_tns 100 -match_cell_footprint -verbose
   unset_path_exceptions -to $loop1_ends

Slacks without wires come from ``make sta-synth`` and, per lane, from the same
timing of the netlist with the worst path to each lane's stage-C registers.
Placed slacks come from the placement report (``place_timing.rpt``), with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Decision unit
     - Synthesis bound
     - Placement bound
     - Netlist SHA-256
   * - P1
     - commit ``efa7618``
     - none
     - none
     - ``4cdcb5fb289a5860``
   * - L0
     - commit ``efa7618``
     - none
     - 4.85 ns
     - ``4cdcb5fb289a5860``
   * - L1
     - new
     - 5.6 ns
     - 4.85 ns
     - ``01d45a0688813906``
   * - L2
     - new
     - 5.6 ns
     - none
     - ``01d45a0688813906``

Loop-1 slack
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - without wires, old unit (P1 netlist)
     - 1.322
     - 1.269
     - 1.293
     - 1.353
   * - without wires, new unit (L1 netlist)
     - 1.472
     - 1.456
     - 1.506
     - 1.538
   * - placed, run P1
     - 0.191
     - 0.175
     - 0.192
     - 0.191
   * - placed, run L0
     - 0.775
     - 0.863
     - 0.821
     - 0.769
   * - placed, run L1
     - 1.096
     - 1.081
     - 1.150
     - 1.085
   * - placed, run L2
     - 0.296
     - 0.270
     - 0.280
     - 0.281

Without wires the gain is small, because synthesis spends the time it does not
need on area. Placement repair without the margin stops at zero slack in both
designs, so run L2 shows the new unit only through the paths that repair did
not need to touch. The worst slack of the whole design after placement is 0.090
ns in runs L1 and L2, on the read of lane 3's delay SRAM (lane 0's in P1), and
the worst slack before repair is -0.945 ns, against -0.429 ns in P1.

Worst paths
~~~~~~~~~~~

In run P1 every lane's worst loop-1 path starts at a ``d_angle`` flop of
``cpr_phase_loop`` and ends at ``pending_error[15]``, and arrives 5.48 to 5.51
ns after the clock. In run L1 the worst paths arrive 4.54 to 4.61 ns after it.

.. list-table::
   :header-rows: 1

   * - Lane
     - Start
     - End
     - Arrival (ns)
     - Slack (ns)
   * - 0
     - ``u_centroid.quarter_error[29]``
     - ``u_centroid.pending_error[10]``
     - 4.600
     - 1.096
   * - 1
     - ``u_phase.d_angle[13]``
     - ``u_centroid.pending_error[12]``
     - 4.602
     - 1.081
   * - 2
     - ``u_centroid.quarter_select[21]``
     - ``u_centroid.pending_error[10]``
     - 4.536
     - 1.150
   * - 3
     - ``u_centroid.quarter_error[46]``
     - ``u_centroid.pending_error[9]``
     - 4.609
     - 1.085

The paths from the symbol's angle, from the quarter copies of the pending step
and from the table reach the pending error within about 0.1 ns of each other,
because repair works all of them down to the same slack.

Spread
~~~~~~

Netlists of the same function differ by about 0.1 ns in placed loop-1 slack,
and so do placement bounds a little apart. The table gives the lowest lane of
each run. Rows marked earlier text come from a version of the unit that also
registered the three unread error bits of each quarter copy.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Placement bound 4.85 ns
     - 5.0 ns
     - 5.15 ns
   * - L1 netlist (synthesis bound 5.6 ns)
     - 1.081
     - 1.029
     - 0.994
   * - new unit without synthesis bound (``704b84fc41d278bf``)
     - 0.944
     - 0.851
     - 0.924
   * - earlier text without synthesis bound
     - not run
     - 1.070
     - not run
   * - earlier text with synthesis bound 5.6 ns
     - not run
     - 1.047
     - not run

One more run, with a synthesis bound of 5.85 ns, placed a gate of lane 0's
select at the end of a long wire that repair left, and lane 0 missed by 1.147
ns. The 1 ns is therefore held with a small reserve, which each new netlist can
take away.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Old unit (P1 netlist)
     - New unit (L1 netlist)
   * - cells
     - 119,360
     - 120,890
   * - logic cells
     - 116,505
     - 117,902
   * - registers
     - 14,209
     - 15,345
   * - buffers
     - 2,853
     - 2,986
   * - cell area (um2)
     - 1,772,567
     - 1,835,525

The new unit costs 1,397 logic cells (1.2%), 1,136 registers and 3.6% of cell
area. The margin costs more in placement. Repair in run L1 inserted 19,369
buffers and removed 9,283, and grew the cell area by 5.3%, where run L2
inserted 3,415 and removed 5,544. Cells and SRAMs fill 67.3% of the core after
placement in run L1, against 63.6% in L2 and 63.3% in P1, within the 61 to 70%
that the floorplan check allows. ``make check-floorplan`` passes on run L1.

Verification
------------

``verilator --lint-only -Wall`` with the kit's SRAM models and the clock-gate
model of ``tb/models`` gives the same warnings before and after the change for
the tops ``mudskipper_cpr``, ``cpr_lane``, ``cpr_centroid`` and
``cpr_phase_loop``. They are ``SYNCASYNCNET`` on ``rst_n`` and ``rst_sync_n``,
from the assertions.

The top-level testbench was built with ``verilator --binary --timing
-DFUNCTIONAL`` with the RTL, ``tb/models/sg13g2_slgcp_1.v`` and the kit's SRAM
models, and run with ``+test=workload``, ``+test=gaps``,
``+test=constellations`` and ``+test=loops``, in three versions.

.. list-table::
   :header-rows: 1

   * - Testbench (SHA-256 of ``mudskipper_cpr_tb.sv``)
     - Lanes
     - Old unit
     - New unit
   * - ``57c12b846931``
     - 6
     - all four pass
     - all four pass
   * - ``4dea88c357ed``
     - 4
     - three pass, ``loops`` fails one directed check
     - the same
   * - ``22da602639b5`` (commit ``9a5c86a``)
     - 4
     - three pass, ``loops`` fails with 132 mismatches
     - the same

Both failures lie outside the decision unit, and the summaries of ``loops`` are
the same for both units, line by line. The directed check finds only 156 of 256
planned boundary probes placed exactly on their boundary, which the testbench's
own planning decides. The 132 mismatches are ERROR responses and two wait
states on writes to ``MBOX_CMD``. Every test compares the lane outputs with the
reference model without a mismatch.

A lockstep testbench, kept outside the repository, ran the old and the new
``cpr_centroid`` side by side from random tables in rising angle, random ring
layouts, symbols with bubbles, pilots, frame starts, lane disables, learning
shifts and mailbox reads, and compared every output in every cycle, with the
assertions of both units on. Four seeds of 400,000 cycles each gave 631,079
decisions, 157,208 of them on the entry that the pending write moves, and no
difference. It was seen to fail on two faulty edits: dropping the turn from the
neighbour copy (the neighbour assertion fails at the first decision) and
dropping the entry above the winner from the correction marks (1,020
differences in 50,253 cycles).

Sign-off's ``design`` check passes with the new unit. Its ``bench`` check runs
15 tests of the committed testbench and fails the same five with both units
(``loops``, ``fabric_reset``, ``mailbox``, ``ahb`` and ``handshake_sweep``, all
on ERROR responses to register and mailbox writes), so its ``mutants`` check
could not start.

``make equiv-synth`` proves the L1 netlist equivalent to the RTL in 96 s and
1.9 GB, on the terms that *Synthesis*, section "Equivalence", states.

Open points
-----------

* The layout flow does not read the margin yet. Runs L0 and L1 used a copy of
  ``flow/place_repair.tcl`` with the lines shown above. Without them the
  project placement gives run L2, 0.27 to 0.30 ns.
* The synthesis rule does not list ``constraints/margin.sdc`` among its inputs,
  so a change to the margin alone does not synthesize again.
* Run L1 keeps 1.08 ns in its worst lane, which is inside the spread between
  netlists of the same function. The figure should be taken again after each
  synthesis.
* The worst slack before repair falls from -0.429 ns in P1 to -0.945 ns,
  further from the placement's target of -0.31 ns, and repair adds about 10,000
  buffers net.
* Recovery on the synchronized core reset misses by 261.4 ns without wires
  (240.7 ns in S4), because the new registers add 1,136 loads to the net that
  the layout's reset tree drives.
* The late change's patch no longer applies to ``cpr_centroid``, where three of
  its five hunks fail. Besides the table write and the ring-radius bypass, its
  write-valid bit must also gate the correction marks and the step of the
  pending entry's phase error, or the gate cancels the write but not the
  bypass. The gate can also be formed in the decision cycle, from each entry's
  error, and registered in ``P``, which keeps its compare out of the next
  decision.
* *Loop restructuring*, section "Loop 1: decision and update in one cycle",
  still describes the closing neighbour as coming through a multiplexer, and
  the late change as one AND on the write-valid bit.
* Copies of the stage-D registers for groups of entries, and terms computed in
  stage D from the symbol alone, would need new ports between
  ``cpr_phase_loop`` and ``cpr_centroid``, which the module contracts fix. The
  symbol's angle therefore still reaches all 32 entries through one buffer
  tree.

Loop-1 report for revision 1.1
------------------------------

In revision 1.1 the late change will cut a set of qualified pending-write
registers with a judgement formed in the applying cycle from the held error,
which delays their outputs by about 1.1 to 1.2 ns. The loop-1 report therefore
holds each lane at the slow corner to the bounds below. ``make loop1-report``
times the routed layout with the wires that sign-off extracted and sign-off's
Liberty, and ``make loop1-synth`` times the synthesized netlist with ideal
clocks and no wires, with the Liberty that synthesis reads.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Bound (make variable, default)
   * - provision
     - every path from the clock pin of a qualified register
     - at least ``LOOP1_PROVISION``, 1.5 ns
   * - decision
     - every path to the D pin of a ``pending_*``, ``quarter_*`` or
       ``stage_*`` register of ``cpr_centroid``
     - above ``LOOP1_SLACK``, 0 ns
   * - update
     - every path from the clock pin of a ``pending_*`` register, the table
       write included
     - above ``LOOP1_SLACK``, 0 ns

``LOOP1_QUALIFIED`` holds the qualified registers as glob patterns. A pattern
is matched against the register's name without the suffix that synthesis
appends after ``$``, so ``*u_centroid.pending_valid`` finds
``pending_valid$_DFF_PP0_``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``LOOP1_QUALIFIED``
   * - 1.1 (default)
     - ``*u_centroid.pending_valid *u_centroid.pending_correct*
       *u_centroid.pending_step_valid``
   * - 1.0, and its late change in ``make eco-loop1-report``
     - ``*u_centroid.pending_valid *u_centroid.pending_correct*
       *u_centroid.pending_angle_select*``

The late change of revision 1.0 is already made in its layout, so
``eco-loop1-report`` holds its cut registers to ``LOOP1_SLACK`` instead of the
provision. The report fails, with a line that begins ``loop1-report: FAIL``,
when a lane misses a bound, when a pattern matches no register in some lane,
when a group has no registers or no constrained path in some lane, when an
input file or setting is missing, and when openroad ends without a verdict.

Runs Q1 to Q5
~~~~~~~~~~~~~

The 1.1 RTL does not exist yet, so the report was tried on the 1.0
synthesized netlist (``make synth`` at commit ``27aa94d``, SHA-256
``01d45a0688813906``, the L1 netlist), with the report of commit ``47d1dce``.
Each run takes about 17 s and 0.65 GB::

   make synth
   make loop1-synth LOOP1_QUALIFIED='*u_centroid.pending_valid *u_centroid.pending_correct* *u_centroid.pending_angle_select*'
   make loop1-synth
   make loop1-synth LOOP1_QUALIFIED='<1.0 list>' LOOP1_PROVISION=-10
   make loop1-synth LOOP1_QUALIFIED='<1.0 list>' LOOP1_PROVISION=1.8
   make -o build/eco/base/synth/mudskipper_cpr.v build/eco/synth/mudskipper_cpr.v
   make loop1-synth LOOP1_QUALIFIED='<1.0 list>' LOOP1_PROVISION=0 LOOP1_NETLIST=build/eco/synth/mudskipper_cpr.v

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and settings
     - Provision, lanes 0 to 3 (ns)
     - Result
   * - Q1
     - 1.0, 1.0 list
     - 1.755, 1.840, 1.804, 1.715
     - pass
   * - Q2
     - 1.0, default list
     - not timed
     - fail, ``pending_step_valid`` matches nothing
   * - Q3
     - 1.0, 1.0 list, provision -10 ns
     - as Q1
     - pass
   * - Q4
     - 1.0, 1.0 list, provision 1.8 ns
     - as Q1
     - fail in lanes 0 and 3
   * - Q5
     - 1.0 with the late change (``0ceac9a83dc00e00``), 1.0 list,
       provision 0 ns
     - 0.645, 0.718, 0.649, 0.593
     - fail, update in lanes 0 and 3

Q1 was expected to fail, because the correction marks and the angle-step
select stand at the head of the next decision. Without wires it passes: the
worst path from the qualified registers starts at ``pending_angle_select`` and
ends at ``pending_error[15]`` (``neighbour_angle[92]`` in lane 2), 0.18 to
0.38 ns behind the worst decision path of the same lane::

   lane group      pins     slack     bound result worst path
   0    provision    41     1.755   >=1.500 met    ...
   0    decision    285     1.472    >0.000 met    ...
   0    update      176     0.877    >0.000 met    ...
   ...
   3    provision    41     1.715   >=1.500 met    g_lane[3].u_lane.u_centroid.pending_angle_select[4]$_DFF_PP0_/Q -> g_lane[3].u_lane.u_centroid.pending_error[15]$_DFF_PP0_/D
   3    decision    285     1.538    >0.000 met    g_lane[3].u_lane.u_phase.d_angle[0]$_DFF_PP0_/Q -> g_lane[3].u_lane.u_centroid.pending_error[14]$_DFF_PP0_/D
   3    update      176     0.912    >0.000 met    g_lane[3].u_lane.u_centroid.pending_entry[12]$_DFF_PP0_/Q -> g_lane[3].u_lane.u_centroid.entry[0].radius_register[9]$_DFF_PP0_/D
   loop1-report: PASS, every lane keeps at least 1.5 ns from the qualified registers and more than 0 ns in the decision and the update

The decision figures equal those of the L1 netlist without wires above, so the
netlist view measures what the earlier runs did. With the flow platform's
Liberty, which sign-off reads, the same netlist gives 1.910 to 2.037 ns of
provision and 1.663 to 1.752 ns in the decision. On the routed base, where
the decision keeps 0.33 ns (run F1), 1.0's provision must be expected to
fail, but no layout was built for these runs.

The check was seen to fail on bad inputs. Q2 stops before timing, and Q4 fails
in exactly the two lanes below the raised bound::

   loop1-report: FAIL, the qualified pattern *u_centroid.pending_step_valid matches no register in lanes 0 1 2 3
   loop1-report: FAIL, loop 1 misses: provision under 1.8 ns in lanes 0 (1.755 ns), 3 (1.715 ns)

Q3 shows the pass path with the provision set out of reach of any path::

   loop1-report: PASS, every lane keeps at least -10 ns from the qualified registers and more than 0 ns in the decision and the update

Q5 shows that the 1.0 list finds 41 registers a lane (1 + 32 + 8) in the
changed netlist as well. There the late change already misses the update
without wires::

   loop1-report: FAIL, loop 1 misses: update not above 0 ns in lanes 0 (-0.173 ns), 3 (-0.002 ns)

A missing netlist, a missing DEF (``make loop1-report`` in a tree without a
layout), a provision given as ``1.5ns`` and a pattern list with an open brace
each failed with their own line. The routed mode was not run, since no layout
was built, and the branch for a group with no constrained path was not
reached by any input.

Run Q6: the restated provision on run K9
----------------------------------------

The provision is restated at 2.46 ns from the placed judgement and tree (run
J5, ``runs/eco-trial.rst``), and ``make loop1-report`` holds it by default.
On K9's routed layout with sign-off's extraction (``SIGNOFF_DIR`` of K9's
slack check) the report fails in every lane on the provision and in lanes 0
and 2 on the decision, and names each miss::

   loop1-report: FAIL, loop 1 misses: provision under 2.46 ns in lanes 0 (1.573 ns), 1 (1.638 ns), 2 (1.615 ns), 3 (1.665 ns); decision not above 0 ns in lanes 0 (-0.081 ns), 2 (-0.046 ns)

The miss stands in ``signoff/pending`` (row ``loop1-report``), so CI's loop-1
step passes on the listed row alone.
