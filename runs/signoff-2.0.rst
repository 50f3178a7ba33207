signoff-2.0: the whole sign-off run of the release 2.0 block
=============================================================

The block was built by ``make handoff`` from the RTL of commit 57cb129 with the flow of
commit b3a1aad (record clock-2.0, build r2), and judged by ``signoff run signoff/tsu.toml
--record -j 8``. A fresh clone of b3a1aad built the same routed DEF byte for byte (record
release-2.0). The run took 48 minutes, with the TT and SS runs of power and IR beside it.
The testbench's mask_single case was made exact again (commit 9905652) while the run went on,
so ``bench`` and ``coverage`` ran the earlier testbench and ``mutants`` the later one.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       3 of 3 items passed         pins, pin_order, outline: 0 changes against release 1.2
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  routing      6 of 6 items passed         0 violations, 0 shorts, 0 of 57827 signal nets open
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed         lines 678 of 678, branches 271 of 271
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed         30 of 30, control 20 of 20
   PASS  power        4 of 4 items passed         152.3 mW on the run test=workload, mode func, corner FF
   PASS  ir           2 of 2 items passed         VDD 1.9201 %, VSS 1.9268 % (at most 3), 14.8 mV
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 6 items passed         bench_masked_injections_per_cycle 1.981 (at least 2), open
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tsu (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The one open item is the goal on the masked workload's injection rate, which
``signoff/pending`` lists with its reason (record bench-2.0, section Masked workload and the
stalled unit). ``record`` is not applicable in a run that writes ``runs/signoff.csv``; this run
wrote the release 2.0 figures there.

Figures
-------

.. list-table:: Sign-off figures, release 1.2 (run signoff-1.2) and release 2.0
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - setup slack at SS, func (ps)
     - +40.0
     - +31.1
   * - hold slack at SS, TT, FF, func and shift (ps)
     - +8.5, +16.3, +7.2
     - +17.0, +9.6, +3.1
   * - scan shift setup at SS (ns)
     - +4.19
     - +4.42
   * - clock skew, port-register skew at SS (ps)
     - 58, 22.2
     - 54.4, 28.8 (``aclk`` port registers 0.7)
   * - mean clock arrival at SS, ``clk`` and ``aclk`` (ps)
     - 
     - 323.1, 329.1
   * - power at FF (mW): clock network, sequential, combinational
     - 5.34, 6.44, 1.88
     - 5.42, 6.58, 2.08
   * - logic power, all but the macros (mW)
     - 13.66
     - 14.09
   * - power at FF, whole block (mW)
     - 151.9
     - 152.3
   * - static IR at FF, worst rail
     - 1.93%, 14.9 mV
     - 1.93%, 14.8 mV
   * - static IR at TT and SS, power and IR alone
     - 2.33% (16.3 mV), 2.87% (18.1 mV)
     - 2.32% (16.3 mV), 2.87% (18.1 mV)
   * - placed standard cells
     - 53,239
     - 55,905
   * - standard-cell area (um2), spares included
     - 8,768.7
     - 9,030.3
   * - wire length (um)
     - 655,815
     - 639,544
   * - cells of the RTL, synthesized
     - 44,228
     - 45,533
   * - registers
     - 13,576
     - 13,730
   * - masked workload, injections and decrements per cycle
     - 
     - 1.981, 2.000

The TT and SS rows come from two runs of the power and IR checks alone on the same build,
``signoff run --only power,ir -j 3`` with ``[power] corner`` set to TT and to SS in a scratch
copy of the configuration (runs tt-2.0 and ss-2.0, 149.1 and 148.0 mW, 21 minutes each). Both
passed:

.. code-block:: text

   tt-2.0  drop/VDD  2.3123 % (at most 3), 16.2 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
           drop/VSS  2.3239 % (at most 3), 16.3 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)
   ss-2.0  drop/VDD  2.8492 % (at most 3), 18 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
           drop/VSS  2.866 % (at most 3), 18.1 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)

Worst paths
-----------

Setup at SS, func: ``u_axi.threshold[0]`` to ``u_sampler.second_position[5]``, +31.1 ps. The
path leaves the register through four hold buffers (``hold8624`` to ``hold8627``, about 100
ps at SS), runs through the allowance subtraction and the offer loop, and ends at an offer
register. The repair on global routes put them on the register's output, which the offer
loop shares, although it was asked to keep 80 ps of setup slack. Behind them lie the
allowance subtraction, the register's own write-enable loop and the allowance registers,
which are clocked on ``clk`` leaves later than ``threshold[0]``'s ``aclk`` leaf at FF in the
repair's estimate; which of these ends asked for the pad was not found. Release 1.1 had the
same fault with one 87 ps cell.

Hold at FF, +3.1 ps: ``u_injector_1.slot_body[56]`` into eject queue 11's write data. At SS and
TT the worst end is a scan link in bank 1's ready queue (+17.0 and +9.6 ps).

Two further tries on the same netlist, each from the placed and clocked database with only the
route stage changed, did not move the buffers: a setup margin of 150 ps for the hold repair
(routed setup +18.2 ps on the layout timer, against +19.0), and a delay cell put at the D pin
of each of the 112 allowance registers before the repair (the repair still added the same four
buffers on the global routes; the run was stopped there). Neither change was kept.

Not checked
-----------

As in release 1.2: the DRC deck ran on sampled windows; the SRAMs have typical timing views
only, so paths through them are estimates at SS and FF; glitch power is left out; sign-off's
comparison with the RTL rests ``u_counters.eject_increment[1]`` on 20,000 random cycles, which
the project's own proof of the counters covers; LVS traced metal and vias to the cells' pins
without extracting devices; the routing check held nets with a non-default rule to the LEF's
spacing, not to that rule's. ``signoff run --release`` was not run on this block, because it
cannot pass while ``signoff/pending`` holds an item.
