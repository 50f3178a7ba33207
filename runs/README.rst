Runs
====

One row for each run that decided something. Slack is at the SS corner with the func
constraints, 5% derates and 35 ps setup uncertainty; after placement the clocks are ideal.
Hold before the clock tree is only indicative. The testbench's steering failure and its fix
are recorded in bench-steering, which is a run of the function checks only. The power and IR
checks first ran alone on the block of signoff-sampler, one run for each corner, recorded in
signoff-closure. The ECO builds of release 1.2 and their runs of the timing checks alone are
recorded in eco-1.2, the layout builds of release 2.0 in clock-2.0 and the repair of its hold
on global routes in hold-2.0. Area is standard-cell area from synthesis, and the utilization
after placement counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synth-depth16
     - 9b4bf2c + bank
     - synthesis
     - -21
     - 
     - 
     - 
     - 
     - 41,535
     - 6,341
   * - place-depth16
     - 1f5d0a2
     - detailed placement
     - +36
     - 0
     - -7.7
     - 0.0985
     - 
     - 41,888
     - 16,258 (55%)
   * - synth-depth24
     - 1f5d0a2
     - synthesis
     - -128
     - 
     - 
     - 
     - 
     - 43,466
     - 6,777
   * - place-depth24
     - 245593c
     - detailed placement
     - +104
     - 0
     - -7.7
     - 0.0999
     - 
     - 43,353
     - 16,764 (55%)
   * - route-depth24
     - 245593c
     - detailed route, GDS
     - +109
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 53,862
     - 57.0%
   * - signoff-first
     - 8fb4bc1
     - whole sign-off
     - +109
     - 0
     - +7.4 (FF)
     - 0
     - 1,313
     - 54,568
     - 57.2%
   * - signoff-final
     - 6b83df5
     - whole sign-off
     - +67
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 54,047
     - 57.0%
   * - signoff-rebuilt
     - df1ed76
     - whole sign-off
     - +174
     - 0
     - -0.8 (FF)
     - 0
     - 0
     - 55,310
     - 57.3%
   * - signoff-freeze
     - 3f66253
     - whole sign-off, after the ECO stage
     - +177
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 55,353
     - 57.3%
   * - signoff-sampler, first run
     - f0c3cec
     - whole sign-off
     - +38
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 55,490
     - 57.1%
   * - signoff-sampler
     - 11035de
     - whole sign-off, after the ECO stage
     - +38
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 55,490
     - 57.1%
   * - power-ff, power-tt, power-ss
     - c59bc63 + [power] table
     - power and IR alone, block of signoff-sampler
     - 
     - 
     - 
     - 
     - 
     - 55,490
     - 57.1%
   * - signoff-closure
     - 18ba83e
     - whole sign-off, SIGNOFF PASS
     - +79
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 55,074
     - 56.9%
   * - release-build
     - e23c56c
     - fresh clone, make signoff, SIGNOFF PASS
     - +79
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 55,074
     - 56.9%
   * - release-1.0
     - 5ce675a
     - signoff --release on that build, SIGNOFF PASS
     - +79
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 55,074
     - 56.9%
   * - release-1.0-rebuild
     - 5ce675a (v1.0)
     - fresh clone, make handoff, views equal to 1.0's
     - +61 (routed)
     - 0
     - +6.6 (FF, ECO)
     - 0
     - 0
     - 55,074
     - 56.9%
   * - signoff-rtl
     - 1d58010
     - function checks of the gated RTL, pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - layout-lead3
     - 1d58010, SRAM clock three levels up
     - clock tree, stopped in routing
     - +8 (tree)
     - 0
     - 
     - 
     - 
     - 
     - 
   * - layout-gated
     - 27b1f5f, first form of the chain step
     - ECO stage
     - +56 (routed)
     - 0
     - +6.0 (FF, ECO)
     - 0
     - 
     - 53,901
     - 56.9%
   * - signoff-pw1
     - block of layout-gated
     - power alone
     - 
     - 
     - 
     - 
     - 
     - 53,901
     - 
   * - hold-a, hold-b, hold-c, hold-d
     - block of layout-gated from placement
     - ECO stage (record trials-1.1)
     - +58 to +70 (routed)
     - 0
     - +5.0 to +7.9 (FF, ECO)
     - 0
     - 
     - 51,639 to 53,640
     - 
   * - layout-outline
     - 25ced00
     - ECO stage
     - +24 (routed)
     - 0
     - +7.5 (FF, ECO)
     - 0
     - 
     - 52,831
     - 56.6%
   * - layout-spares
     - d66f352
     - ECO stage
     - +19 (routed)
     - 0
     - +8.1 (FF, ECO)
     - 0
     - 
     - 53,044
     - 56.7%
   * - signoff-1.1-stopped
     - 4940178
     - whole sign-off, stopped (scan chains cut)
     - 
     - 
     - 
     - 
     - 
     - 53,044
     - 
   * - signoff-1.1-first
     - e272e05
     - whole sign-off, SIGNOFF PASS, hold under 1.0's
     - +19
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 53,056
     - 56.8%
   * - signoff-1.1
     - 1730a7c
     - whole sign-off, SIGNOFF PASS, frozen against 1.0
     - +20
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 53,239
     - 56.9%
   * - release-build-1.1
     - 1730a7c, then b3de6ba
     - fresh clone, make signoff, SIGNOFF PASS
     - +20
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 53,239
     - 56.9%
   * - release-1.1
     - 4edad3b (v1.1)
     - fresh clone, make signoff, then signoff --release, SIGNOFF PASS
     - +20
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 53,239
     - 56.9%
   * - tt-1.1, ss-1.1
     - block of signoff-1.1
     - power and IR alone
     - 
     - 
     - 
     - 
     - 
     - 53,239
     - 56.9%
   * - signoff-eco2
     - cc25919 and the patch placement of that day, not committed
     - timing checks only, SIGNOFF FAIL: electrical, 20 slew pins (record eco-1.2)
     - +53
     - 0
     - +6.7 (FF)
     - 0
     - 
     - 53,239
     - 56.9%
   * - signoff-eco3
     - e90c5b6 and the patch placement of that day, not committed
     - timing checks only, SIGNOFF FAIL: electrical, 6 ports without a buffer (record eco-1.2)
     - +32
     - 0
     - +5.0 (FF)
     - 0
     - 
     - 53,239
     - 56.9%
   * - signoff-eco4
     - 1038b8a
     - timing checks only, SIGNOFF PARTIAL, all eight passed (record eco-1.2)
     - +40
     - 0
     - +7.2 (FF)
     - 0
     - 
     - 53,239
     - 56.9%
   * - signoff-1.2
     - 1038b8a, views 5c0c909
     - whole sign-off, SIGNOFF PASS, frozen against 1.1
     - +40
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 53,239
     - 56.9%
   * - release-1.2
     - 9820b5b
     - fresh clone, make signoff, then signoff --release, SIGNOFF PASS (31 checks)
     - +40
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 53,239
     - 56.9%
   * - tt-1.2, ss-1.2
     - block of signoff-1.2
     - power and IR alone, 2.33% at TT and 2.87% at SS (record signoff-1.2)
     - 
     - 
     - 
     - 
     - 
     - 53,239
     - 56.9%
   * - release-1.0-rebuild-1.2
     - 5ce675a (v1.0)
     - fresh clone, make handoff, views equal to 1.0's (record release-1.2)
     - +61 (routed)
     - 0
     - +6.6 (FF, ECO)
     - 
     - 
     - 
     - 
   * - release-1.2-rebuild-2.0
     - 9820b5b
     - fresh clone, make handoff, views and routed DEF equal to 1.2's (record release-2.0)
     - 
     - 
     - 
     - 
     - 
     - 53,239
     - 56.9%
   * - bench-2.0
     - 5113664 to 57cb129
     - function checks only: bench, coverage, mutants, lockstep (record bench-2.0)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-refill
     - 529f20c
     - function checks only: bench, coverage, mutants, lockstep (record bench-refill)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - clock-2.0 b to e
     - 5113664 with the flow of 812bd40 to 0f08560
     - whole layout and sign-off's timing checks, four builds (record clock-2.0)
     - +72 to +80
     - 0
     - +2.4 to +7.0 (FF)
     - 0
     - 
     - 
     - 
   * - clock-2.0 r2
     - 57cb129 with the flow of 24a2cab
     - whole layout and sign-off's timing checks; the block of release 2.0 (record clock-2.0)
     - +31
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 55,905
     - 57.7%
   * - hold-margin-150, allowance-pads
     - 57cb129, flow changes not committed
     - route stage only: the hold repair's setup margin at 150 ps, and delay cells at the
       allowance registers' inputs; neither kept the delay cells off ``u_axi.threshold[0]``'s
       output (record signoff-2.0)
     - +18 (layout timer)
     - 0
     - +5.2 (FF, layout timer)
     - 0
     - 
     - 
     - 
   * - signoff-2.0
     - 57cb129 with the flow of b3a1aad
     - whole sign-off, SIGNOFF OPEN (29 passed, the masked workload's goal open), frozen
       against 1.2
     - +31
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 55,905
     - 57.7%
   * - tt-2.0, ss-2.0
     - block of signoff-2.0
     - power and IR alone, 2.32% at TT and 2.87% at SS (record signoff-2.0)
     - 
     - 
     - 
     - 
     - 
     - 55,905
     - 57.7%
   * - release-build-2.0, release-2.0
     - b3a1aad, then 0497bd7
     - fresh clone, make handoff (block equal to signoff-2.0's), then make signoff, SIGNOFF
       OPEN (29 passed, the masked workload's goal open), own checks pass (record release-2.0)
     - +31
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 55,905
     - 57.7%
   * - hold-2.0
     - 57cb129 with the flow of ee4e748
     - route stage to hand-off on clock-2.0 r2's clock-tree database, estimates on global routes from
       the extraction rules, sign-off's timing checks (record hold-2.0)
     - +90
     - 0
     - +1.1 (FF)
     - 0
     - 
     - 54,781
     - 57.4%
   * - signoff-2.0-refill
     - cf9757d (RTL 0dc65fc)
     - fresh clone, make signoff with --record, SIGNOFF FAIL (29 passed, static IR on VDD at FF
       3.22%, pending), own checks and --release not run (record signoff-2.0-refill)
     - +102
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 54,618
     - 
   * - bench-2.1
     - 3655585, then 3700bb8 to eb58953
     - function checks and single cases: the four mends' cases fail before the mend and pass
       after; three cases for surviving mutants; lockstep on all-targeted traffic (record
       bench-2.1)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - workload-rates-2.1
     - d0b451b
     - the workload with every consumer untargeted, ten seeds at STEER_MASK 0x0011 and 0:
       1.990 and 1.975 to 1.980 injections a cycle (record workload-rates-2.1)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-2.1
     - d0b451b
     - fresh clone, make signoff with --record, SIGNOFF PASS (30 passed), static IR 1.92% at
       FF, own checks pass (record signoff-2.1)
     - +99.5
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 54,992
     - 
   * - release-2.1
     - f2dbb62 (block of d0b451b)
     - the clone of signoff-2.1 at the commit of its record, make signoff with --release,
       SIGNOFF PASS (31 passed), own checks pass (record release-2.1)
     - +99.5
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 54,992
     - 
   * - tt-2.1, ss-2.1
     - block of signoff-2.1
     - power and IR alone, 2.32% at TT and 2.86% at SS (record signoff-2.1)
     - 
     - 
     - 
     - 
     - 
     - 54,992
     - 
   * - bench-2.2
     - 1fee122, then 24feaa2 to bdf839e
     - single cases and every run of the bench: the two mends' cases fail before the mend and
       pass after; a case for two surviving mutants of the on-way count, at every unit; lockstep on
       all-targeted traffic (record bench-2.2)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-pre-2.2
     - 482d3ff (RTL branch)
     - the first layout of the mended RTL, sign-off's checks up to the grid, then stopped:
       hold at SS -0.19 ps at one completion-port register (record signoff-2.2)
     - +90.3
     - 0
     - -0.2 (SS)
     - 0
     - 
     - 
     - 
   * - signoff-gates-2.2
     - a1daa98
     - fresh clone, make signoff: SIGNOFF PASS (30 passed), then make check-bus-plan failed on
       station 10's task port, clocked +39.8 ps from the mean (record signoff-2.2)
     - +90.3
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 55,978
     - 
   * - workload-rates-2.2
     - 21023fb
     - the workload with every consumer untargeted, ten seeds at STEER_MASK 0x0011 and 0:
       1.990 and 1.975 to 1.980 injections a cycle, as on release 2.1 (record
       workload-rates-2.2)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-2.2
     - bdf839e
     - fresh clone, make signoff with --record, SIGNOFF PASS (30 passed), static IR 1.93% at
       FF, own checks pass (record signoff-2.2)
     - +64.4
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 56,643
     - 
   * - release-2.2
     - b06c2f0 (block of bdf839e)
     - the clone of signoff-2.2 at the commit of its record, make signoff with --release,
       SIGNOFF PASS (31 passed), own checks pass (record release-2.2)
     - +64.4
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 56,643
     - 
   * - tt-2.2, ss-2.2
     - block of signoff-2.2
     - power and IR alone, 2.32% at TT and 2.86% at SS (record signoff-2.2)
     - 
     - 
     - 
     - 
     - 
     - 56,643
     - 
   * - bench-2.3
     - 0f85f66, then 4fa5518 to fb017c9
     - single cases, every run of the bench and make stopped-units: mask_pair_room and 1,106 of
       3,200 random runs fail before the mend, all pass after; five cases' new stimulus; two
       surviving mutants caught by new rounds (record bench-2.3)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-pre-2.3
     - 2ca8472 (working tree)
     - make signoff without --record on the first layout of the mended RTL: 29 passed,
       rebuilt failed on the stale views and record on the new figures (record signoff-2.3)
     - +100.1
     - 0
     - +0.2 (FF)
     - 0
     - 0
     - 56,186
     - 
   * - signoff-bench-2.3
     - 1b4c501
     - fresh clone, make signoff with --record, SIGNOFF FAIL: the design check refused the
       bench's parameter override and mutants and gatesim could not build the bench on the
       netlist (record signoff-2.3)
     - +100.1
     - 0
     - +0.2 (FF)
     - 0
     - 0
     - 56,186
     - 
   * - workload-rates-2.3
     - 1b4c501
     - the workload with every consumer untargeted, ten seeds at STEER_MASK 0x0011 and 0:
       1.990 and 1.975 to 1.980 injections a cycle, as on release 2.2 (record
       workload-rates-2.3)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-2.3
     - 349f652
     - fresh clone, make signoff with --record, SIGNOFF PASS (30 passed), static IR 1.92% at
       FF, own checks pass (record signoff-2.3)
     - +100.1
     - 0
     - +0.2 (FF)
     - 0
     - 0
     - 56,186
     - 
   * - release-2.3
     - 7df0c09 (block of 349f652)
     - the clone of signoff-2.3 at the commit of its record, make signoff with --release,
       SIGNOFF PASS (31 passed), own checks pass (record release-2.3)
     - +100.1
     - 0
     - +0.2 (FF)
     - 0
     - 0
     - 56,186
     - 
