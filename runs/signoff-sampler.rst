signoff-sampler: whole runs after the sampler change
====================================================

The sampler change of commit f0c3cec (takes charged only while a bank can make them,
an arc's lone unit shared with bank 1, offers stepping one unit a cycle with no allowance)
came after RTL freeze, for the steering run's delivery check that failed on the frozen RTL
(six untargeted tasks bounced until the next snapshot, the last reaching its unit 970
cycles after it was queued; 123 cycles with the change). Two whole runs judged the rebuilt
block, in both modes at SS, TT and FF.

First run
---------

The block rebuilt from f0c3cec (``make handoff``) failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: u14_task_ready
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL tsu (not signed off): 25 passed; failed: electrical; open: power, ir

Timing repair had removed the input buffer of ``u14_task_ready``, which then fed three
gates. The ECO stage now gives a buffer to every input port that reaches logic other than
buffers, delay cells or inverters (commit 11035de). On a copy of the routed block it
buffered that port alone, and sign-off's electrical and slack checks passed.

The new sampler decides its offers from the allowance after this cycle's retargets, so the
path from the AXI slave's THRESHOLD register through the allowance at a snapshot and the
round-robin pick into the offer registers is now the worst in the block. It met with 19.5 ps
at the route stage and 37.7 ps in sign-off, against 177 ps for the worst path of the frozen
RTL. Synthesis grew by about 800 cells, and the outline by one row (435.40 x 72.63 um).

Second run
----------

The block rebuilt from 11035de with ``make handoff`` in a build folder of its own was judged
with ``--record``, in 40 minutes on eight cores. The ECO stage buffered ``u14_task_ready`` and
put one delay cell in front of the one endpoint under 5 ps at FF.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN tsu (not signed off): 26 passed; open: power, ir

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-freeze
     - first run
     - signoff-sampler
   * - setup slack, func, SS
     - +177.3 ps
     - +37.7 ps
     - +37.7 ps
   * - hold slack, FF
     - +7.8 ps
     - +4.6 ps
     - +4.6 ps
   * - setup slack, shift, SS
     - +4.49 ns
     - +4.45 ns
     - +4.45 ns
   * - synthesized cells, placed cells
     - 43,440, 55,353
     - 44,241, 55,490
     - 44,241, 55,490
   * - die
     - 435.29 x 72.36 um
     - 435.40 x 72.63 um
     - 435.40 x 72.63 um
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The mutant check drew two survivors in the new sampler: the take-in-flight margin charged
to the neighbouring unit, and a stuck bit in arc 0's round-robin lookup. The steering run
then gained exact-count cases at small allowances with one bank, and two-bank cases where
units without allowance must get nothing (commit 79050a3). A run of the function checks on
the same netlists (design, bench, coverage, mutants, gatesim) then passed with 30 of 30 and
20 of 20 mutants caught and no survivor. The equivalence
check rests 2 of its 44,814 compare points (``u_counters.eject_increment[1]`` and ``[2]``) on
20,000 random cycles, and the DRC deck ran on 71 of the die's 352 windows.

The project's own scripts ran on this layout: the four-state reset simulation passed on the
RTL and on the routed netlist, the scan shift passed on all 16 chains (13,558 flops), the
floorplan check passed 11 of 11 items, the SLVT share was 1.2% of 55,490 cells, the clock
report put all 2,291 port registers of ``clk`` inside the window (worst 22.9 ps from the mean
at SS, window 58.8 ps), and the views passed their check, 9 of 9 items. The bus plan check
failed on one segment: the task port of a moved station (U2 to U5, U10 to U13) has 243.0 ps
of wire and repeaters against 174 ps, the unit output budget less the launching register's
whole clock insertion, which grew with the tree (337 ps mean at SS against 323 ps). Sign-off
times those outputs from the mean clock arrival and passes them. The miss is listed among
the open items, and the routed delays are written into the plan.
