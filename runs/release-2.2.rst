release-2.2: the release run of release 2.2
===========================================

Run signoff-2.2 built the block in a fresh clone of commit bdf839e with an empty build folder
and wrote ``runs/signoff.csv`` (record signoff-2.2). The record was committed as b06c2f0,
which changes nothing else, and the same clone was brought to b06c2f0. Every stage's inputs
were unchanged, so ``make signoff`` rebuilt nothing, and it ran ``signoff run signoff/tsu.toml
--release`` (``SIGNOFF_OPTIONS=--release``, 8 threads, 19 min) and then the project's own
checks.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  record       22 of 22 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS tsu: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release, with no check left out. The figures equal those of
signoff-2.2: setup +64.4 ps at SS, hold +2.0 ps at FF, static IR 1.92% (VDD) and 1.93% (VSS)
at FF, 152.2 mW. The own checks passed as after signoff-2.2: the four-state reset simulation
on the RTL and the routed netlist with both sequences, scan shift on 16 chains with 13,878
flops, the counters' proof on 275 registers with its bad case failing, the bus plan at 31 of
31, the cell and layout checks, and the spare map.

A clean clone of commit f700894 then ran ``.ci/run`` with an empty home folder in 12.6 min and
ended ``ci: 13 passed, 0 failed``.

Not run: a rebuild of an earlier release from its commit, which record release-2.0 last did
for release 1.2. Static IR at TT and SS ran on the build of signoff-2.2 before this run (runs
tt-2.2 and ss-2.2, record signoff-2.2).
