signoff-freeze: whole run on the RTL at freeze, with the ECO stage
====================================================================

The block was rebuilt from synthesis on commit 3f66253 (RTL at freeze, scan chains ending on
reset flops, ECO stage) with ``make handoff`` in a build folder of its own, and judged by a
whole sign-off run in both modes at SS, TT and FF with ``--record``. It took 38 minutes on
eight cores. The verdict was SIGNOFF OPEN: 26 checks passed, and only power and IR stayed
open, on the locked ``fakeram_256x128`` entry.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  power        0 of 1 items passed
           error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   SIGNOFF OPEN tsu (not signed off): 26 passed; open: power, ir

.. list-table:: Against the earlier whole runs
   :header-rows: 1

   * - figure
     - signoff-final
     - signoff-rebuilt
     - signoff-freeze
   * - setup slack, func, SS
     - +66.6 ps
     - +174.0 ps
     - +177.3 ps
   * - hold slack, FF
     - +7.2 ps
     - -0.8 ps
     - +7.8 ps
   * - setup slack, shift, SS
     - +4.36 ns
     - +4.49 ns
     - +4.49 ns
   * - clock skew, port-register skew
     - 64, 42 ps
     - 45.5, 22.1 ps
     - 45.5, 22.1 ps
   * - placed cells, utilization
     - 54,047, 57.0%
     - 55,310, 57.3%
     - 55,353, 57.3%
   * - bench, coverage, mutants, gatesim
     - open (steering)
     - pass
     - pass
   * - mutants caught, all and control
     - not judged
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The synthesis of the frozen RTL reported a worst slack of -82 ps by its own estimate, and
the routed block met setup with 177 ps to spare. The ECO stage added 43 delay cells, as in
run signoff-rebuilt.

Not judged or only in part
--------------------------

- Power and static IR did not run (locked ``fakeram_256x128`` entry, see the open items).
- The equivalence check notes that 2 of 44,904 compare points (``u_counters.eject_increment[1]``
  and ``[2]``) rest on 20,000 random cycles and not on a proof.
- The DRC deck ran on 71 of the die's 352 windows, and the SRAMs are black boxes taken as
  their LEF pins. ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells' pins.
- Paths through the SRAMs rest on their typical timing views.
- Five mutants survive: a pending-map bounce bit of bank 1, the record-read room constant of
  bank 1, two bits of the sampler's round-robin start position, and a ready-queue entry's
  clock-gate enable held at 1.

The project's own scripts ran on this layout: the four-state reset simulation of the routed
netlist passed (469 cycles, no control output unknown), the scan shift passed on all 16
chains (13,588 flops), the bus plan check passed 25 of 25 segments, the floorplan check
passed 11 of 11 items, the SLVT share was 1.8% of 55,353 cells, and the clock report put
all 2,291 port registers of ``clk`` inside the window (worst 24.7 ps from the mean at SS,
window 58.8 ps). The hand-off views passed their check, 9 of 9 items (clock-to-output
SS 598.6, TT 433.6, FF 339.0 ps).
