release-1.2: the block rebuilt from a fresh clone, the release run, and releases 1.1 and 1.0 from their commits
===============================================================================================================

Run release-1.2
---------------

A fresh clone of commit 9820b5b, with an empty build folder (a link to an empty folder under
``/var/cache``), ran ``make signoff THREADS=6``. The run took 51 minutes:

- ``make base`` (13.6 minutes) rebuilt release 1.1's routed block from commit 4edad3b; its
  ``final.def`` and ``final.v`` equal those of run release-1.1's build byte for byte.
- The ECO stages and ``make handoff`` (3 minutes) wrote the release 1.2 block. Its
  ``final.def``, ``final.v``, ``final.spef`` and ``final.odb`` equal those of run signoff-1.2's
  build byte for byte, and the eight text views equal ``views/``. The views check passed
  (17 of 17), with the ``clk`` registers' insertion at 260.8/290.6/331.4 ps (min/mean/max)
  at SS.
- Synthesis of the RTL, for sign-off's comparison of the routed and synthesized netlists.
- ``signoff run signoff/tsu.toml`` (26 minutes) ended SIGNOFF PASS with 31 checks passed,
  ``rebuilt`` (8 of 8), ``record`` (20 of 20, the figures within 2% of ``runs/signoff.csv``)
  and ``frozen`` (7 of 7) among them, with the figures of run signoff-1.2: setup +40.0 ps at
  SS, hold +7.2 ps at FF, 151.9 mW.
- The project's own checks passed: reset simulation of the RTL and the routed netlist, the
  scan shift through 16 chains (13,576 flops), the clock-port report, the bus plan (31 of 31),
  the cell and floorplan checks, the proof of the event counters (275 registers, equivalent)
  and its bad case (not equivalent, as it must be), the spare map (554 spares, 214 in use)
  and the ECO report (setup +20.7 ps, hold +3.8 ps at SS and +8.6 ps at FF, layout timer).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 401 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  electrical   13 of 13 items passed, 362 s
   PASS  clocks       16 of 16 items passed, 1541 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tsu: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/tsu.toml --release --out build/signoff/release`` on the same build then
ended SIGNOFF PASS with 31 checks passed and nothing open (``release: true`` in its report), in
34 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 467 s
   PASS  slack        36 of 36 items passed, 476 s
   PASS  gatesim      24 of 24 items passed, 1800 s
   PASS  ir           2 of 2 items passed, 1932 s
   PASS  clocks       16 of 16 items passed, 2033 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tsu: 31 passed; not applicable: antenna, levels, faults

Continuous integration's ``.ci/run`` on a clean clone of commit 6cc4136, with an empty HOME,
ended ``ci: 13 passed, 0 failed`` in 24 minutes, on a machine busy with the release run.

Release 1.1 from its commit
---------------------------

``make base`` in the same fresh clone rebuilt release 1.1's routed block from commit 4edad3b
(``git archive`` of that commit, built on its pinned eight threads). Its ``final.def`` and
``final.v`` are byte for byte those of run release-1.1's build of tag ``v1.1`` (MD5
``c944d423...`` for the DEF). Release 1.1 therefore still builds from its commit, and the
frozen check of release 1.2 compares with that very block.

Run release-1.0-rebuild-1.2
---------------------------

A fresh clone checked out at commit 5ce675a (tag ``v1.0``), with its own empty build folder,
ran ``make handoff THREADS=4`` in 7.5 minutes. Its seven text views (``tsu.lef``, the three
Liberty models, both SDC files and the pin order) came out byte for byte equal to release
1.0's committed ones, and the flow's own figures equal those of run release-1.0-rebuild
(routed setup +60.7 ps at SS, hold +6.6 ps at FF after the ECO stage). Release 1.0
therefore still builds from its commit. The whole sign-off run was not repeated on it.
