signoff-2.0-refill: whole sign-off of the refill block from a fresh clone
========================================================================

A fresh clone of commit cf9757d with an empty build folder ran ``make signoff
SIGNOFF_OPTIONS=--record``. The flow built the block from the RTL with the refill (commit
0dc65fc), and the run wrote ``runs/signoff.csv``. It ended SIGNOFF FAIL with 29 checks passed
and one failed: static IR at FF on VDD, 3.22% against 3%. The frozen check against release
1.2 passed, and so did ``rebuilt``, so the block equals the committed views. Because the run
failed, ``make signoff`` stopped before the project's own checks, and ``signoff run
--release`` was not run.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS   0.10194 ns, sub_data[127] to u_submit.sub_ready$_SDFF_PP0_/D
         hold/func/FF    0.003571 ns, u_axi.steer_mask[9]$_SDFFE_PP0P_/QN to u_sampler.mask_copy[9]$_DFF_P_/D
         hold/func/SS    0.022859 ns, scan_in[9] to u_reset.axi_reset_sampled_n$_DFF_P_/SI
         hold/func/TT    0.013151 ns, axi_wdata[2] to u_axi.threshold[2]$_SDFFE_PP0P_/D
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk  0.01812 ns (at most 0.0588), u_cpl_port_11.head_valid$_SDFF_PP0_/CLK
   PASS  mutants      2 of 2 items passed, all 30 of 30, control 19 of 20
   PASS  power        4 of 4 items passed, 152.3 mW on test=workload at FF
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.2214 % (at most 3), 24.8 mV at clkbuf_leaf_1_clk (293.436, 32.13)
         pass drop/VSS: 2.7269 % (at most 3), 21 mV at clkbuf_leaf_1_clk (293.436, 31.86)
   SIGNOFF FAIL tsu (not signed off): 29 passed; failed: ir; not applicable: antenna, levels, faults, record

Cause of the IR miss
--------------------

Release 2.0 before the refill read 1.92% on VDD at FF, with its worst point at an eject
queue macro (record signoff-2.0). On this block the worst point moved to the clock tree at
x = 293 um. The power check's per-instance report shows ten BUFx12 macro clock driver copies
(``clock_macro_driver_4``, ``5``, ``12`` to ``15`` and ``18`` to ``21``) and the leaf driver
``clkbuf_leaf_1_clk`` within a box of 3 x 2 um, each at about 40 uW. The clock tree stage now
places each macro's copy beside the driver that it copies (record clock-2.0), and on this
netlist ten copies share one driver, so they stack on the same rails. The fix is to spread the
copies along their driver's net, a few rows apart, which has not been built or run.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 before the refill (signoff-2.0)
     - this run
   * - setup at SS (ps)
     - +31
     - +101.9
   * - hold, worst corner (ps)
     - +3.1 (FF)
     - +3.6 (FF)
   * - port-register skew at SS (ps)
     - 
     - 18.1 (target 15.9)
   * - ``clk`` register insertion at SS, Liberty min/max (ps)
     - 
     - 271.8 / 337.7
   * - ``aclk`` spread at SS, TT, FF, Liberty (ps)
     - 
     - 13.5, 9.4, 7.8 (release 1.1: 12.3, 8.5, 6.7)
   * - masked workload injections per cycle
     - 1.981
     - 2
   * - standard-cell area (um2)
     - 9,030.3
     - 8,888.8
   * - static IR at FF, VDD
     - 1.92%
     - 3.22%

What was not run
----------------

The project's own checks after the sign-off run, ``signoff run --release``, the power and IR
runs at TT and SS, and the logic power at FF against release 1.2's 13.66 mW were not run on
this block. The mask_refill testbench case (branch work not in this commit) has not run.
