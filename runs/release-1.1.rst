release-1.1: the block rebuilt from a fresh clone, the release run, and release 1.0 from its tag
================================================================================================

Release 1.1 of ``tsu`` is commit 4edad3b, tagged ``v1.1``. Three runs make it.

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

A first ``--release`` run, on the build of run release-build-1.1 brought to commit 4edad3b,
was cut off when its machine shut down, after ``slack``, ``lvs`` and ``rtl`` had passed; its
output was lost with the build folder, and it decided nothing.

The run was then made whole from the tag. A fresh clone checked out at ``v1.1`` (commit
4edad3b), with ``build/`` linked to an empty folder, ran ``make signoff THREADS=8``: synthesis,
the layout to GDS with the ECO stage and the hand-off views took 16 minutes, the sign-off run
27.5 minutes and the project's own checks 2 minutes. Its eight committed text views (``tsu.lef``,
the three Liberty models, both SDC files, the pin order and the spare map) came out byte for
byte equal to those in ``views/``. On the same build, ``signoff run signoff/tsu.toml --release
--out build/signoff/release`` then ran for 26 minutes and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   figures: ... synth_cells=43975 ... cell_area_um2=8768.7 power_mw=151.81 period_ns=1.176
            setup_slack_ns=0.01963 hold_slack_ns=0.008052 timed_endpoints=60832
   SIGNOFF PASS tsu: 31 passed; not applicable: antenna, levels, faults

The ``make signoff`` run before it ended ``SIGNOFF PASS tsu: 31 passed`` with the same
figures, and the project's own checks passed as in run release-build-1.1 (reset on the RTL and
the routed netlist, 16 scan chains of 13,558 flops, the bus plan's 31 segments, SLVT share
1.6%, the floorplan's 11 checks, the event counters' proof and its bad case, spare reach
21.5 um). The notes of the release run are those of run signoff-1.1: two compare points of
the counters rest on random cycles, the macros' views are typical only, glitch power is left
out, and the DRC deck ran on 71 of the die's 352 windows.

Run release-1.0-rebuild
-----------------------

A fresh clone checked out at tag ``v1.0`` (commit 5ce675a), with its own empty build folder,
ran ``make handoff`` on four threads. Its seven text views (``tsu.lef``, the three Liberty
models, both SDC files and the pin order) came out byte for byte equal to release 1.0's
committed ones, and the flow's own figures equal those of run release-build (routed setup
+60.7 ps at SS, hold +6.6 ps at FF after the ECO stage). Release 1.0 therefore still builds
from its tag. The whole sign-off run was not repeated on it.
