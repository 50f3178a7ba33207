workload-rates-2.2: the workload with every consumer untargeted, after the sampler mends
==========================================================================================

``make workload-rates`` ran ``tests/workload_rates/run.py`` again on the RTL of release 2.2
(commit 21023fb), in the project's four-state simulator, with the same ten seeds at STEER_MASK
0x0011 and at 0 and the same window of 400 cycles as record workload-rates-2.1.

.. code-block:: text

   STEER_MASK runs    injections    decrements
       0x0011   10   1.990-1.990   2.000-2.000
       0x0000   10   1.975-1.980   2.000-2.000
   workload_rates: 20 runs passed

Every run gives the same figures as on release 2.1's RTL, seed for seed, so neither mend
moves this shortfall. The requirements' two
injections a cycle is still missed on this workload, by 0.5% at STEER_MASK 0x0011 and by
1.0% to 1.3% at 0, and its cause was not analysed. Nothing here was run on the routed
netlist.
