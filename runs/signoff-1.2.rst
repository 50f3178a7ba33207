signoff-1.2: the whole sign-off run of the release 1.2 block
=============================================================

The block was built from commit 1038b8a, the ECO stages on release 1.1's routed block
rebuilt from commit 4edad3b (record eco-1.2), with the views of commit 5c0c909, and judged
by ``signoff run signoff/tsu.toml --record -j 8``. The run took 50 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  size         2 of 2 items passed      note: the design has 44170 of the 96000 cells planned
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       7 of 7 items passed      base_layers, pins, pin_order, outline, M8, V8, M9: 0 changes
   PASS  placement    4 of 4 items passed
   PASS  crossings    2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed      0 violations, 0 shorts, 0 of 55404 signal nets open
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed      lines 633 of 633, branches 261 of 261
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed      151.9 mW on the run test=workload, mode func, corner FF
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed      VDD 1.9197 %, VSS 1.9292 % (at most 3), 14.9 mV
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed      30 of 30, control 20 of 20
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS tsu: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``; this run wrote the
release 1.2 figures there. The frozen check compares the block with release 1.1's routed
DEF as ``make base`` rebuilds it (``build/base/build/layout/final.def``): no cell added,
removed, resized or moved, base layers, pins, pin order and outline unchanged, M8, V8 and M9
unchanged, and ``nets_rerouted`` 353, the patch's count of changed nets.

Figures
-------

.. list-table:: Sign-off figures, release 1.1 (run signoff-1.1) and release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack at SS, func (ps)
     - +19.6
     - +40.0
   * - hold slack at SS, TT, FF, func and shift (ps)
     - FF +8.1
     - +8.5, +16.3, +7.2
   * - scan shift setup at SS (ns)
     - +4.42
     - +4.19
   * - clock skew, port-register skew at SS (ps)
     - 58, 22.3
     - 58, 22.2 (``clk``); ``aclk`` port registers 18.9
   * - power at FF (mW): clock network, sequential, combinational
     - 5.30, 6.42, 1.87
     - 5.34, 6.44, 1.88
   * - logic power, all but the macros (mW)
     - 13.59
     - 13.66
   * - power at FF, whole block (mW)
     - 151.8
     - 151.9
   * - static IR at FF, worst rail
     - 1.93%, 14.8 mV
     - 1.93%, 14.9 mV
   * - static IR at TT and SS, power and IR alone
     - 2.33% (16.3 mV), 2.87% (18.1 mV)
     - 2.33% (16.3 mV), 2.87% (18.1 mV)
   * - placed standard cells
     - 53,239
     - 53,239 (214 spares now in use)
   * - standard-cell area (um2), spares included
     - 8,768.7
     - 8,768.7
   * - wire length (um)
     - 644,742
     - 655,815
   * - cells of the RTL, synthesized
     - 43,975
     - 44,228

The power by group is the power check's own split (clock network, sequential,
combinational, macros 138.2 mW). The patch adds 0.07 mW of logic power at FF. The latency
runs of gate-level simulation on the routed netlist report 9 cycles from completion to the
ring, as the RTL does.

The TT and SS rows come from two runs of the power and IR checks alone on the same build,
``signoff run --only power,ir`` with ``[power] corner`` set to TT and to SS in a scratch copy
of the configuration (runs tt-1.2 and ss-1.2, 148.8 and 147.7 mW, each about 20 minutes on 4
cores). Both passed, with the same figures as release 1.1 to the tenth of a millivolt:

.. code-block:: text

   tt-1.2  drop/VDD  2.3119 % (at most 3), 16.2 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
           drop/VSS  2.3261 % (at most 3), 16.3 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)
   ss-1.2  drop/VDD  2.8495 % (at most 3), 18 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
           drop/VSS  2.8676 % (at most 3), 18.1 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)

Worst paths
-----------

Setup at SS, func: ``spare_06_SDFHx1_0/QN`` to ``u_sampler.second_position[1]$_SDFF_PP0_/D``,
+40.0 ps. The register is arc 0's flag, and the path runs through the two spare gates that
qualify injector 0's ``retarget_now`` and on through release 1.1's injector-to-sampler logic
(record eco-1.2, section THRESHOLD[0] and the worst setup path). Release 1.1's worst path,
from ``u_axi.threshold[0]`` through the 87 ps hold cell, is gone: the sampler now takes that
register's output directly.

Hold: at FF +7.2 ps, ``spare_07_SDFHx1_0/QN`` to ``u_submit.g_entry[0].stored[39]$_DFF_P_/SI``,
the scan link from arc 1's flag into a ``clk`` chain; at SS +8.5 ps, ``axi_wdata[6]`` to
``spare_03_SDFHx1_0/D``, a mask flop's write data. Both are the patch's own. Hold at FF is
0.9 ps under release 1.1's +8.1 ps and at or above 0, as release 1.2 asks.

The ``aclk`` port registers, the 16 mask flops among them, lie at most 18.9 ps from their
mean at SS (``spare_29_SDFHx1_0``, at most 117.6 ps) and 26.9 ps at FF.

Not checked
-----------

As in release 1.1: the DRC deck ran on 71 of the die's 352 windows; the SRAMs have typical
timing views only, so paths through them are estimates at SS and FF; glitch power is left
out; sign-off's comparison with the RTL rests ``u_counters.eject_increment[1]`` and ``[2]`` on
20,000 random cycles, which the project's own proof of the counters covers; LVS traced metal
and vias to the cells' pins without extracting devices; the routing check held nets with a
non-default rule to the LEF's spacing, not to that rule's.
