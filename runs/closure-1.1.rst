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
