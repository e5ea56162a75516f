signoff-13: make signoff with release 5.0's missed goals on the pending list
==============================================================================

Commit d1f7605 was cloned beside the lock into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_CORES=12`` ran with an empty
HOME. It built both layouts as in run record signoff-12 (synthesis, both
proofs, the flow to GDS, the five-lane timing ECO round, the project's
checks, the grade checks and the hand-off views), then ran the whole
sign-off of all four configurations one after the other and ended with exit
status 0 after 120 minutes (7,202 s) on 12 cores. ``--record`` was not
given, so ``runs/signoff.csv`` was not written; the record check of each
sign-off compared its figures with the rows of run record signoff-12 and
passed.

Commit d1f7605 differs from a46ed2d, the commit of run record signoff-12,
in documents, run records, the record of figures and ``signoff/pending``
only. In ``signoff/pending`` release 5.0's four missed goals stand as
sign-off rows, ``grundy_xpic_5lane:goals:power_mw``,
``grundy_xpic_5lane:goals:cell_area_um2`` and the same two for
``grundy_xpic_5lane_140``, each with its figure.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN grundy_xpic_5lane (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN grundy_xpic_5lane_140 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The five-lane goals that failed, each on its pending row (the rows' reasons
cut here), with every other goal passing:

.. code-block:: text

   grundy_xpic_5lane       OPEN  goals  6 of 8 items passed
           fail power_mw: 107.07 (at most 106) [open: release 5.0's power goal is missed: ...]
           fail cell_area_um2: 1.0142e+06 (at most 9.87e+05) [open: release 5.0's area goal is missed: ...]
   grundy_xpic_5lane_140   OPEN  goals  4 of 6 items passed
           fail power_mw: 94.267 (at most 93.5) [open: release 5.0's power goal is missed: ...]
           fail cell_area_um2: 1.0142e+06 (at most 9.87e+05) [open: release 5.0's area goal is missed: ...]

SIGNOFF OPEN is not signed off: neither five-lane configuration is, and
release 4.1 (c7138a0) stays the derivative that ships.

Figures
-------

Every figure of the four reports equals run record signoff-12's: power
80.28 / 70.79 / 107.07 / 94.27 mW, setup +0.190 / +1.083 / +0.154 /
+1.046 ns, hold +0.069 ns at four lanes and +0.080 ns at five, routed cells
782,843 and 1,014,224 um2. The routed DEFs and the synthesized netlists are
byte for byte those of signoff-12 (``6_final.def`` ``2cd835b8...``,
``7_eco.def`` ``949057e1...``, netlists ``94d2f474...`` and
``f1a460b3...``).

Not run here: the release runs (``--release``). The four-lane release runs
of signoff-12 stand; the five-lane configurations cannot pass them while
rows are open.
