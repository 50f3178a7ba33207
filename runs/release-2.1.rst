release-2.1: the release run of release 2.1
===========================================

Run signoff-2.1 built the block in a fresh clone of commit d0b451b with an empty build folder
and wrote ``runs/signoff.csv`` (record signoff-2.1). The record was committed as f2dbb62,
which changes nothing else, and the same clone was brought to f2dbb62. Every stage's inputs
were unchanged, so ``make signoff`` rebuilt nothing, and it ran ``signoff run signoff/tsu.toml
--release`` (``SIGNOFF_OPTIONS=--release``, 8 threads, 20 min) and then the project's own
checks.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  record       22 of 22 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS tsu: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release, with no check left out. The figures equal those of
signoff-2.1: setup +99.5 ps at SS, hold +3.7 ps at FF, static IR 1.92% (VDD) and 1.93% (VSS)
at FF, 151.9 mW. The own checks passed as after signoff-2.1: the four-state reset simulation
on the RTL and the routed netlist with both sequences, scan shift on 16 chains with 13,766
flops, the counters' proof on 275 registers with its bad case failing, the bus plan at 31 of
31, the cell and layout checks, and the spare map.

Not run: a rebuild of an earlier release from its commit, which record release-2.0 last did
for release 1.2. Static IR at TT and SS ran afterwards on this build (runs tt-2.1 and ss-2.1,
record signoff-2.1).
