Extra DRC rules: runs X1 and X2
===============================

A whole sign-off leaves the kit's extra DRC rules out of a design of over
10,000 cells, as a release does, so the layout of release 1.1 was held to them
in runs of their own. ``make drc-extra`` runs sign-off's ``drc`` check on the
built GDS of each revision from a copy of its configuration that sets
``[decks] extra_rules = true`` and a patience of 12, and changes nothing
else. Runs X1 (base) and X2 (late change) ran ``signoff run COPY --only
drc`` by hand on copies equal byte for byte to those that the target, written
after them, makes. They used the layouts of CI run CI1
(commit ``09f6745``, tag ``v1.1``), whose routed DEF equals run K19's byte
for byte, on 2026-12-23 on a machine shared with CI run CI2. X2 started
an hour after X1, once memory allowed both.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - GDS (SHA-256)
     - Verdict of ``drc``
     - Time
   * - X1
     - ``mudskipper_cpr``
     - ``ce1f210045847e98…``
     - passed, 3 of 3 items, 862 rules, no marker
     - 7,440 s
   * - X2
     - ``mudskipper_cpr_eco``
     - ``434b8e0cb4189a10…``
     - passed, 3 of 3 items, 862 rules, no marker
     - 7,824 s

Base::

   PASS  drc          3 of 3 items passed, 7440 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck  ran 862 KLayout rules; markers in build/signoff-drc-extra/drc

Late change::

   PASS  drc          3 of 3 items passed, 7824 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck  ran 862 KLayout rules; markers in build/signoff-drc-extra-eco/drc

The extra rules run in six parts side by side. Each part of both revisions
reported ``Number of DRC errors for maximum rule set: 0``. The first part, the
well, active and gate rules over the whole core, took 6,818 s of the base's
7,440 and 7,253 s of the late change's 7,824, and the other five 1,107 to
3,331 s. On run R7 of release 1.0 that part had not
ended after 110 minutes. The extra rules stay out
of the whole run, whose time they would more than double. Run ``make
drc-extra`` after any change of the layout. Density was not checked, because
the layout has no metal fill. The SRAMs are the kit's and are not checked
inside.
