signoff-final: whole sign-off run after the name and grid fixes
===============================================================

The second whole run judged the block rebuilt from commit 6b83df5 (``make layout-final``)
with the testbench of the same day, in both modes at SS, TT and FF. It took 38 minutes
on eight cores. The verdict was SIGNOFF FAIL: 22 checks passed, four are open on the
listed steering run, and power, ir and record failed.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  bench        15 of 16 items passed
   ERROR power        power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL tsu (not signed off): 22 passed; failed: power, ir, record; open: bench, coverage, mutants, gatesim

.. list-table:: Against the first whole run
   :header-rows: 1

   * - figure
     - signoff-first
     - signoff-final
   * - setup slack, func, SS
     - +109.4 ps
     - +66.6 ps
   * - hold slack, FF
     - +7.4 ps
     - +7.2 ps
   * - setup slack, shift, SS
     - +4.42 ns
     - +4.36 ns
   * - clock latency, skew, port skew
     - 319, 64, 35 ps
     - 344, 76, 42 ps
   * - placed cells, utilization
     - 54,568, 57.2%
     - 54,047, 57.0%
   * - DRC violations (judged rules)
     - 1,313
     - 0
   * - injections and decrements per cycle
     - 1.04, 1.03
     - 2.00, 2.00
   * - checks passed
     - 15
     - 22

The name clash of the SRAM clock buffers and the grid's via stacks were fixed, and the
bench's workload, targeted and core_reset runs pass. Setup lost 43 ps to the narrower via
stacks' blockage and a different placement draw, and still meets.

Open: the steering run (finding R4), and with it coverage, mutants and gatesim; power and
IR, which cannot run while the locked macro powers name ``fakeram_256x128``; the record
file. The project's own scripts ran on this layout as follows: the floorplan check passed 11 of
11 items, the stitched-design constraint check was clean in both modes, the reset
simulation passed on the RTL, the scan shift passed on all 16 chains (13,586 flops), and
the SLVT share was 1.1% of 54,047 cells. The four-state reset simulation of the routed
netlist failed: ``scan_out`` bits 0, 3, 4, 5, 9, 11, 12, 13 and 15 stay unknown after
reset, because those chains end on data flops without a reset. It stands in the open items.
The bus plan check and the clock report ran on the route-depth24 layout only.
