signoff-rebuilt: whole run after the steering fix, and the ECO stage it called for
===================================================================================

The block was rebuilt from synthesis on commit df1ed76 (steering fix, scan chains ending on
reset flops) with ``make handoff`` and judged by a whole sign-off run in both modes. It took
35 minutes on eight cores. The verdict was SIGNOFF FAIL: 25 checks passed, power and IR
stayed open on the locked ``fakeram_256x128`` entry, and slack failed on one endpoint.

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.000769 ns (at least 0), scan_in[8] to u_station_8.spare_data[1]$_DFF_P_/SI
     fail hold/shift/FF: -0.000769 ns (at least 0), scan_in[8] to u_station_8.spare_data[1]$_DFF_P_/SI
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL tsu (not signed off): 25 passed; failed: slack, record; open: power, ir

Cause
-----

The route stage loads SS and FF in one session. The port budgets count from a reference
pin that the constraints pick at the mean clock arrival of the loaded corner, which there
is the slow one, so at FF a port path is timed against a pin that is not at FF's mean. The
route stage read this path at +6.5 ps, a session with FF alone at -4.1 ps, and sign-off at
-0.8 ps. The new first flop of chain 8 sits next to the ``scan_in`` pins, so its input path
is short.

Fix
---

A scripted ECO stage (``flow/eco.tcl``, commit b1b51af) now follows routing. It loads FF
alone, puts a delay cell in front of every endpoint under 5 ps, legalises the new cells with
every other cell locked, and routes only the changed nets again. On this block it added 43
delay cells and rerouted 83 nets with no router violation, in 20 s. Sign-off's slack check on
the result passed 36 of 36 items. The next whole run is signoff-freeze.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-rebuilt
     - after the ECO stage
   * - setup slack, func, SS
     - +174.0 ps
     - see signoff-freeze
   * - hold slack, FF
     - -0.8 ps
     - see signoff-freeze
   * - hold slack in the ECO stage's own FF session
     - -4.1 ps
     - +5.1 ps

The project's own scripts ran on the rebuilt block before the ECO stage: the four-state
reset simulation passed on the RTL and on the routed netlist (469 cycles, no control output
unknown), the scan shift passed on all 16 chains (13,588 flops), the bus plan check passed
25 of 25 segments and wrote the routed delays into the plan, the floorplan check passed 11
of 11 items, the SLVT share was 1.8% of 55,310 cells, and the clock report put every port
register inside its window (clk: 2,291 port registers, worst 24.7 ps from the mean against a
window of 58.8 ps at SS).
