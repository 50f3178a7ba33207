signoff-2.3: whole sign-off of release 2.3 from a fresh clone
=============================================================

A fresh clone of commit 349f652 with an empty build folder ran ``make signoff
SIGNOFF_OPTIONS=--record`` at 8 threads (20.5 min). The flow, unchanged since release 2.2,
built the block from the sampler of commit 4fa5518 (record bench-2.3), and the run wrote
``runs/signoff.csv``. It ended SIGNOFF PASS with 30 checks passed, and ``make signoff`` then
ran the project's own checks, which all passed. ``rebuilt`` passed, so the fresh build
equals the views committed in ``views/``, and ``frozen`` passed against release 1.2's routed
block.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       3 of 3 items passed        pins, pin_order, outline: 0 changes
   PASS  slack        36 of 36 items passed
         setup/func/SS   0.10013 ns, u_reset.axi_reset_sampled_n$_DFF_P_/QN to u_sampler.second_position[4]$_SDFF_PP0_/D
         hold/func/FF    0.000245 ns, u_axi.mask_register[12]$_SDFFE_PP0P_/QN to u_sampler.mask_copy[12]$_DFF_P_/D
         hold/func/SS    0.008906 ns, u11_cpl_data[4] to u_cpl_port_11.second_entry[4]$_DFF_P_/D
         hold/func/TT    0.011895 ns, u11_cpl_data[4] to u_cpl_port_11.second_entry[4]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk  0.02547 ns (at most 0.0588), u_station_3.task_data[57]$_DFF_P_/CLK
   PASS  mutants      2 of 2 items passed        all 30 of 30, control 20 of 20
   PASS  coverage     3 of 3 items passed        lines 735 of 735, branches 301 of 301
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed        152.1 mW on test=workload at FF
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.9212 % (at most 3), 14.8 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
         drop/VSS: 1.9247 % (at most 3), 14.8 mV at u_station_3.u_eject_queue.u_macro (114.001, 57.456)
   SIGNOFF PASS tsu: 30 passed; not applicable: antenna, levels, faults, record

The own checks after it: the four-state reset simulation passed on the RTL and on the routed
netlist with both reset sequences; scan shift passed on 16 chains with 13,782 flops; the
counters' proof paired 275 of 275 registers; the bus plan kept 31 of 31 segments within
budget; the cell and layout checks passed (SLVT 3.0% of cells); and the spare map matched,
with the farthest cell 21.5 um from a cluster.

Runs before it
--------------

The first layout of the mended RTL was built in the working tree at commit 4fa5518 (4 min)
and judged with ``signoff run --only slack,electrical`` (setup +100.1 ps at SS, hold +0.2 ps
at FF) and the bus-plan and clock-port checks, which passed. ``make signoff`` without
``--record`` on that build, with the testbench of commit 2ca8472 (run signoff-pre-2.3),
passed 29 checks and failed ``rebuilt``, because ``views/`` still held release 2.2's
Liberty models, SDC and spare map, and ``record``, because setup and wire length had moved
past the recorded figures. ``make views-commit`` then refreshed ``views/`` (commit 2e5e08f).

A first run with ``--record``, from a fresh clone of commit 1b4c501 (run
signoff-bench-2.3), ended SIGNOFF FAIL. The testbench then passed its READY_DEPTH to the
block, which the design check refuses, and the mutants and gate-level checks could not
build the bench against the netlist, which has no such parameter:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail bench/parameters: 1 overrides of the design's parameters: tb/tsu_tb.sv:106 tsu #
   ERROR mutants      0 of 1 items passed
         error run: the bench does not build: %Error-PINNOTFOUND: tb/tsu_tb.sv:106:10: Parameter not found: 'READY_DEPTH'

The block is now instantiated at its default depth and ``make stopped-units`` passes the
parameter on in a copy of the testbench (commit fb017c9). The layout was the same in all
three runs.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2.2
     - this run
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup at SS (ps)
     - +64.4
     - +100.1, from the AXI reset's sampled flop into the sampler's second-candidate register
   * - hold at SS, TT, FF (ps)
     - +16.3, +11.9, +2.0
     - +8.9, +11.9, +0.2
   * - port-register skew at SS, ``clk`` (ps)
     - 21.0
     - 25.5
   * - ``clk`` register insertion in the SS Liberty, min/mean/max (ps)
     - 261.3 / 295.0 / 344.2
     - 271.2 / 296.4 / 331.8
   * - ``aclk`` spread in the Liberty at SS, TT, FF (ps)
     - 13.3, 9.5, 7.6
     - 15.6, 11.1, 8.9
   * - hold cells (``make budget``)
     - 1,866 (SRAM inputs 452, ports 663, functional 652, scan 99)
     - 1,464 (SRAM inputs 691, ports 397, functional 309, scan 67)
   * - logic power at FF: clock network, sequential, combinational (mW)
     - 14.02: 5.62, 6.73, 1.67
     - 13.92: 5.56, 6.59, 1.78
   * - power at FF, whole block (mW)
     - 152.2
     - 152.1
   * - static IR at FF, VDD and VSS
     - 1.92%, 1.93%
     - 1.92%, 1.92%
   * - cells after synthesis; standard-cell area after layout (um2)
     - 46,762; 9,140.2 (9,050.4 without spares)
     - 46,799; 9,095.0 (9,005.2 without spares)
   * - SLVT share of the cells
     - 2.8%
     - 3.0%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - line and branch coverage
     - 739 of 739, 303 of 303
     - 735 of 735, 301 of 301

The figures of this run come from ``make budget`` and the checks on the working tree's build
of the same layout, whose views are equal to this run's (``rebuilt``). The worst hold end at
FF moved to the crossing from the STEER_MASK register to the sampler's ``clk`` copy, which the
flow's own timing at FF reads at +10.6 ps with the same SPEF, so the ECO's target of 8 ps did
not reach it. Nothing was done about it, since it passes.

What was not run
----------------

The tree's clock skew was not measured, so only the port-register skew is given. IR at TT
and SS was not run for this release. The largest input load of the Liberty models was not
read. ``signoff run --release`` is recorded in record release-2.3.
