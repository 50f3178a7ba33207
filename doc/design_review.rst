==========================
Jarafuel-TSU design review
==========================

The plan was reviewed before any design work by reading it against the requirements.
The reviewers worked concrete cases through it, recomputed its budgets, and reported
only faults that they could show with a failing case. The plan was fixed for each, and
every fix below is part of *Jarafuel-TSU specification*. A second review of the revised
plan found the four faults listed after R9, and the plan was fixed again. The plan of
release 1.2, which adds the STEER_MASK register to release 1.1 as a change in the metal
layers alone, was reviewed in the same way, and its faults are M1 to M5.

The first review also recomputed and found consistent the macro area, the pin counts on
each edge, the wires at the widest cut against the free M6 tracks, the inside budgets of
the ports, the counter loop at SS, and the cell total.

The last column names the testbench run (``+test=`` name), the reference model's tests,
the model of the make model run, or the flow run or check that covers each row. It says
which test covers a finding, not that the test passes. For M1 to M5 it names the tests
and runs that release 1.2 adds. Runs that do not pass yet are listed with their figures
among the open items of the sign-off configuration.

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
       another still has some.
     - steering (one light unit at a snapshot, a unit that fills after it, exact
       allowance counts with one bank assigning, and six units with allowance under
       both banks, served within 300 cycles), and the ring model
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
       1.1. *Jarafuel-TSU specification*, section Steering, gives the one-cycle lag of
       the flags, each reset alone and a write in the load cycle.
     - mask_saturation, mask_single, mask_retarget, mask_all, mask_midwrite, mask_reset
       and mask_register, and the reference model's steering-mask tests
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
