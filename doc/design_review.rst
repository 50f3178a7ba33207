==========================
Jarafuel-TSU design review
==========================

The plan was reviewed before any design work by reading it against the requirements.
The reviewers worked concrete cases through it, recomputed its budgets, and reported
only faults that they could show with a failing case. The plan was fixed for each, and
every fix below is part of *Jarafuel-TSU specification*. A second review of the revised
plan found the four faults listed after R9, and the plan was fixed again. The plan of
release 1.2, which adds the STEER_MASK register to release 1.1 as a change in the metal
layers alone, was reviewed in the same way, and its faults are M1 to M5. The plan of
release 2.0, which makes the mask act per unit and rebuilds the block in new base layers,
gave N1 to N4. Release 2.0 changes the fix of M1, whose row gives both forms. M2 to M5
belong to the metal-only change of release 1.2 and are unchanged.

The first review also recomputed and found consistent the macro area, the pin counts on
each edge, the wires at the widest cut against the free M6 tracks, the inside budgets of
the ports, the counter loop at SS, and the cell total.

The last column names the testbench run (``+test=`` name), the reference model's tests,
the model of the make model run, or the flow run or check that covers each row. It says
which test covers a finding, not that the test passes. For M1 to M5 it names the tests
and runs that release 1.2 adds, and for N1 to N4 those that release 2.0 adds. Runs that
do not pass yet are listed with their figures among the open items of the sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 35 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every task cost the 256x128 record store three accesses (read-modify-write, then
       the ready read), so a bank made at most 1/3 ready task per cycle, and the port
       carries one command a cycle. The two-per-cycle rates held only while preloaded
       tables drained with submission idle.
     - serious
     - The specification states the conditions for the rates and derives the
       steady-state limits with concurrent submission. Completions have priority and a
       waiting command gets at least one slot in four. The split record stores later cut
       a task to two accesses.
     - workload, mixed
   * - R2
     - At full decrement rate, task 37 is submitted with count 1 and context 12 (consumer
       37) right after. The context write wins first, task 40's completion reads counter
       byte 37 while it is still 0, the decrement is dropped and task 37 is never ready.
       In the other order a ready read could beat the record write and inject the slot's
       old record.
     - serious
     - One ordered operation pipeline per bank. Task and context commands issue as
       operations, and the initial count passes the write-back register and its
       forwarding.
     - order (task command and completion 1, 2 and 3 cycles apart in each bank), and the
       bank model
   * - R3
     - Bank 0 fed only I0. A bank-0 task targeted at U0 passed U4 to U12, reached I1 still
       valid, took I1's slot and was marked before reaching its unit. Uniform targets gave
       4/3 injections per cycle, and idle units of the other arc got no untargeted work.
     - serious
     - Destinations are fixed at the ready queues, each bank has one queue per arc, and
       each injector takes its own arc's tasks from either bank, alternating.
     - targeted
   * - R4
     - At a snapshot only U4 is light in arc 0. After about 55 insertions U4 is full, and
       every later flit misses, is marked and is retargeted to U4 again. Within 18 cycles
       every slot holds a flit for U4 and both injectors starve for about 950 cycles.
     - serious
     - Each light unit gets an allowance of the threshold less its occupancy, spent by
       cost. A retarget never picks the unit just missed, which loses its allowance until
       the next snapshot. A bank falls back to plain round-robin only once the arcs it can
       use have no allowance left, so no unit is sent more than its allowance while
       another still has some. Only an offer that a bank can take holds a unit's
       allowance back for takes on their way, so an offer without allowance never keeps
       a unit's last few tasks, or its arc's fallback, waiting for the next snapshot.
     - steering (one light unit at a snapshot, a unit that fills after it, exact
       allowance counts with one bank assigning, and six units with allowance under
       both banks, served within 300 cycles), steer_parked_offer (a lone unit with
       allowance at STEER_MASK 0 while the other bank has never taken in its arc, and
       every unit at THRESHOLD 4 with 192 tasks released on one edge, each task placed
       within 300 cycles), and the ring model
   * - R5
     - Decrements issue one per cycle, so the fourth consumer of a context from U0 or U7
       reached the ring at edge 12, exactly the bound, and any stage added for timing
       broke it.
     - serious
     - The completion transport station was dropped (220 um fits one cycle), the counter
       store is addressed straight from the context output with the checks squashing at
       write-back, and the record goes straight into the ring slot. The worst case is 9.
     - latency, on RTL and on the final netlist
   * - R6
     - Both banks' arbiters pick port 5 on one edge and return two credits on one wire.
       One is lost, and after a few such edges ``u5_cpl_ready`` stays low for good.
     - serious
     - One credit wire per port and bank (32), and two credit counters in each port.
     - credits
   * - R7
     - ``rst_n`` is asserted mid-traffic. Contexts and counters survive in the SRAMs, the
       first completion after reset reads old context 12, takes task 77's counter to 0
       and injects task 77 a second time. After power-up the same path drives unknowns
       onto the task ports.
     - serious
     - A context-valid map per bank, cleared by the core reset and by the consuming
       completion. A 64-cycle sweep zeroes the counter store with the ports held not
       ready. Completions to invalid contexts are counted and dropped.
     - core_reset, and the four-state reset simulation
   * - R8
     - After a burst, each newly zeroed task took the freed ready entry, so a task in the
       pending map waited for the whole burst to end.
     - moderate
     - While the map holds any task, new zeros join it, and it drains through a rotating
       pointer, bounding the wait at 512 drains.
     - pending
   * - R9
     - The bank logic, ready queues, injectors, arbiters and sampler (about 23,000 cells,
       3,750 um2) sat in a band of about 5,100 um2 between the bank rows at 73%, beside
       1,230 macro pins and every completion wire, while the rest of the strip sat near
       21%.
     - moderate
     - The bank macros spread over 191 um in the middle of the strip, which holds their
       logic near 50%, and the floorplan script reports density for each region.
     - run place-depth24, density for each region
   * - S1
     - The core submits context 12 for bank 0 and then task 600 for bank 1 with count 0.
       Bank 0 is busy with completions, so task 600 issues, runs and completes on context
       12 before the context write has issued. The completion is dropped as ERR_CONTEXT and
       the consumers of context 12 never become ready.
     - serious
     - Submission order holds across both banks. A command waits at the submission unit
       until every earlier command to the other bank has issued.
     - order
   * - S2
     - Pending-map reads took issue slots. Under full decrement load with the map
       draining, every drain cost a decrement, so the rate fell below one per cycle in
       each bank exactly when the ready queues were short.
     - moderate
     - Pending-map reads are outside the issue arbitration. They use a record store in
       any cycle that Q leaves it free.
     - pending
   * - S3
     - The units of arc 0 are full and its targeted flits recirculate. I0 keeps inserting
       into every empty slot, so arc 0's flits fill all 18 slots and I1 cannot insert
       while the units of arc 1 sit idle.
     - serious
     - Each injector keeps at most 10 flits of its arc on the ring, so at least 8 slots
       in every circuit stay free of them for the other injector.
     - steering (arc 0 held full of targeted work while arc 1 is served)
   * - S4
     - The plan placed both 256x128 record stores rotated along the strip. In a FinFET
       process a macro's fins and gates must run the same way as the cells', so a rotated
       macro is illegal, and the 84 um macro is taller than the 73 um strip upright.
     - serious
     - Each record store is a pair of upright 256x64 macros for even and odd slots, 24
       macros in all. A task write is then a plain write.
     - floorplan check (``make layout-check``), macro orientation
   * - M1
     - THRESHOLD 48, STEER_MASK 0x0F00 and every queue at 48 or more at a snapshot. Every
       allowance is 0, both arcs are spent, and each bank falls back to the plain
       round-robin offer, which steps through units 0 to 3 and 8 to 11 of arc 1. The
       reserved units take half of arc 1's untargeted work, as with mask 0. A flit that
       misses unmasked unit 3 is retargeted to its alternate, masked unit 8.
     - serious
     - The function is stated as an invariant. From the allowance load after a write, no
       untargeted task is assigned to a masked unit by allowance, fallback or retarget.
       A masked unit gets allowance 0 at the load. Each arc has a flag register on
       ``clk``, set one core cycle after any unit of the arc is masked. No bank falls
       back to an arc whose flag is set, so that arc takes untargeted work only by
       allowance, and an injector whose arc flag is set retargets nothing. Its marked
       untargeted flit keeps its unit and has its recirculation bit cleared, with no
       RETARGETS count, no charge and no zeroed allowance. Here arc 1 (units 0 to 3 and
       8 to 11) has its flag set, so no bank falls back to arc 1 and I1 retargets
       nothing. Untargeted work goes to arc 0 by fallback and to units 0 to 3 only by
       allowance, and the flit that misses unit 3 keeps unit 3, has its bit cleared and
       is tried again on a later lap. The cost is that an arc with a masked unit gets
       untargeted work only up to its unmasked units' allowances until the next
       snapshot. With STEER_MASK at 0 the block behaves cycle for cycle as release
       1.1, apart from 1.1's SLVERR at 0x00C.

       Changed in release 2.0, which drops the arc flags for the per-unit function of N1
       to N3. A spent arc falls back round its unmasked units only, and only with two of
       them or more, and a retarget takes the first unmasked unit other than the missed
       one. Here arc 1 keeps units 0 to 3, so both banks may fall back to it and meet
       those four only, and the flit that misses unit 3 is retargeted to one of units 0
       to 2. *Jarafuel-TSU specification*, section Steering mask, gives the function,
       its lag, each reset alone and a write in the load cycle.

       Release 2.0 also adds the refill. Under STEER_MASK 0x0011 the arc that ran out of
       allowance first got only targeted records while the other arc kept its allowance
       and its fallback shut, and its injector idled (1.981 injections per cycle against
       2.0). In an arc with a masked unit and at least two unmasked units, a bank whose
       ready queue for that arc is empty, while its queue for the other arc is not, now
       places the record there ahead of the other arc's allowance. Its units can then get
       untargeted tasks beyond their allowance while the other arc still has some.
     - mask_saturation, mask_single, mask_retarget, mask_all, mask_midwrite, mask_reset
       and mask_register, and the reference model's steering-mask tests. In release 2.0
       mask_saturation, mask_single and mask_retarget expect the per-unit function
       (arc 1's fallback round units 0 to 3, and a retarget in an arc with a masked
       unit), and the mask rule's window follows the lag. mask_fallback_unit runs the
       case under saturation and checks that the fallback of each spent arc reaches
       every unmasked unit of it and no masked one. The masked workload (bench
       case mask_sustained, STEER_MASK 0x0011 in two sampling intervals) prints
       ``FIGURE masked_injections_per_cycle`` and ``FIGURE
       masked_decrements_per_cycle`` against goals of 2.0 each. The reference model's
       refill test, which must fail with no refill, with a refill at mask 0 and with a
       refill in an arc with one unmasked unit
   * - M2
     - With one spare flop in each cluster, the 16 mask flops reach x = 142 um, while the
       ``aclk`` tree lies at x = 1 to 26 um. Fed from the nearest leaf, a trunk of about
       116 um with 16 branches (about 74 fF) makes the farthest flop about 80 ps late on
       M5, slows every release 1.1 sink on that leaf, and breaks the port-register skew
       rule and the clock-pin slew limit.
     - serious
     - The mask flops get a planned clock branch of spare buffers, tapped ahead of the
       last ``aclk`` delay buffers, timed to the mean of the ``aclk`` registers at SS and
       FF with its slew checked at TT, and loading no release 1.1 leaf. It is worked out
       before the rest of the ECO, because it decides whether a metal-only change is
       possible.
     - run eco-1.2, its clock table (arrival and slew of the 16 mask flops at SS, TT and
       FF against the mean of the ``aclk`` registers), and the clocks check of sign-off
   * - M3
     - A patch derived from the register cones that differ is far beyond the spares. The
       mask changes the next state of about 166 registers (allowances, spent flags,
       offers, read data, response flags and the mask), and their whole cones hold 32
       seven-bit subtractors, compares, picks and a 14-way read mux, well over a thousand
       gates against 768 spares.
     - serious
     - The patch is written by hand at named nets of release 1.1's routed netlist,
       counted by spare type and cluster before any routing, and proved equal to the new
       RTL.
     - run eco-1.2, its patch count by spare type and cluster against the spares left,
       and the equiv and rtl checks of sign-off on the ECO netlist
   * - M4
     - The router also moves neighbouring wires and the clock trunks, FIXED and
       dont_touch notwithstanding. A moved ``clk`` trunk shifts the insertion delay that
       the cluster balanced to (+8.1 ps of hold and +19.6 ps of setup in release 1.1),
       and the frozen check on the base layers sees none of it.
     - moderate
     - The changed nets are routed with every other net held, as special wiring in a DEF
       session, and then spliced into the routed block. Held as special wiring, the clock
       nets lose their non-default spacing, and new wires beside the ``clk`` trunk moved its
       insertion by 12 ps in the first build, so the held clock wires keep the two tracks
       on each side free.
     - frozen check of sign-off, with nets_rerouted equal to the patch's net count, and
       the ``clk`` insertion delay of the hand-off Liberty against release 1.1's
   * - M5
     - After three failed attempts, the fallback was a placement-preserving ECO that adds
       and legalizes cells. That changes the diffusion, poly and threshold masks of
       release 1.1's ordered base layers, so it is no drop-in.
     - moderate
     - The fallback release keeps every release 1.1 cell in place (frozen placement,
       pins, pin order and outline), and its integration notes say plainly that it needs
       a new base-layer order.
     - frozen check of the release that goes out, with its keep list matching what the
       integration notes claim
   * - N1
     - THRESHOLD 48 and STEER_MASK 0x0020, and at a snapshot unit 4 is the only live unit
       of arc 0, so the offers are unit 4 and the position after it, masked unit 5.
       Targeted work fills unit 4, and an untargeted flit for unit 4 comes back to I0
       marked. With only the two offers to choose from, the first is the missed unit and
       the alternate is masked, while units 6, 7 and 12 to 15 are free.
     - serious
     - A retarget takes the first unmasked unit of its arc that is not the missed one,
       from the two offers or else from two registered fallback candidates, the first
       and second unmasked units from bank 0's position, each with a registered eligible
       bit. It keeps the flit's unit only when the arc has no such unit, and then counts
       no retarget and charges no allowance. A full unit of an arc with a masked unit is
       also nearly full (finding N3), so it is no longer live and the offers and the
       fallback candidates pass over it.
     - mask_retarget_skip, this case with the flit placed on unit 4 below 56 entries,
       behind targeted tasks that fill it, which expects one retarget to an unmasked unit
       of arc 0 other than 4 and 5, RETARGETS up by one, unit 4's allowance at 0 and
       nothing untargeted delivered to unit 5. The reference model's N1 and masked-retarget
       tests, which must fail on a retarget from the two offers alone
   * - N2
     - A core reset alone releases on the other ``aclk`` phase, so load cycles start on
       ``aclk`` edges, and a write of 0x0010 ends on the edge that starts a load cycle.
       Release 1.2's load reads the register and gives unit 4 no allowance, but a load
       that read a ``clk`` copy would still see 0 and give unit 4 up to 48 untargeted
       tasks. A re-mask in mid-interval reaches the fallback through the copy, the table
       and the offer registers, two cycles later than release 1.2's arc flags, which the
       kept check's window did not allow.
     - serious
     - The allowance load reads the register itself, as in release 1.2. Only the fallback
       and the retarget read the copy, three core cycles behind the register, and the
       specification states that lag and the invariant from the later of the load and
       the lag. The testbench's mask window follows the lag as a named, changed
       expectation.
     - mask_reset_phase, a core reset released on the other ``aclk`` phase with a write
       of 0x0010 on the load cycle's first edge, which checks unit 4's allowance at 0
       and no untargeted task to unit 4 from the load. mask_remask, a write in
       mid-interval, which checks that from the lag on the newly masked unit receives
       untargeted tasks only by what is left of its allowance, that from the next load
       on it receives none, and that every task is delivered. The reference model's lag tests,
       which must fail with a one-cycle lag
   * - N3
     - STEER_MASK 0x0F07 and every queue over THRESHOLD, with unit 3, the only unmasked
       unit of arc 1, taking no tasks for 2,000 cycles. The fallback sends about half the
       untargeted records to unit 3, its queue fills, the misses cannot be retargeted,
       ten such flits hold I1 at its limit, and targeted tasks for units 0 to 2 and 8 to
       11 wait behind them. Neither release 1.1 nor 1.2 stalls here.
     - serious
     - The fallback opens only in an arc with at least two unmasked units. An arc with
       fewer takes untargeted work by allowance alone, so its one unmasked unit is never
       offered to a bank beyond its allowance. In an arc with a masked unit, a unit that
       holds 56 tasks or more, counting the untargeted tasks on their way to it, is given
       no untargeted task by allowance, fallback, refill or retarget, and the arc takes
       no untargeted record while every unmasked unit is that full. Records that the
       stopped units can no longer take therefore do not fill I1's limit and the arc's
       ready queues ahead of the targeted work, with one, two or three unmasked units,
       whatever they hold when they stop, and a stopped unit's queue and the tasks on
       their way to it stay at 63 or below.
     - mask_single_open, both arcs spent under 0x0F07, which checks that neither bank
       falls back to arc 1 and that nothing untargeted reaches units 0 to 2 or 8 to 11.
       mask_stall, the same mask with unit 3 taking no tasks for 2,000 cycles, which
       checks that no untargeted flit circles for unit 3 beyond its allowance and reports
       the targeted tasks' worst wait against release 1.2's RTL. mask_lone_stall, the same
       mask with unit 3 empty at the snapshot and then filled with 66 targeted tasks, 24
       untargeted tasks and, 200 cycles later, 14 targeted tasks for units 0 to 2 and 8 to
       11, which must all be delivered within 600 cycles while unit 3 stays stalled.
       mask_lone_room, the same mask with unit 3 stopping at 30 tasks after a snapshot
       that gave it 48 of allowance, and again at THRESHOLD 127 with every unit but unit
       3 masked, each with 48 untargeted tasks released on one edge and 14 targeted tasks
       for units 0 to 2 and 8 to 11 that must be delivered within 600 cycles.
       mask_retarget_count, which retargets untargeted flits from a full unit to each
       unit in turn and then needs that unit to take an untargeted task, so a count of
       tasks on their way that does not return to 0 at a unit fails it.
       mask_pair_room, STEER_MASK 0xFFF5 at THRESHOLD 55 with units 1 and 3 stopping at 18
       and 42 tasks and 112 untargeted tasks released on one edge, which needs the 14
       targeted tasks for units 0, 2 and 8 to 11 within 300 cycles, both queues below 64
       at the next snapshot and RETARGETS unchanged while the units are stopped.
       mask_stop_random, the same checks with one to three unmasked units of either arc,
       THRESHOLD 40 to 127 and 48 to 120 untargeted tasks, run by make stopped-units over
       1,600 seeds at READY_DEPTH 24 and 8. The
       reference model's single-open-unit tests, which must fail with a fallback that
       opens on one unit
   * - N4
     - STEER_MASK 0, THRESHOLD 0, and bank 0 alone placing one untargeted record a
       cycle. Release 1.1 steps its offers s, s + 1, s + 2 from the offer registers
       themselves. A fallback register computed from the current offers is a cycle
       stale, and one computed from the next offer puts a second pick after the first in
       the block's worst loop.
     - serious
     - A registered table from a ``clk`` copy of the mask gives, for each start position,
       the first and second unmasked positions (s and s + 1 at mask 0). With no unit
       live the offer registers take the entry for their own start, one 2:1 selection at
       their inputs and nothing inside the loop.
     - The lockstep simulation (``make lockstep``) of release 2.0's and release 1.2's
       RTL at STEER_MASK 0, which compares every output on every cycle of the
       testbench's cases with every task targeted, up to the first AXI reset alone, and
       must fail on a deliberate difference. Untargeted steering is not compared, since
       release 2.0 moves each bank's round-robin only past the units it takes. Setup at SS on the
       offer loop after placement, in record clock-2.0 (section Offer loop and
       retarget paths). The reference model's trace at
       mask 0 against release 1.2's form

The review of release 2.0 also took three lesser points into the plan. Release 1.1 answers
SLVERR at 0x00C, so the comparison at STEER_MASK 0 is with release 1.2, as in N4. Hold
repair may again pad the shared output of ``threshold[0]``, so the pad goes on the branch
that needs it. The masked workload had no pass figure, and the limits now hold it at 2.0
injections and 2.0 decrements per cycle, as in M1.
