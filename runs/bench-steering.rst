bench-steering: allowance counts with one bank assigning
========================================================

The testbench's ``steering`` run ends with every unit empty at a snapshot and THRESHOLD at
8, so each unit has an allowance of 8. Bank 0 alone then places 128 cost-0 untargeted
tasks and, after the next snapshot, one cost-1 task a unit, so every unit must receive
exactly nine. On commit 8cb79b2 the run failed:

.. code-block:: text

   BENCH FAIL test=steering cycle 5250: unit 1 received 10 untargeted tasks, its allowances allow exactly 9
   BENCH FAIL test=steering cycle 5250: unit 12 received 8 untargeted tasks, its allowances allow exactly 9

Earlier builds of the same run gave counts from 8 to 11.

Cause
-----

A bank reports its take a cycle late, so the sampler offers a unit as having allowance
only while the allowance also covers the takes that may still be on their way. Near the
end of the allowances every unit of an arc can be held back for that reason at once. The
sampler then marked both offers as having no allowance, and the bank placed the record on
the plain round-robin candidate, which could be a unit whose allowance was already spent.
A second, smaller effect came from the bank's choice of arc: with one arc spent and the
other holding back, the bank went to the spent arc's round-robin candidate while the other
arc still had allowance.

Fix
---

The sampler now registers a spent flag for each arc, set when no unit of the arc has
allowance left after the takes seen so far. A bank places an untargeted record by plain
round-robin only in a spent arc, and only when the other arc is spent as well or has no
room. Otherwise the record bounces to the pending map and is read again a few cycles
later (commit 71ddbea). The specification's section Steering states the rule.

.. list-table::
   :header-rows: 1

   * - figure
     - 8cb79b2
     - 71ddbea
   * - ``steering`` run
     - fails (8 to 11 tasks a unit)
     - passes (9 a unit)
   * - bench runs passing
     - 11 of 12
     - 12 of 12
   * - coverage, mutants
     - not judged
     - pass (mutants 5 survivors, bars met)
   * - injections, decrements per cycle (workload)
     - 2.00, 2.00
     - 2.00, 2.00
   * - completion to ring (latency run)
     - 9 cycles
     - 9 cycles

Figures come from ``signoff run signoff/tsu.toml --only design,bench,coverage,mutants``
on each commit. The mutants' survivors are listed in the record of the next whole run.
