S6 and B5: the base under the lock with the outline
===================================================

The specification's limits gained the outline as a goal (``die_area_um2`` at most 45,417 um2, for
both revisions). We ran the whole sign-off command again on the base's routed database (R5,
byte-identical DEF, md5 ``bc301375``) with ``-j 8 --record``, on the tree of commit 9d841e1:
base RTL and bench as at be3f806, with the new limits file. It took 59 minutes.

::

   PASS  goals        7 of 7 items passed, 0 s
   figures: ... die_area_um2=45417 ... setup_slack_ns=0.005041 hold_slack_ns=0.009841 ...
   SIGNOFF PASS dtfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal reads the die as 45,416.8 um2 against its bound of 45,417. Every figure equals run S5's,
so ``runs/signoff.csv`` did not change.

After S6 the base bench gained the struct cases of the restated nested-type bound (commit
3b61a40). Run B5 repeated the bench's part of the command on commit dc0f429 (``--only
lock,design,bench,coverage,mutants``, 13 minutes at ``-j 4``):

.. list-table::
   :header-rows: 1

   * - figure
     - S6 (bench of be3f806)
     - B5 (bench of 3b61a40)
   * - bench runs
     - 8 passed
     - 8 passed
   * - line and branch coverage
     - 99.6%, 99.0%
     - 99.6%, 99.0%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - bench figures (vector, runs, indexed, latency, segments)
     - 3,018, 1, 1.02, 5, 4.00
     - 3,018, 1, 1.02, 5, 4.00

The new cases commit in 822 cycles against a bound of 847 (50 four-member dense structs) and in
353 against 515 (six six-member structs). The gate-level runs of the command (gatesim) were not
repeated on the new bench.
