signoff-2.2: whole sign-off of release 2.2 from a fresh clone
=============================================================

A fresh clone of commit bdf839e with an empty build folder ran ``make signoff
SIGNOFF_OPTIONS=--record`` at 8 threads (23 min). The flow built the block from the
mended sampler (record bench-2.2), with the ECO stage's hold pass at SS and the task-port clock
gates moved to their registers, both described below, and the run wrote ``runs/signoff.csv``.
It ended SIGNOFF PASS with 30 checks passed, and ``make signoff`` then ran the project's own
checks, which all passed. ``rebuilt`` passed, so the fresh build equals the views committed in
``views/``, and ``frozen`` passed against release 1.2's routed block.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       3 of 3 items passed        pins, pin_order, outline: 0 changes
   PASS  slack        36 of 36 items passed
         setup/func/SS   0.064444 ns, u_bank0.steer_take$_SDFF_PP0_/QN to u_sampler.bank1_position[1]$_SDFF_PP0_/D
         hold/func/FF    0.001959 ns, u_station_15.slot_body[23]$_DFF_P_/QN to u_station_14.slot_body[23]$_DFF_P_/D
         hold/func/SS    0.016272 ns, u_station_11.slot_body[27]$_DFF_P_/QN to u_injector_1.slot_body[58]$_DFF_P_/SI
         hold/func/TT    0.01188 ns, u_station_11.slot_body[27]$_DFF_P_/QN to u_injector_1.slot_body[58]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk  0.02097 ns (at most 0.0588), u_station_0.task_data[7]$_DFF_P_/CLK
   PASS  mutants      2 of 2 items passed        all 30 of 30, control 20 of 20
   PASS  coverage     3 of 3 items passed        lines 739 of 739, branches 303 of 303
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed        152.2 mW on test=workload at FF
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.9174 % (at most 3), 14.8 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
         drop/VSS: 1.9261 % (at most 3), 14.8 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS tsu: 30 passed; not applicable: antenna, levels, faults, record

The own checks after it: the four-state reset simulation passed on the RTL and on the routed
netlist with both reset sequences; scan shift passed on 16 chains with 13,878 flops; the
counters' proof paired 275 of 275 registers and its bad case failed as it must; the bus plan
kept 31 of 31 segments within budget; the cell and layout checks passed (SLVT 2.8% of
cells); and the spare map matched, with the farthest cell 21.4 um from a cluster.

Hold at SS
----------

The first layout of the mended RTL (run signoff-pre-2.2, ``signoff run -j 6`` on the build of
the RTL branch at commit 482d3ff, stopped after its timing and grid checks) missed hold at SS
by 0.19 ps on one end, in both modes:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/SS: -0.000191 ns (at least 0), u3_cpl_data[3] to u_cpl_port_3.second_entry[3]$_DFF_P_/D; 1 of 29944 endpoints miss

The ECO stage repaired hold at FF alone then. A session of the flow at SS alone read the same
path at +7.9 ps: the input buffer's net, three loads with a slew of 87 ps, came to 17.0 fF in
the flow's extraction and 14.4 fF in sign-off's, the buffer and the wire were 5.8 ps faster in
sign-off's timing, and the capture clock came 2.1 ps later. The capture register's clock came
49 ps after the reference register of the port budgets at SS, which leaves such a path little
hold margin. The route stage, which times both corners in one session, had reported +7.8 ps at
SS for the whole block.

The ECO stage now runs twice, at FF on the routed block and then at SS alone on the result,
each in a session of its own. The SS pass aims at 12 ps, 4 ps above the gap seen here. On that
first layout it padded the three ends of ``u_cpl_port_3`` under 12 ps (6.7 to 13.5 ps in the
flow's timing), and ``signoff run --only slack,electrical`` then read +8.6 ps at SS. On the
block of this record the flow read +15.8 ps at SS before the pass, which added no cell.

Task-port clock gates
---------------------

The whole run of that layout with the SS pass (run signoff-gates-2.2, a fresh clone of commit
a1daa98, ``make signoff SIGNOFF_OPTIONS=--record``) ended SIGNOFF PASS with 30 checks, but
``make check-bus-plan`` failed on one segment:

.. code-block:: text

   bus_plan: task port of a moved station (U2 to U5, U10 to U13), output buffer to pins: its port register is clocked +39.8 ps from the mean arrival, outside the 30 ps that its budget assumes
   check_bus_plan: FAIL, 1 problems

Station 10's head gate, which clocks its 64 task-port registers, stood at x = 92 um, at one end
of a 30 um span of those registers. The tree's buffer above it stood at x = 120 um, beside the
far half of the registers, so their clock went to the gate and came back over 57 um through a
leaf buffer that took 57 ps. Those registers came 40.0 ps after the mean arrival at SS (sign-off's
port skew, within its window of 58.8 ps).

The clock tree stage now moves a station's head gate that stands more than 30 um from one of its
registers to the centre of its registers before legalization, which moved six gates (stations
0, 3, 5, 10, 12 and 13). The bus plan then kept 31 of 31 segments, and the latest port register
came 21.0 ps from the mean at SS. Two other reaches were built and rejected: moving every
head gate failed the completion input segment of unit 8 (361.9 ps against 354), and moving the
three gates more than 35 um from a register failed the completion ready segment of unit 0
(390.1 ps against 323). The new tree left 799 ends between the route stage's hold margin of
5 ps and the ECO's target of 8 ps at FF, against 119 before, so the block carries 1,866
hold cells against 1,157.

Static IR
---------

The TT and SS figures come from two runs of the power and IR checks alone on the same build as
the record, ``signoff run --only power,ir -j 2`` with ``[power] corner`` set to TT and to SS in
a scratch copy of the configuration (runs tt-2.2 and ss-2.2, 149.0 and 147.9 mW). Both
passed:

.. code-block:: text

   tt-2.2  drop/VDD  2.3097 % (at most 3), 16.2 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
           drop/VSS  2.3231 % (at most 3), 16.3 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)
   ss-2.2  drop/VDD  2.847 % (at most 3), 17.9 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
           drop/VSS  2.8648 % (at most 3), 18 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2.1
     - this run
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup at SS (ps)
     - +99.5, in the offer loop
     - +64.4, from bank 0's take into bank 1's offer register
   * - hold at SS, TT, FF (ps)
     - +8.4, +10.8, +3.7
     - +16.3, +11.9, +2.0
   * - port-register skew at SS, ``clk`` (ps)
     - 22.0
     - 21.0
   * - ``clk`` register insertion in the SS Liberty, min/mean/max (ps)
     - 266.6 / 295.4 / 348.1
     - 261.3 / 295.0 / 344.2
   * - ``aclk`` spread in the Liberty at SS, TT, FF (ps)
     - 14.7, 10.1, 7.8
     - 13.3, 9.5, 7.6
   * - hold cells (``make budget``)
     - 1,170 (SRAM inputs 339, ports 422, functional 322, scan 87)
     - 1,866 (SRAM inputs 452, ports 663, functional 652, scan 99)
   * - logic power at FF: clock network, sequential, combinational (mW)
     - 13.69: 5.40, 6.59, 1.70
     - 14.02: 5.62, 6.73, 1.67
   * - power at FF, whole block (mW)
     - 151.9
     - 152.2
   * - static IR at FF, VDD and VSS
     - 1.92%, 1.93%
     - 1.92%, 1.93%
   * - cells after synthesis; standard-cell area after layout (um2)
     - 45,977; 8,979.4 (8,889.6 without spares)
     - 46,762; 9,140.2 (9,050.4 without spares)
   * - SLVT share of the cells
     - 2.7%
     - 2.8%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - line and branch coverage
     - 716 of 716, 293 of 293
     - 739 of 739, 303 of 303

The hold cells add 0.07 mW. Logic power grew with the 96 flops of the on-way counts, the 16
untargeted eject pulses and their clock.

What was not run
----------------

The tree's clock skew was not measured as in record clock-2.0, so only the port-register
skew is given. The ``aclk`` spread in the Liberty is still wider than release 1.1's (12.3,
8.5, 6.7 ps), and logic power and the hold cells were not worked on. ``signoff run
--release`` is recorded in record release-2.2.
