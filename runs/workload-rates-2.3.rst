workload-rates-2.3: the workload with every consumer untargeted, after the nearly full units
==============================================================================================

``make workload-rates`` ran ``tests/workload_rates/run.py`` on the RTL of release 2.3
(commit 1b4c501, the sampler of commit 4fa5518), in the project's four-state simulator, with
the ten seeds at STEER_MASK 0x0011 and at 0 and the window of 400 cycles of record
workload-rates-2.2.

.. code-block:: text

   STEER_MASK runs    injections    decrements
       0x0011   10   1.990-1.990   2.000-2.000
       0x0000   10   1.975-1.980   2.000-2.000
   workload_rates: 20 runs passed

The ranges are those of release 2.2 in both groups; the figures of each seed were not
compared with 2.2's. At STEER_MASK 0 no unit is ever nearly full, so the mend cannot act
there; whether a unit reaches 56 at 0x0011 was not looked at.
The requirements' two injections a cycle is still missed on this workload, by 0.5% at
STEER_MASK 0x0011 and by 1.0% to 1.3% at 0, and its cause was not analysed. Nothing here was
run on the routed netlist.
