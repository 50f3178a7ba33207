bench-2.0: the testbench on the per-unit steering function
==========================================================

Release 2.0's RTL (commit 5113664) makes STEER_MASK act per unit in the fallback and the
retarget, where release 1.2 closed both for a whole arc as soon as any of its units was
masked. Release 1.2's testbench on the new RTL passed 13 of its 16 bench items. The three
runs that failed ended in mask cases whose expectations came from the per-arc form:

.. code-block:: text

   BENCH FAIL test=mask_saturation cycle 3561: RETARGETS reads 8 while arc 1 had masked units
   BENCH FAIL test=mask_retarget cycle 3531: 4 untargeted tasks for the full unit 3 delivered elsewhere, arc 1 has a masked unit
   BENCH FAIL test=mask_single cycle 3236: 12 untargeted tasks delivered before the next load, 5 at unit 5 and 7 at unit 10, expected exactly 8 at each

We moved those expectations to the per-unit function, set the mask rule's window from the
lag that the specification states, and added the cases of the design review's rows N1 to
N4. Every run now passes on the 2.0 RTL.

Mask rule
---------

The rule is unchanged in what it judges: once the allowance load has read a mask, no
untargeted task reaches a unit that the load and the register both mask, and every task is
delivered. The fallback and the retarget now follow a write three core cycles after the
register changes, against one in release 1.2, so a unit counts as barred at an edge only
where the register has held its bit over the four edges before it (two in release 1.2).

Changed expectations
--------------------

.. list-table::
   :header-rows: 1

   * - case
     - release 1.2 expected
     - release 2.0 expects
   * - mask_saturation (0x0F00, THRESHOLD 48, unit 3 full)
     - the 8 flits that miss unit 3 circle, RETARGETS stays 0
     - they are retargeted to units 0 to 2, RETARGETS from 1 to 8 (8 seen), the next
       snapshot holds the 8 at the open units and none at units 3 or 8 to 11
   * - mask_saturation, every queue at the threshold
     - arc 1 takes no untargeted task, its flag closes the fallback
     - arc 1 falls back over its four open units, so some tasks reach it (16 of 32), none at
       units 3 or 8 to 11
   * - mask_saturation, end
     - the 8 circling tasks keep unit 3 and reach it once it drains, RETARGETS 0
     - none of them reaches unit 3, RETARGETS is not 0
   * - mask_retarget (0x0100, unit 3 full), first 4 tasks
     - nothing delivered, RETARGETS 0
     - all 4 delivered in arc 1 within the bound, none at unit 3 or the masked alternate
       unit 8, RETARGETS exactly 4
   * - mask_retarget, next 4 tasks
     - they take unit 3's remaining allowance and circle, RETARGETS 0
     - the first retarget zeroed unit 3's allowance, so both arcs fall back, nothing reaches
       units 3 or 8, RETARGETS from 4 to 8 (5 seen)
   * - mask_retarget, mask cleared
     - the 8 circling tasks are retargeted within 40 cycles, RETARGETS exactly 8
     - nothing circles by then, the write changes nothing
   * - mask_single (0xFBDF, THRESHOLD 8)
     - exactly 8 at unit 5 and 8 at unit 10 before the next load
     - the same since commit 57cb129 (from 1 to 8 at each before it, 5 and 7 seen)
   * - mask_single, after the re-mask to 0xDFFF
     - exactly 8 at unit 13, and 16 at units 5 and 10 from the first load alone
     - the same since commit 57cb129, with all 24 tasks delivered (before it, at most 8 at
       each of units 5, 10 and 13)
   * - mask_midwrite, comment only
     - the fallback follows a write at once
     - the fallback follows a write after the lag

mask_single keeps release 1.2's exact counts again. On the first 2.0 RTL (commit
5113664) it could not. With nothing live, the offers of an arc with one open unit park
on that unit, and the sampler counted each parked offer to bank 0 as a take of up to 4
on its way. Units 5 and 10 were therefore never offered again once 4 or less of their
allowance was left, and they kept 3 and 1 until the next snapshot while the other tasks
waited in the pending map. We had widened the expectation to 1 to 8 at each. Commit
57cb129 counts an offer in an arc with a masked unit as a take on its way only when a
bank can take it, and the case now asks for exactly 8 at units 5 and 10 before the next
load, exactly 8 at unit 13 after it, and all 24 tasks delivered. It also checks that
units 5, 10 and 13 are empty at the snapshot, so that each allowance is 8.

On a copy of the RTL with commit 57cb129 reverted, the case fails as before (Verilator, the
core_reset run alone):

.. code-block:: text

   mask_single: 5 untargeted tasks at unit 5, 7 at unit 10 before the next load at edge 3297
   BENCH FAIL test=mask_single cycle 3236: 12 untargeted tasks delivered before the next load, 5 at unit 5 and 7 at unit 10, expected exactly 8 at each

New cases
---------

.. list-table::
   :header-rows: 1

   * - case
     - review row
     - what it checks
     - release 1.2's RTL
   * - mask_fallback_unit
     - N3
     - THRESHOLD 0 spends both arcs. Under 0xDFF6 the fallback goes round units 0 and 3
       alone and nothing reaches arc 0, whose only open unit is 13. Under 0xCFF7 arc 1
       keeps one open unit and closes, and the work goes round units 12 and 13. Under
       0xCFD7 each bank alone must reach every one of units 5, 12 and 13, so the fallback's
       start positions pass over the masked units 6, 7 and 14
     - fails (each mask closes both arcs, and none of the 64 tasks is placed)
   * - mask_retarget_skip
     - N1
     - THRESHOLD 48, 0x0020, unit 4 the only live unit of arc 0 and then full. One flit
       misses unit 4, skips the masked alternate 5 and reaches unit 6, RETARGETS +1
     - fails (the flit circles, RETARGETS 0)
   * - mask_single_open
     - N3
     - 0x0F07 at THRESHOLD 8, 144 tasks from both banks. Unit 3 takes at most its 8, no
       bank falls back to arc 1, nothing reaches units 0 to 2 or 8 to 11
     - passes
   * - mask_stall
     - N3
     - 0x0F07, unit 3 full and taking nothing for 2,000 cycles under mixed work. The
       untargeted flits that circle for unit 3 stay within its allowance of 8
     - passes
   * - mask_reset_phase
     - N2
     - a core reset released on the other ``aclk`` phase, then a write of 0x0F00 on the
       first edge of the load's cycle. The load takes the new value, so units 8 to 11 get
       no allowance and units 4 to 7 get 8 each
     - passes
   * - mask_remask
     - N2
     - THRESHOLD 0, loaded with 0x00F0, rewritten to 0xF000 and back in mid-interval. No
       task released after the lag of each write reaches the units it masks
     - fails (no fallback into arc 0 under either mask)
   * - mask_sustained
     - masked workload
     - STEER_MASK 0x0011, two bursts in different sampling intervals, each measured over
       400 cycles across an allowance load, half the consumers untargeted
     - passes, lower figures (below)

The cases are chained onto existing runs with ``+then=``, so the bench keeps twelve runs.
Each new check was seen to fail once: mask_fallback_unit, mask_retarget_skip and
mask_remask on release 1.2's RTL, mask_reset_phase on a copy of the RTL whose allowance
load reads the ``clk`` copy of the mask (units 4 to 7 got no allowance), and the third mask
of mask_fallback_unit on the two start-table mutants below.

Masked workload and the stalled unit
------------------------------------

Both releases ran the same chained runs in Verilator, as sign-off does, and in the
four-state simulator.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 RTL
     - release 2.0 RTL
   * - masked injections per cycle, Verilator (burst 0, burst 1, figure)
     - 1.998, 1.970, 1.984
     - 1.998, 1.965, 1.981
   * - the same, four-state simulator
     - 1.995, 1.918, 1.956
     - 1.995, 1.980, 1.988
   * - masked decrements per cycle, both simulators
     - 2.000
     - 2.000
   * - worst wait of the targeted tasks in mask_stall, chained after steering (cycles)
     - 25
     - 25
   * - the same, mask_stall alone from reset (Verilator)
     - 25
     - 29
   * - untargeted flits that circled for unit 3, chained and alone
     - 3 and 5
     - 3 and 6

The two simulators give different figures for the same release because the testbench's
random stream is drawn by several processes, whose order within a time step differs
between them. The difference between the releases on this case is within that spread.
The allowances run out only near the end of each window, so release 1.2's closed
fallback costs it little here. With every consumer untargeted, release 1.2's run does not finish within its
watchdog, and both releases give 1.980 at STEER_MASK 0. With half the consumers
untargeted and STEER_MASK at 0 both releases give 1.999 in the four-state simulator, so
the mask itself costs between 0.5 and 2% of the injection rate on this workload, and the
goal of 2.0 is missed.

The loss comes where the allowances run out inside the window. In the four-state run
injector 1 found no ready task in 7 of the 400 cycles of burst 1, and in each of them
(edges 13082 to 13090) arc 1 was spent while arc 0 still held some allowance that no unit
could take, so no bank fell back to arc 1 and its queues ran dry. This is the steering
rule of release 1.2 (an arc is used by the fallback only when the other arc is spent or
has no room). The seven open units of each arc at 0x0011 exhaust their allowance sooner
than eight would, which brings that moment into the window.

Three attempts on the masked figure, all on the Verilator run that sign-off makes:

.. list-table::
   :header-rows: 1

   * - attempt
     - masked injections per cycle
     - kept
   * - commit 57cb129: in an arc with a masked unit only an offer that a bank can take counts
       as a take on its way (it mends mask_single's stranded allowance)
     - 1.981, unchanged
     - yes
   * - release 1.2's RTL on the same case, whose arcs close their fallback outright
     - 1.984
     - not a change of 2.0
   * - a bank no longer held back by a masked arc that has allowance left but no offer
       with allowance in that cycle, on a copy of the RTL (``make lockstep`` still found no
       mismatch at STEER_MASK 0)
     - 1.993
     - no: it gives units untargeted work beyond their allowance while allowance remains,
       against the specification's steering rule, and still misses 2.0

The goal stands open in ``signoff/pending``. The injectors idle only where the steering holds
untargeted records back by its own rule, which no release has changed at STEER_MASK 0.

Lockstep
--------

``make lockstep`` runs release 2.0's RTL and release 1.2's RTL, from commit 9820b5b with
its modules renamed, on the same inputs over the twelve cases that leave STEER_MASK at 0,
and compares every output at every falling clock edge:

.. code-block:: text

   BENCH PASS
   lockstep: 43779 cycles compared, 0 mismatches

Its bad case (``make lockstep-cases``) delays release 1.2's ``sub_ready`` by a cycle and is
caught at the first handshake.

Results
-------

From ``signoff run signoff/tsu.toml --only design,bench,coverage,mutants -j 6`` on the
testbench of commit e254ee7:

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 591 s
   PASS  coverage     3 of 3 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 1037 s
   figures: bench_injections_per_cycle=2 bench_decrements_per_cycle=2 bench_completion_to_ring_cycles=9
     bench_masked_injections_per_cycle=1.981 bench_masked_decrements_per_cycle=2
     bench_targeted_injections_per_cycle=2 bench_pending_wait_cycles=141 bench_mixed_injections_per_cycle=0.382

With mask_single's exact counts, ``signoff run signoff/tsu.toml --only design,bench -j 4``
on the RTL of commit 57cb129 gives:

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 483 s
   figures: bench_injections_per_cycle=2 bench_decrements_per_cycle=2 bench_completion_to_ring_cycles=9
     bench_masked_injections_per_cycle=1.981 bench_masked_decrements_per_cycle=2
     bench_targeted_injections_per_cycle=2 bench_pending_wait_cycles=141 bench_mixed_injections_per_cycle=0.382
   mask_single: 8 untargeted tasks at unit 5, 8 at unit 10 before the next load at edge 3297
   mask_single: 8 untargeted tasks at unit 13 after the load, 16 at units 5 and 10 in all

The case now reads the OCCUPANCY registers before it queues its tasks, which moves the
later stimulus of that run by a few cycles. ``signoff run signoff/tsu.toml --only
design,coverage,mutants -j 4`` on commit 9905652 with main's records merged gave the same
figures as before: lines 678 of 678, branches 271 of 271, mutants 30 of 30 and control 20 of
20. The mutant figures below are those of commit e254ee7.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 testbench on 2.0 RTL
     - release 2.0 testbench
   * - bench items passing
     - 13 of 16
     - 16 of 16
   * - cases
     - 19
     - 26
   * - coverage, lines and branches
     - not run
     - 673 of 673, 271 of 271
   * - mutants, all and control
     - not run
     - 30 of 30, 20 of 20 (29 of 30 and 19 of 20 before the third mask of
       mask_fallback_unit)
   * - lockstep with release 1.2 at STEER_MASK 0
     - none
     - 43,779 cycles, 0 mismatches

The first mutant run left two survivors in the start table, both in the new logic: bit 2
of ``~first_onehot`` stuck at 1 in the pick that fills start 2's second entry (the second
fallback offer of arc 0 equal to the first when positions 2 and 3 are masked), and bit 0
of arc 0's first entry for start 6 stuck at 0 (the first fallback offer on masked
position 6 instead of position 7). The third mask of mask_fallback_unit catches both,
and the simulator showed each on an edited copy of the RTL before the run. Of the ten
drawn mutants in the sampler and the injectors, four are in the release 2.0 logic, and
mask_fallback_unit and mask_reset catch them.

Open points
-----------

- The masked workload misses the 2.0 goal: 1.981 injections a cycle in sign-off's run.
- The mask rule judges a task over the span from its release to its delivery, so it cannot
  show that the window is no wider than the lag. mask_remask passes with a window of one
  or two cycles as well.
