==========================
Jarafuel-TSU design review
==========================

The plan was reviewed before any design work by reading it against the requirements.
The reviewers worked concrete cases through it, recomputed its budgets, and reported
only faults that they could show with a failing case. The plan was fixed for each, and
every fix below is part of *Jarafuel-TSU specification*. A second review of the revised
plan found the four faults listed after R9, and the plan was fixed again.

The first review also recomputed and found consistent the macro area, the pin counts on
each edge, the wires at the widest cut against the free M6 tracks, the inside budgets of
the ports, the counter loop at SS, and the cell total.

The last column names the testbench run (``+test=`` name), the model of the make model
run, or the flow run or check that covers each row. It says which test covers a finding,
not that the test passes. Runs that do not pass yet are listed with their figures among
the open items of the sign-off configuration.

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
