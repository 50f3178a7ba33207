Runs
====

One row for each run that decided something. Slack is at the SS corner with the func
constraints, 5% derates and 35 ps setup uncertainty; after placement the clocks are ideal.
Hold before the clock tree is only indicative. The testbench's steering failure and its fix
are recorded in bench-steering, which is a run of the function checks only. The power and IR
checks first ran alone on the block of signoff-sampler, one run for each corner, recorded in
signoff-closure. Area is standard-cell area from synthesis,
and the utilization after placement counts cells, taps and macros over the core.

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
