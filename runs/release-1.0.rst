release-1.0: the block rebuilt from a fresh clone, and the release run
======================================================================

Release 1.0 of ``tsu`` is commit 5ce675a. Two runs make it.

Run release-build
-----------------

A fresh clone of commit e23c56c, with ``build/`` linked to an empty folder, ran ``make
signoff``: synthesis, the layout to GDS with the ECO stage, the hand-off views, the whole
sign-off run, and the project's own checks. It took about 50 minutes on eight threads.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS tsu: 30 passed; not applicable: frozen, antenna, levels, faults

   reset_sim: PASS on RTL (17 files)
   reset_sim: PASS on /var/cache/tsu-release/layout/final.v
   scan_shift: PASS, 16 chains, 13558 flops
   bus_plan: PASS, 31 segments within budget
   11 passed, 0 failed                        (cells and floorplan)
   verdict: EQUIVALENT (exit 0)               (event counters)
   verdict: NOT-EQUIVALENT (exit 1)           (its bad case, as required)

The views that it built equal the committed ones byte for byte (``rebuilt``), and its main
figures equal those of run signoff-closure (``record``): setup +78.8 ps at SS, hold
+6.3 ps at FF, 153.5 mW at FF, 44,241 synthesized cells. So the layout flow repeats exactly
from committed files.

Run release-1.0
---------------

The same clone was brought to commit 5ce675a, which changes only documents, run records, the
README of ``tools/`` and a make target for the IR picture against e23c56c, so no stage of
the flow was redone. ``signoff run signoff/tsu.toml --release`` then judged the build.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS tsu: 30 passed; not applicable: frozen, antenna, levels, faults

It took 37 minutes on eight threads, and ``report.json`` gives the verdict PASS with the
release bars applied and no check left out.

Not checked
-----------

The same as in run signoff-closure: the DRC deck ran on 71 of the die's 352 windows,
glitch power is left out, and the SRAMs have a typical timing view only.
