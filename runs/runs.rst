Runs
====

Every run that decided something is listed here, failed ones too. Each has a
record beside this file with the reports' lines, the diagnosis and what
followed. Slacks are at the slow corner (1.08 V, 125 C) in the functional mode,
with 5% derates and the specification's uncertainty; hold is at the fast
corner. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - S6: first synthesis, six lanes
     - ``efa7618``
     - synthesis
     - -2.54 (no wires)
     - -7,372
     - -
     - -
     - -
     - 2.677
     - ``synthesis.rst``
   * - S4: synthesis, four lanes
     - ``efa7618``
     - synthesis
     - +0.34 (no wires)
     - 0
     - -0.80 (ideal clocks)
     - -
     - -
     - 1.773
     - ``synthesis.rst``
   * - C1: ``cpr_centroid`` alone
     - ``efa7618``
     - placement
     - loop 1: +0.26
     - -
     - -
     - -
     - -
     - 0.381
     - ``synthesis.rst``, ``../doc/loops.rst``
   * - E1: late-change trial, four lanes
     - ``97b4248``
     - synthesis
     - loop 1: -0.78 base, -1.15 patched (estimate)
     - -
     - -
     - -
     - -
     - +233 instances
     - ``eco-trial.rst``
   * - P1: placement, four lanes
     - ``b83ff1d``
     - detailed placement
     - +0.092 (-0.429 before repair); loop 1 +0.17
     - 0
     - -
     - -
     - -
     - 61.4% util.
     - ``layout.rst``
