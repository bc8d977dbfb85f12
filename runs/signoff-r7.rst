Sign-off run record: routed layout R7
=====================================

This is the whole sign-off run on the routed layout of run R7 (*Routed layout
run record: SRAM clock feed and loop 1*), from the project's root at commit
``0ba9d2d`` with the testbench of ``d088f0c``::

   signoff run signoff/mudskipper_cpr.toml

The two earlier whole runs, on the layouts of runs R3 and R7, were ended by the
machine's memory (48 GB) during the decks, while other jobs ran beside them.
This one ran with nothing else of size beside it but the tail of a CI run.

Verdicts
--------

The run's log, in the order the checks ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  structure    7 of 7 items passed, 208 s
   PASS  grid         7 of 7 items passed, 238 s
   PASS  antenna      1 of 1 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 404 s
   PASS  crossings    6 of 6 items passed, 512 s
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  macros       11 of 11 items passed, 627 s
   PASS  parasitics   3 of 3 items passed, 691 s
   PASS  electrical   19 of 19 items passed, 692 s
   PASS  slack        36 of 36 items passed, 701 s
   PASS  corners      12 of 12 items passed, 701 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 1133 s
   PASS  exceptions   3 of 3 items passed, 1420 s
   PASS  constrained  19 of 19 items passed, 1420 s
   PASS  clocks       16 of 16 items passed, 1421 s
   PASS  sdc          21 of 21 items passed, 1429 s
   PASS  rtl          6 of 6 items passed, 1489 s
   PASS  power        4 of 4 items passed, 1596 s
   PASS  ir           2 of 2 items passed, 2307 s
   PASS  lvs          11 of 11 items passed, 2672 s
   PASS  routing      6 of 6 items passed, 2983 s

The ``drc`` check had not ended when this record was written. Its main rules
(``drc/front.lyrdb``, ``back.lyrdb`` and ``wells.lyrdb``) and five of the six
parts of the kit's extra rules (``Number of DRC errors for maximum rule set:
0`` in ``drc/extra1.log`` to ``extra5.log``) had ended with no marker; the
first part of the extra rules was still running after 110 minutes. The main
rules also ran to the end in a separate ``signoff run --only drc`` with a
configuration that includes the project's and sets ``[decks] extra_rules =
false``, as a release run of a design over 10,000 cells does::

   PASS  drc          3 of 3 items passed, 2233 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

Timing
------

Worst slack of each mode and corner, from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``
     - slow (1.08 V, 125 C)
     - 0.0054
     - 0.1984
   * - ``func``
     - typical (1.20 V, 25 C)
     - 1.1607
     - 0.1030
   * - ``func``
     - fast (1.32 V, -40 C)
     - 1.4481
     - 0.0548
   * - ``shift``
     - slow
     - 15.3710
     - 0.1984
   * - ``shift``
     - typical
     - 16.7166
     - 0.1030
   * - ``shift``
     - fast
     - 17.4679
     - 0.0548

The worst setup path is lane 3's SRAM request, from the sequencer's word count
into the request register, where x1 cells drive up to 0.12 pF with slews of up
to 1.2 ns::

   Startpoint: g_lane[3].u_lane.u_centroid.word_count[3]$_DFFE_PP0P_
   Endpoint: g_lane[3].u_lane.u_centroid.request_data[23]$_DFF_PP0_
        5   96.3865    0.6367    0.9220    4.8262 v rebuffer15172/Y (sg13g2_inv_1)
        1   47.3829    0.9961    1.0958    5.9220 ^ _167629_/Y (sg13g2_a221oi_1)
        1   63.3551    1.2007    1.3299    7.2519 v _180794_/Y (sg13g2_nand4_1)
                                           7.2764   data required time
                                           0.0054   slack (MET)

Loop 1 keeps 0.725 ns in lane 3 (``make loop1-report`` on this run's
extraction), listed in ``signoff/pending``.

IR drop
-------

Sign-off feeds each rail only at the 384 VDD and 396 VSS crossings of
``signoff/power_sources.toml``::

   VDD  Average IR drop  : 3.44e-04 V   Worstcase IR drop: 1.14e-03 V   Percentage drop  : 0.09 %
   VSS  Average IR drop  : 3.41e-04 V   Worstcase IR drop: 1.04e-03 V   Percentage drop  : 0.09 %

Both rails are far inside the specification's 3%.

Open points
-----------

* The worst setup path keeps 5 ps. Upsizing its three weak cells on the routed
  database is the next fix, as a scripted ECO stage.
* The whole run's ``drc`` check, and so its verdict, had not ended: the first
  part of the extra rules was still running after 110 minutes. The main rules
  are clean in this run and in the separate run above, and five of the six
  parts of the extra rules are clean. Density was not checked.
