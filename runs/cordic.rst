Run record: CORDIC stage timing, runs Z0 to Z9
==============================================

The rectangular-to-polar converter of each lane (``cpr_rect_to_polar``) runs
two CORDIC iterations a stage in stages 7 to 12. In each stage the sign of the
held y chooses add or subtract for ``x_mid``, ``y_mid`` and ``z_mid``, and the
sign of ``y_mid`` then chooses again for the second iteration. On the revision
1.1 candidate (run K5) sign-off misses setup at the slow corner by 0.034 and
0.005 ns on two paths of lane 1 into ``g_stage[11].g_inner.y_held[17]``, and
every other CORDIC endpoint keeps only 0.02 to 0.4 ns after the timing ECO.

These runs take the synthesis of the current RTL (Z0) and of several forms of
the stage through ``make synth`` and time the netlist without wires, with the
Liberty and functional constraints that ``make sta-synth`` reads. The figure
of each stage is the worst setup slack over the four lanes of the paths into
its ``x_held``, ``y_held`` and ``z_held`` registers (``out_radius`` and
``out_angle`` for stage 12). The layout was not run.

Cause
-----

In Z0 both choices are folded into their adders as an inverted operand, so the
second adder's carries start only when ``y_mid``'s sign has formed at the top
of the first. In Z0 the worst path into stage 11 of lane 1, the stage of the
K5 miss, starts at the sign of the held y (in K5's layout it started at
``y_held[8]`` of stage 10) and runs through both carry chains, built of
``a21o_2`` and ``and3_2`` cells for which the library has no larger size::

   0.000 ^ g_lane[1].u_lane.u_polar.g_stage[10].g_inner.y_held[17]$_DFF_PP0_/CLK (sg13g2_dfrbp_1)
   1.237 ^ _190910_/X (sg13g2_a21o_2)
   ...
   2.850 ^ _190921_/X (sg13g2_and3_2)
   3.100 ^ _190922_/X (sg13g2_and3_2)
   3.281 ^ _191608_/X (sg13g2_a21o_1)
   3.474 ^ _205857_/Y (sg13g2_xnor2_1)
   3.684 v _205890_/X (sg13g2_xor2_1)
   ...
   5.483 ^ g_lane[1].u_lane.u_polar.g_stage[11].g_inner.y_held[17]$_DFF_PP0_/D (sg13g2_dfrbp_1)
   0.366   slack (MET)

The form of the stage decides little of this slack. Synthesis estimates that
loop 1 and the reset fan-out from ``ahb_hresetn`` miss the clock by 1.44 ns
with wires, and since that is out of reach it builds every other path only fast
enough to miss by as much, trading the rest for area. The CORDIC's adders come
out as the smallest chains that meet this aim. Two diagnostic syntheses of the
unchanged RTL show it. Run Z7 took the loop-1 ends (the ``pending_*`` and
``stage_*`` registers) and the paths from ``ahb_hresetn`` out of synthesis
timing. Run Z8 kept every constraint and added a synthesis-only bound of 5.4 ns
on the 1,308 ``x_held``, ``y_held``, ``z_held``, ``out_radius`` and
``out_angle`` inputs. In both runs the worst path of every stage and register
group gained 0.26 to 1.09 ns (worst CORDIC path +0.990 and +0.898 ns), and Z8
even took 3,077 um2 less cell area. Neither constraint is part of this change.

Forms tried
-----------

Writing both second iterations and choosing the finished sums by the sign of
``y_mid`` (Z1) gave a netlist identical to Z0, because synthesis joins a sum
and a difference of the same words under one choice into one carry network.
Writing the differences through inverted words (``~(~a + b)``, Z2) was folded
back as well. Keeping the sums as words of their own (``(* keep *)``) holds
them apart, but for x, y and the radius synthesis then builds both sums as
slow chains to the same aim. No x or y path gained: all four pairs (Z3) and y
and z alone (Z4) cost 28,700 to 32,800 um2 and left the core outside its
window, and the y pair of stage 11 alone (Z6) left stage 11 at +0.287 ns. Only
the angle gained, since its sums are 16-bit additions of a constant, which
finish well before the sign of ``y_mid``.

Change
------

The RTL stays as it is. Synthesis holds the CORDIC's register inputs to 5.4
ns (``cordic_bound``, read by ``constraints/margin.sdc`` in synthesis only),
as in run Z8, since no form of the stage gained on x and y while synthesis
built the CORDIC only as fast as loop 1's estimated miss. The angle chosen
among finished sums (run Z5, commit ``a4721c1`` on its own branch) is not
taken: it gained only on the angle, and with the bound it would leave the
core at 61.228%, outside its window. The bound is judged on the routed layout
of revision 1.1 (run K9, ``candidate-1.1.rst``).

Results
-------

Worst slack over the four lanes, in ns, synthesized netlist without wires:

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Z0
     - Z5
     - Z8
   * - 7
     - ``x_held``
     - +0.634
     - +0.462
     - +0.898
   * - 7
     - ``y_held``
     - +0.474
     - +0.242
     - +0.966
   * - 7
     - ``z_held``
     - +0.635
     - +1.779
     - +1.086
   * - 8
     - ``x_held``
     - +0.717
     - +0.702
     - +1.291
   * - 8
     - ``y_held``
     - +0.503
     - +0.269
     - +1.023
   * - 8
     - ``z_held``
     - +0.536
     - +1.073
     - +1.177
   * - 9
     - ``x_held``
     - +0.438
     - +0.500
     - +1.139
   * - 9
     - ``y_held``
     - +0.346
     - +0.279
     - +1.027
   * - 9
     - ``z_held``
     - +0.171
     - +0.893
     - +1.260
   * - 10
     - ``x_held``
     - +0.452
     - +0.468
     - +1.131
   * - 10
     - ``y_held``
     - +0.498
     - +0.490
     - +1.104
   * - 10
     - ``z_held``
     - +0.435
     - +1.124
     - +1.138
   * - 11
     - ``x_held``
     - +0.796
     - +0.650
     - +1.208
   * - 11
     - ``y_held``
     - +0.366
     - +0.362
     - +1.117
   * - 11
     - ``z_held``
     - +0.790
     - +1.053
     - +1.230
   * - 12
     - ``out_angle``
     - +0.517
     - +1.066
     - +1.085
   * - 12
     - ``out_radius``
     - +0.525
     - +0.621
     - +1.121

Z5 raises the worst angle path of each stage by 0.26 to 1.14 ns (0.11 to 1.25
ns in single lanes) and the worst CORDIC path from +0.171 to +0.242 ns. The x
and y paths are built the same way as in Z0, yet they moved by -0.61 to +0.33
ns in single lanes, since the whole design is synthesized anew (stage 7 y of
lane 2 went from +0.474 to +0.242 ns, and stage 11 y of lane 1, the K5 miss,
from +0.366 to +0.633 ns). The worst y path of Z5 (+0.242 ns) is therefore
below Z0's (+0.346 ns), and the change cannot be shown to close the y path of
K5. ``make loop1-synth`` passes on both netlists: provision 2.323 to 2.473 ns
in Z0 and 2.449 to 2.507 ns in Z5, update half 0.108 and 0.195 ns in the worst
lane.

Size against the frozen core (2534.40 x 1814.40 um, 4,598,415 um2, SRAM area
656,122 um2), with each flop counted as ``sg13g2_sdfrbp_1`` as the outline
derivation counts it. The window for the starting utilization is 60.8 to
61.2%.

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Cells
     - Logic cells
     - Flops
     - Cell area, flops as scan (um2)
     - Utilization
     - Worst CORDIC / y slack (ns)
   * - Z0
     - current RTL (netlist of K4 and K5)
     - 127,979
     - 125,002
     - 15,349
     - 2,148,903
     - 61.000%
     - +0.171 / +0.346
   * - Z1
     - both sums chosen, plain operators
     - 127,979
     - 125,002
     - 15,349
     - 2,148,903
     - 61.000%
     - as Z0 (same netlist)
   * - Z2
     - differences through inverted words
     - 128,079
     - 125,067
     - 15,349
     - 2,152,650
     - 61.081%
     - +0.247 / +0.247
   * - Z3
     - x, y, z and radius sums kept
     - 131,886
     - 128,704
     - 15,349
     - 2,181,702
     - 61.713%
     - +0.189 / +0.189
   * - Z4
     - y and z sums kept
     - 131,757
     - 128,556
     - 15,349
     - 2,177,643
     - 61.625%
     - +0.207 / +0.239
   * - Z5
     - z sums kept (committed)
     - 128,549
     - 125,481
     - 15,349
     - 2,150,570
     - 61.036%
     - +0.242 / +0.242
   * - Z6
     - Z5 and the y sums of stage 11 kept
     - 128,957
     - 125,899
     - 15,349
     - 2,156,932
     - 61.174%
     - +0.287 / +0.287
   * - Z7
     - Z0, loop 1 and ``ahb_hresetn`` out of synthesis timing
     - 129,496
     - 126,529
     - 15,349
     - 2,170,797
     - 61.476%
     - +0.990 / +1.026
   * - Z8
     - Z0, synthesis bound of 5.4 ns on the CORDIC
     - 127,646
     - 124,418
     - 15,349
     - 2,145,826
     - 60.933%
     - +0.898 / +0.966
   * - Z9
     - Z5 with the bound of Z8
     - 128,926
     - 125,782
     - 15,349
     - 2,159,390
     - 61.228%
     - +0.871 / +0.871

Synthesis's own cell area (flops at their own size) is 1,897,492 um2 in Z0 and
1,899,147 um2 in Z5.

Equivalence
-----------

The new module equals the old one. The old RTL (``c541a32``) and the new RTL
were each written as a word-level reference, the new module was synthesized
alone, and the equivalence checker proved that netlist equal to both references
in the project's mode (registers free, the reference powering up in whatever
state serves), in 2.2 and 1.7 s. With register pairing from the first cycle the
check gave no answer, because the module synthesized alone keeps 370 of its 400
registers: it drops those that are constant or equal to another, 25 of them in
``x[6]``, ``y[6]`` and ``z[6]`` and 5 in the ``x_held`` and ``y_held`` of stage
7. A reference with ``ATAN[9]`` changed from 20 to 21 was found not equal.
Independently, the open tools' ``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct -seq 2`` proved the two RTL modules equal directly, 1,424 of
1,424 points, and left 16 points unproven against the changed reference, where
the run failed. ``make equiv-synth`` proved the netlist of Z5 equal to the new
RTL in 78 s.

Bench
-----

The reference model's tests pass (54 of 54, ``make ci-model``). Sign-off's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks pass on
the new RTL, as ``make ci-function`` runs them (on 4 cores): 16 of 16 bench
items, lines 100% and branches 99.459%, mutants 27 of 30 and 19 of 20 in
control logic, with the same survivors as before.

Open
----

* The y path of K5 is not closed by this change. The RTL form of the stage
  does not move the y paths in synthesis beyond the spread that a new
  synthesis brings, and Z5's worst y path is 0.104 ns below Z0's.
* A synthesis bound on the CORDIC (Z8) gives the CORDIC 0.26 to 1.09 ns a
  stage and register group without an RTL change, and keeps the core in its
  window. With the angle change as well (Z9) the utilization is 61.23%, just
  outside it.
* The layout, sign-off's slack check and the scan and reset checks were not
  run on Z5.
