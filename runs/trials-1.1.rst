trials-1.1: layout trials on hold cells and logic power for release 1.1
=======================================================================

Release 1.1 is to keep release 1.0's function, outline and pins while it halves the hold
cells and cuts the logic power at FF by a tenth. The budget of release 1.0 (record
release-1.0-budget) names the causes: 2,217 of its 3,892 hold cells pad scan inputs, 729
pad SRAM inputs, and the 1,278 free-running slot-body flops of the ring draw 1.71 mW of
the 15.23 mW of logic power. These runs tried one remedy or one setting each. All of them
but the last two start from the same placement, and each names the cells that it changed.
Hold cells are counted by ``flow/block_budget.py``.

Ring slot gating (runs signoff-rtl and signoff-pw1)
---------------------------------------------------

Each station now gates its 71 body flops with its arriving valid bit, and each injector
with the valid bit or an open insertion window (commit 1d58010). The sign-off function
checks on the new RTL (run signoff-rtl: lock, design, bench, coverage, mutants) passed as
before, with 16 of 16 bench runs and both mutant items. On the first block built from it
(run layout-gated below), the sign-off power check alone (run signoff-pw1) gave:

.. list-table:: Power at FF on the workload, mW
   :header-rows: 1

   * - group
     - release 1.0 (release-build)
     - signoff-pw1
   * - clock network (tree, SRAM clock drivers, aclk, gates)
     - 5.54
     - 5.29
   * - sequential
     - 7.75
     - 6.34
   * - combinational
     - 1.93
     - 1.88
   * - logic, all but the macros
     - 15.23
     - 13.51

Flops behind a clock gate went from 65.5% to 74.9% (216 gates). The macros' Liberty power
is unchanged at 99.2 mW.

Hold trials
-----------

.. list-table:: Hold cells after the ECO stage, by class
   :header-rows: 1

   * - run
     - change
     - scan
     - SRAM
     - port
     - functional
     - all
     - routed setup / FF hold (ps)
   * - release-build
     - release 1.0
     - 2,217
     - 729
     - 371
     - 575
     - 3,892
     - +60.7 / +6.6
   * - layout-lead3
     - SRAM clock taken three tree levels above the leaf
     - 
     - 
     - 
     - 
     - 3,396 after the tree alone
     - stopped in routing
   * - layout-gated
     - ring gating, chains in tree order, hold repair at the tree and on global routes
     - 82
     - 757
     - 526
     - 1,576
     - 2,941
     - +55.7 / +3.8
   * - hold-a
     - as layout-gated, no hold repair at the tree stage
     - 62
     - 670
     - 404
     - 1,252
     - 2,388
     - +58.6 / +5.7
   * - hold-b
     - as hold-a, SRAM clock three levels up, its driver beside the tapped one
     - 65
     - 602
     - 578
     - 1,327
     - 2,572
     - +70.3 / +5.0
   * - hold-c
     - as hold-a, repair pads only ends under its margin (5 ps global routes, 3 ps routed)
     - 28
     - 180
     - 255
     - 223
     - 686
     - +57.6 / +5.0
   * - hold-d
     - as hold-c, 0 ps on global routes and 6 ps routed
     - 31
     - 112
     - 260
     - 260
     - 663
     - +57.5 / +6.1

Run layout-lead3 hung each SRAM's clock driver three levels above its nearest leaf instead
of two, to clock the SRAMs earlier and spare their 50 ps of input hold. The copies stood at
the SRAM clock pins, so their input wires loaded second-level tree nets across the die: one
BUFx12 stage took 202 ps at SS, the latest register clock pin arrived at 532 ps against
372 ps in release 1.0, and the tree stage alone inserted 3,396 hold cells. The run was
stopped in routing. Run hold-b placed the same copies beside the driver that they tap,
which kept the tree, but the SRAMs then drove their own long clock wires and the hold
cells rose against hold-a. The SRAM clock stays two levels above the leaf.

Run layout-gated showed what the ring gating costs: the slot bodies are now launched and
captured behind different gates, and 472 hold cells pad those flop-to-flop hops, against
65 in release 1.0. Runs hold-a to hold-d removed causes in the repair instead. Padding at
the tree stage on placement estimates was redone on global routes for most ends (hold-a
saved 553 cells by leaving it out). The router's hold repair by default also pads ends that
already meet the margin, to keep slack in hand, and on global routes it put 1,469 cells on
45 failing ends. Asked to pad only the ends under the margin (hook
``tools/hold_repair.tcl``), it put 625 (hold-c). Hold-d, which repaired only failing ends on
global routes and left the margin to the extracted wires, came out about the same.

The flow keeps hold-c's split, with the routed repair at 8 ps and the ECO stage, which
times FF alone as sign-off does, aiming at 7.5 ps, so that the block keeps release 1.0's
+6.3 ps at sign-off.

Scan chains in tree order, and what these trials did not show
-------------------------------------------------------------

Since commit 27b1f5f the clock tree stage takes each clock's flops in the order of a walk
of its tree and cuts them into the same chains. Runs layout-gated, hold-a to hold-d,
layout-outline and layout-spares ran a first form of that step, which disconnected each
chain's old scan inputs only when it came to that chain, and so cut flops that earlier
chains had already taken: in 14 of the 15 ``clk`` chains most scan inputs were left open.
The scan-shift check found it on run layout-spares (14 chains never shifted the pattern),
and sign-off run signoff-1.1-stopped, started on that block, was stopped after its lock and
rebuilt checks. The scan-input figures of these runs are therefore too low, and so are
their totals. The step now takes every scan input of a clock off before it joins any again
and stops if a scan flop is left off a chain. The figures of the repaired block are in
record signoff-1.1.

Outline and spares (runs layout-outline and layout-spares)
----------------------------------------------------------

Run layout-outline laid the block out on release 1.0's outline with every pin placed from
the table of 1.0's positions. The ECO stage, timing FF alone, then read -9.1 ps on port
inputs that the route stage, with both corners loaded, read above its margin, and added
546 cells in three rounds (1,710 hold cells in all). Its delay cells are now sized to each
end's shortfall (commit d66f352). Run layout-spares added the 768 spare cells; its ECO
stage found nothing under 7.5 ps, and it had 1,341 hold cells. Routed setup at SS was
+23.5 ps on layout-outline and +18.9 ps on layout-spares.
