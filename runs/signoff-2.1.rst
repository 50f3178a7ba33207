signoff-2.1: whole sign-off of release 2.1 from a fresh clone
=============================================================

A fresh clone of commit d0b451b with an empty build folder ran ``make signoff
SIGNOFF_OPTIONS=--record`` at 8 threads (24 min). The flow built the block from the mended
RTL (record bench-2.1) with the clock tree stage that spreads the SRAM clock driver copies,
and the run wrote ``runs/signoff.csv``. It ended SIGNOFF PASS with 30 checks passed, and
``make signoff`` then ran the project's own checks, which all passed. ``rebuilt`` passed, so
the fresh build equals the views committed in ``views/``, and ``frozen`` passed against
release 1.2's routed block.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       3 of 3 items passed        pins, pin_order, outline: 0 changes
   PASS  slack        36 of 36 items passed
         setup/func/SS   0.099486 ns, u_bank0.steer_take_arc$_DFF_P_/QN to u_sampler.second_position[2]$_SDFF_PP0_/D
         hold/func/FF    0.003686 ns, u_axi.mask_register[14]$_SDFFE_PP0P_/QN to u_sampler.mask_copy[14]$_DFF_P_/D
         hold/func/SS    0.008367 ns, u2_cpl_data[6] to u_cpl_port_2.second_entry[6]$_DFF_P_/D
         hold/func/TT    0.010779 ns, u3_cpl_data[18] to u_cpl_port_3.head_entry[18]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk  0.021958 ns (at most 0.0588), u_submit.g_entry[1].stored[17]$_DFF_P_/CLK
   PASS  mutants      2 of 2 items passed        all 30 of 30, control 20 of 20
   PASS  coverage     3 of 3 items passed        lines 716 of 716, branches 293 of 293
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed        151.9 mW on test=workload at FF
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.9187 % (at most 3), 14.8 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
         drop/VSS: 1.9251 % (at most 3), 14.8 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS tsu: 30 passed; not applicable: antenna, levels, faults, record

The own checks after it: the four-state reset simulation passed on the RTL and on the routed
netlist with both reset sequences (released together, and the core first from power-up);
scan shift passed on 16 chains with 13,766 flops; the counters' proof paired 275 of 275
registers and its bad case failed as it must; the bus plan kept 31 of 31 segments within
budget; the cell and layout checks passed (SLVT 2.7% of cells); and the spare map matched,
with the farthest cell 21.0 um from a cluster.

Static IR
---------

The clock tree stage used to place each SRAM's clock driver copy on the spot of the driver
that it copies, so copies of one driver stacked. On the block before this one ten BUFx12
copies and their driver stood within 3 x 2 um, and static IR at FF read 3.22% on VDD
(record signoff-2.0-refill). Each copy now keeps one M5 strap pitch (4.32 um) in x, or four
rows in y, from every other copy and from the tree's BUFx12 and BUFx16f buffers, and takes
the free spot within four pitches that adds the least wire to the trunk and to its macro.
The worst drop moved back to the eject-queue macros, as in release 2.0 before the refill.

The TT and SS figures come from two runs of the power and IR checks alone on the release
build, ``signoff run --only power,ir -j 3`` with ``[power] corner`` set to TT and to SS in a
scratch copy of the configuration (runs tt-2.1 and ss-2.1, 148.8 and 147.7 mW). Both passed:

.. code-block:: text

   tt-2.1  drop/VDD  2.311 % (at most 3), 16.2 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
           drop/VSS  2.3221 % (at most 3), 16.3 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)
   ss-2.1  drop/VDD  2.8479 % (at most 3), 17.9 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
           drop/VSS  2.864 % (at most 3), 18 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2.0-refill
     - this run
   * - verdict
     - SIGNOFF FAIL (ir), 29 passed
     - SIGNOFF PASS, 30 passed
   * - static IR at FF, VDD and VSS
     - 3.22%, 2.73%
     - 1.92%, 1.93%
   * - setup at SS (ps)
     - +101.9
     - +99.5, now in the offer loop
   * - hold at SS, TT, FF (ps)
     - +22.9, +13.2, +3.6
     - +8.4, +10.8, +3.7
   * - port-register skew at SS, ``clk`` (ps)
     - 18.1
     - 22.0
   * - ``clk`` register insertion in the SS Liberty, min/mean/max (ps)
     - 271.8 / 302.8 / 337.7
     - 266.6 / 295.4 / 348.1
   * - ``aclk`` spread in the Liberty at SS, TT, FF (ps)
     - 13.5, 9.4, 7.8
     - 14.7, 10.1, 7.8
   * - hold cells (``make budget``)
     - 
     - 1,170 (SRAM inputs 339, ports 422, functional 322, scan 87)
   * - logic power at FF: clock network, sequential, combinational (mW)
     - 
     - 13.69: 5.40, 6.59, 1.70
   * - power at FF, whole block (mW)
     - 152.3
     - 151.9
   * - cells after synthesis; standard-cell area after layout (um2)
     - 45,300; 8,888.8
     - 45,977; 8,979.4 (8,889.6 without spares)
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

What was not run
----------------

The tree's clock skew was not measured as in record clock-2.0, so only the port-register skew is given.
The ``aclk`` spread in the Liberty is wider than release 1.1's (12.3, 8.5, 6.7 ps), a target
that release 2.0 set and this block misses, and logic power at FF is 0.03 mW above release
1.2's 13.66 mW; neither was worked on. ``signoff run --release`` is recorded in record
release-2.1.
