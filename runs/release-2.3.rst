release-2.3: the release run of release 2.3
===========================================

Run signoff-2.3 built the block in a fresh clone of commit 349f652 with an empty build folder
and wrote ``runs/signoff.csv`` (record signoff-2.3). The record was committed as 7df0c09,
which changes nothing else, and the same clone was brought to 7df0c09. Every stage's inputs
were unchanged, so ``make signoff`` rebuilt nothing, and it ran ``signoff run signoff/tsu.toml
--release`` (``SIGNOFF_OPTIONS=--release``, 8 threads, 21.5 min) and then the project's own
checks.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  record       22 of 22 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS tsu: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release, with no check left out. The figures equal those of
signoff-2.3: setup +100.1 ps at SS, hold +0.2 ps at FF, static IR 1.92% (VDD and VSS) at FF,
152.1 mW. The own checks passed as after signoff-2.3: the four-state reset simulation on the
RTL and the routed netlist with both sequences, scan shift on 16 chains with 13,782 flops, the
counters' proof on 275 registers, the bus plan at 31 of 31, the cell and layout checks, and
the spare map.

A clean clone of commit 349f652 ran ``.ci/run`` with an empty home folder in 14.1 min, beside
the sign-off run, and ended ``ci: 13 passed, 0 failed``.

Not run: a rebuild of an earlier release from its commit, which record release-2.0 last did
for release 1.2, and static IR at TT and SS.
