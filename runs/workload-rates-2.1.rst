workload-rates-2.1: the workload with every consumer untargeted
===============================================================

The requirements ask the block to sustain two injections and two counter decrements a
cycle. Sign-off measures the workload of *Jarafuel-TSU specification*, section Rates, with
every consumer targeted (2.00 and 2.00) and the testbench's masked case with half the
consumers untargeted. This run measures the same workload with every consumer untargeted
and random cost tags, at STEER_MASK 0x0011 and at 0, over ten seeds of the testbench's
random stream.

``make workload-rates`` ran ``tests/workload_rates/run.py`` on commit d0b451b, in the
project's four-state simulator. Each run preloads the tables, drains them by completions and
measures over a window of 400 cycles, so a rate moves in steps of 0.0025. The masked runs also
require an allowance load between the STEER_MASK write and the window.

.. code-block:: text

   STEER_MASK runs    injections    decrements
       0x0011   10   1.990-1.990   2.000-2.000
       0x0000   10   1.975-1.980   2.000-2.000
   workload_rates: 20 runs passed

Decrements hold 2.000 on every run. Injections miss 2.0 on every run: by 0.5% at STEER_MASK
0x0011 and by 1.0% to 1.3% at 0 (the only 1.975 is seed 5). The seed changes the random
stream, but the rates hardly move, so the shortfall belongs to the steering and not to one
stream. Its cause was not analysed on this RTL. On release 2.0's RTL the loss came where an arc was
spent while the other still held allowance that no unit could take, so no bank fell back
to the spent arc and its injector found no ready task (record bench-2.0).

For the testbench's masked case, this simulator gives 1.996 injections a cycle where
sign-off's gives 2.000, so the two simulators can differ by a step or two. Nothing here was
run on the routed netlist.
