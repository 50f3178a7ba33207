bench-refill: the masked workload's injection rate
==================================================

Release 2.0's RTL gave 1.981 injections per cycle on the masked workload (bench case
mask_sustained, STEER_MASK 0x0011, half the consumers untargeted), against the goal of
2.0. The same case at STEER_MASK 0, on a scratch copy of the case, gives 2.000 in both
windows, so the loss is the mask's.

Cause
-----

We traced every cycle of both windows in Verilator, with the testbench's inputs unchanged:
for each bank the ready-queue counts, the arc choice, usable and held arcs, bounces and
the pending map, and from the sampler the spent flags, the offers with their allowance,
every unit's allowance and the takes on their way. The counted span of the first window
has 1 idle injector cycle and that of the second 14. No slot was busy, the ring limit
never held an injector back, no record bounced and both pending maps were empty.

In the 14 cycles (I1, edges 13085 to 13108) arc 1 was spent and arc 0 was not. Arc 0's
offers to both banks carried allowance, so every untargeted record went to arc 0 by its
allowance, and arc 1 got only the targeted records, about one in two cycles. The fallback
to arc 1 stayed shut because arc 0 still had allowance and room. Bank 1's queue for arc
0 grew from 1 to 8 while both queues for arc 1 stayed empty, and the fallback opened only
when that queue was full. Each line gives the edge, the inserts of I1 and I0, the two banks'
offers to I1, and for each bank its queue counts for arcs 0 and 1, its arc choice and its
usable and held arcs (arc 1 first), then the spent flags and the offers' allowance bits:

.. code-block:: text

   e=13094 ins=01 rv1=00 k0=4,0 ua0=0 us0=01 hd0=01 k1=4,0 ua1=0 us1=01 hd1=01 sp=10 al=0101
   e=13096 ins=01 rv1=00 k0=5,0 ua0=0 us0=01 hd0=01 k1=5,0 ua1=0 us1=01 hd1=01 sp=10 al=0101

The one idle cycle of the first window (I0, edge 10048) came a cycle before arc 0 was
spent. Its last allowance (unit 15) was covered by takes on their way, so arc 0 was
neither offered with allowance nor spent, and both banks sent their records to arc 1 by
its allowance. The record of the first attempts (bench-2.0) put the loss down to
allowance that no offer carried. The trace shows that this is the case in 1 of the 15
cycles, and that in the other 14 the offers did carry it.

Fix
---

In an arc where STEER_MASK names a unit and at least two units are unmasked, a bank whose
ready queue for that arc is empty, while its queue for the other arc is not, places its
untargeted record in that arc ahead of the other arc's allowance (commit 529f20c). The
sampler gives the banks a registered flag of the arcs with a masked unit, beside the
fallback candidates, so the refill follows a write after the same three cycles as the
fallback, and nothing is added inside the offer loop. At STEER_MASK 0 the flag is clear.

We judged two other forms on the same trace, on scratch copies of the RTL:

.. list-table::
   :header-rows: 1

   * - form
     - window 0
     - window 1
     - figure
     - what was left
   * - release 2.0
     - 1.998
     - 1.965
     - 1.981
     - 14 cycles with arc 1 spent and arc 0's offers carrying allowance, 1 covered
   * - a held arc whose offer carries no allowance no longer shuts the fallback
     - 1.998
     - 1.988
     - 1.993
     - 4 cycles of the 14's kind, the covered cycle, and a tie-break cycle
   * - a spent arc with a masked unit takes the record while our queue for it holds
       fewer than two
     - 1.998
     - 1.998
     - 1.998
     - the covered cycle, and one where the refill took the record although our queue
       for the other arc was empty too
   * - the refill (empty queue, other queue not empty)
     - 2.000
     - 2.000
     - 2.000
     - none

The refill gives up the rule that a snapshot's allowances are spent first. Over the whole
case (both bursts and their drains) the banks made 142 placements on an offer without
allowance, 24 of them while the other arc was unspent and had room, which is where the old
rule would have kept the record for the other arc's allowance. The other 118 came when
both arcs were spent or the other arc was full, where the fallback was open anyway. The
case judged 1005 untargeted tasks under the mask, none at units 0 or 4.

Timing
------

The refill's terms come from registers (the queue counts and the sampler's flags), but
they changed how synthesis built the room of an arriving record. It became a choice
indexed by the arrival arc, so the record store's data passed the whole arc choice on its
way to the ready queues, the injectors and the other bank's room register. Commit 0dc65fc
picks the untargeted record's room from registers first and leaves the record's bits one
2:1 choice, with the same function. Synthesis and placement (``make layout-place``, ideal
clocks, SS) of each form:

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesis estimate (ps)
     - placed worst core-clock slack (ps)
     - its path
   * - release 2.0 (8a4867c)
     - -19.1
     - +40.1
     - bank 1's room register to its pending map's summary
   * - refill (529f20c)
     - -65.5
     - +0.6
     - bank 0's record select (q_from_pipeline) to bank 1's room register
   * - refill with the room picked first (0dc65fc)
     - -15.6
     - +35.4
     - bank 1's room register to its pending map's summary

Results
-------

``signoff run signoff/tsu.toml --only design,bench -j 4`` on commit 0dc65fc:

.. code-block:: text

   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        16 of 16 items passed, 491 s
   figures: bench_injections_per_cycle=2 bench_decrements_per_cycle=2 bench_completion_to_ring_cycles=9
     bench_masked_injections_per_cycle=2 bench_masked_decrements_per_cycle=2
     bench_targeted_injections_per_cycle=2 bench_pending_wait_cycles=141 bench_mixed_injections_per_cycle=0.382

Commit 529f20c gave the same lines in every run. Every other bench run printed the same
lines as on release 2.0's RTL. ``make lockstep`` compared 43,779 cycles with 0 mismatches,
and ``make lockstep-cases`` caught the delayed ``sub_ready``, on both commits. ``signoff
run signoff/tsu.toml --only design,coverage,mutants -j 4`` on commit 0dc65fc (529f20c gave
the same items and the same survivor):

.. code-block:: text

   PASS  design       14 of 14 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 1088 s
   PASS  mutants      2 of 2 items passed, 1315 s
           note: survivor 99 (control): rtl/tsu_sampler.sv:329: '~table_all[arc]' inverted, in the logic of u_sampler.steer_masked

Lines are 681 of 681 and branches 272 of 272. Mutants are 30 of 30 and control mutants 19
of 20. The survivor turns the refill off in every arc with a masked unit and on in every
other arc. No bench case fails on either. mask_sustained only prints its rate, and the
cases at STEER_MASK 0 never reach a cycle where the refill would change the arc, so the
lockstep run on a copy of the RTL with this mutant also found 0 mismatches.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 RTL
     - with the refill
   * - masked injections per cycle, Verilator (window 0, window 1, figure)
     - 1.998, 1.965, 1.981
     - 2.000, 2.000, 2.000
   * - the same, four-state simulator
     - 1.995, 1.980, 1.988
     - 1.998, 2.000, 1.999
   * - the same case at STEER_MASK 0, Verilator
     - 2.000, 2.000, 2.000
     - 2.000, 2.000, 2.000
   * - masked decrements per cycle, both simulators
     - 2.000
     - 2.000

Open points
-----------

- In the four-state simulator one idle cycle is left, in the first cycles of window 0.
  Neither arc was spent, bank 0's queues were both empty and its tie-break sent its record
  to arc 1 while bank 1's record was targeted to arc 1. The same cycle is idle at
  STEER_MASK 0, so it comes from the tie-break of every release, which a bank cannot
  settle without the other bank's record.
- No bench case checks the refill itself or its lag, which leaves the control mutant
  above alive. A case like the reference model's refill test would catch it. With arc 1
  spent, arc 0 holding allowance and I0 stopped by CONTROL, each bank must refill arc 1
  once its queue for arc 0 holds a record under 0x0011, and arc 0 must take records until
  its queues are full at STEER_MASK 0.
- A refill in an arc that is not yet spent takes an offer that the sampler does not count
  as a take on its way, so such a unit can get one task more than its allowance.
- Timing was checked only through placement with ideal clocks. The clock tree, routing
  and sign-off's timing checks were not run on this RTL.
