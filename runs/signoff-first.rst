signoff-first: first whole sign-off run, both modes
===================================================

The first whole run of the sign-off command judged the routed block of run route-depth24,
rebuilt from commit 8fb4bc1 (``make layout-final``), in both modes at SS, TT and FF. It
took 33 minutes on ten cores. The verdict was SIGNOFF FAIL: 15 checks passed and 14 failed
or could not run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +109.4 ps
   * - hold slack, func, FF
     - +7.4 ps
   * - setup slack, shift, SS
     - +4.42 ns
   * - clock latency and skew, SS
     - 319 ps, 64 ps
   * - port-register skew
     - 35 ps
   * - clock slew at registers (TT)
     - 25.1 ps
   * - placed cells, utilization
     - 54,568, 57.2%
   * - wire length
     - 635,823 um (M6 166,654 um)
   * - router violations
     - 0
   * - DRC violations outside the stock classes
     - 1,313

Passed: lock, design, size, placement, grid, lvs, macros, electrical, slack, corners,
routing, exceptions, constrained, clocks, sdc.

The failures fall into four groups:

- A name clash in the layout: the buffers that feed the SRAM clock pins were named like
  their output nets (``clock_macro_0``), so the netlist reader of the rtl, structure,
  crossings, equiv, gatesim, power and ir checks stopped, and the 24 nets had no
  parasitics. The buffers were renamed (commit a77113e). On the rebuilt layout (build r2)
  crossings, equiv, rtl and parasitics then passed, and structure failed only on ports
  that are unread or constant by design (76 inputs, 2 outputs), which are now listed with
  their reasons.
- The bench: the targeted and core_reset runs failed, so coverage, mutants and gatesim
  could not pass, and the workload figures (1.04 injections and 1.03 decrements per
  cycle) missed the goals of 2.0. The workload and targeted runs queue every port's
  completions for bank 0 ahead of those for bank 1, so one bank works at a time. With the
  completions interleaved between the banks, a trial copy of the bench read 2.000 and
  2.000 in the workload run and 2.000 in the targeted run.
- DRC in the power grid: 107 markers of M7.W.2 (M7 wider than 640 nm) and 1,206 of
  V6.S.1-2-3 (V6 cuts closer than 45 nm), all in the via stacks from M6 up to the mesh.
- ``record``: no row in runs/signoff.csv yet.
