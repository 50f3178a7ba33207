release-1.1: the block rebuilt from a fresh clone, the release run, and release 1.0 from its tag
================================================================================================

Release 1.1 of ``tsu`` is the commit tagged ``v1.1``. Three runs make it.

Run release-build-1.1
---------------------

A fresh clone of commit 1730a7c, with ``build/`` linked to an empty folder, ran ``make
handoff`` on eight threads: synthesis, the layout to GDS with the ECO stage, and the hand-off
views. Its eight committed text views and its routed DEF came out byte for byte equal to
those of run signoff-1.1. The clone was then brought to commit b3de6ba, which adds only run
records, documents and the main figures in ``runs/signoff.csv``, so ``make signoff`` rebuilt
nothing and went on to the whole sign-off run and the project's own checks.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS tsu: 31 passed; not applicable: antenna, levels, faults

   reset_sim: PASS on RTL (17 files)
   reset_sim: PASS on /var/cache/tsu-release11/layout/final.v
   scan_shift: PASS, 16 chains, 13558 flops
   bus_plan: PASS, 31 segments within budget
   PASS  slvt_share: 1.6% of 53239 cells are SLVT (L 52379, SL 860), limit 25%
   11 passed, 0 failed                        (floorplan)
   verdict: EQUIVALENT (exit 0)               (event counters)
   verdict: NOT-EQUIVALENT (exit 1)           (its bad case, as required)
   PASS  reach: 52471 standard cells, farthest _045611_ at 21.5 um from one of 48 clusters

The main figures equal those of run signoff-1.1 (``record``): setup +19.6 ps at SS, hold
+8.1 ps at FF, 151.8 mW at FF, 43,975 synthesized cells. The submission input, the bus
plan's tightest segment in release 1.0 with 14 ps left, now takes 241.4 ps of its 285 ps.
The sign-off run took 26 minutes.

Run release-1.1
---------------

See the section that follows this run in the record, added once it ended.

Run release-1.0-rebuild
-----------------------

A fresh clone checked out at tag ``v1.0`` (commit 5ce675a), with its own empty build folder,
ran ``make handoff`` on four threads. Its seven text views (``tsu.lef``, the three Liberty
models, both SDC files and the pin order) came out byte for byte equal to release 1.0's
committed ones, and the flow's own figures equal those of run release-build (routed setup
+60.7 ps at SS, hold +6.6 ps at FF after the ECO stage). Release 1.0 therefore still builds
from its tag. The whole sign-off run was not repeated on it.
