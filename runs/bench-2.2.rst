bench-2.2: two sampler mends and their testbench cases
======================================================

Two defects of release 2.1's sampler broke rules of the specification for legal input. Each
got a directed testbench case first, written from the specification, and each case was run
on the RTL before the mend (commit 1fee122) and failed there. The mend is commit 24feaa2,
and the specification and the design review follow it in commit 760355f. The runs were
single cases in the simulator, every run of the bench's list, and sign-off's function
checks in the whole run of record signoff-2.2.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - case (run)
     - rule
     - first failure on the RTL before the mend
   * - steer_parked_offer (errors)
     - *Jarafuel-TSU specification*, Steering: a record is held back only for takes on
       their way, so steering never holds untargeted records until the next snapshot; the
       example there places every task within 300 cycles
     - ``unit 5 alone with allowance: 17 of 24 untargeted tasks waited more than 300
       cycles from the completion that made them ready (longest 364, 7 reached)``
   * - mask_lone_room (core_reset)
     - Steering mask, the STEER_MASK 0x0F07 example: targeted work for units 0 to 2 and 8
       to 11 goes on while unit 3 has stopped
     - ``THRESHOLD 48: 0 of 14 targeted tasks for units 0 to 2 and 8 to 11 delivered within
       600 cycles``, and the same at THRESHOLD 127 with every unit but unit 3 masked

In steer_parked_offer unit 5 is the only unit with allowance (10) after a snapshot at
THRESHOLD 10, and bank 1 has never taken in arc 0, so its offer there stays on unit 5.
Before the mend unit 5 received 7 untargeted tasks and the other 17 waited for the next
allowance load. The case's second form, 192 tasks of random cost released on one edge
with every unit empty at THRESHOLD 4, passes on both RTLs: it needs the last unit with
allowance to sit at a bank's position, which this stimulus and eight seeds tried by hand
did not produce, so it stays in as a regression check only.

In mask_lone_room unit 3 stops after the load with 30 targeted tasks, two of them at its
task port, and 48 untargeted tasks are released on one edge 150 cycles later. Before the
mend unit 3 took 36 of them, 12 found it full, and ten of those circled at I1's limit, so
I1 inserted nothing more.

Causes and mends
----------------

- At STEER_MASK 0 every offer counted as a take on its way whenever its bank had a record
  at F, with allowance or without. An offer without allowance stays on the unit at its
  bank's position until that bank takes in the arc, so a unit with 1 to 4 of allowance
  under it was never live and never spent, and every untargeted record bounced until the
  next load. Only an offer with allowance, or the fallback of a spent arc, now counts, at
  every STEER_MASK.
- The closing rule of masked arcs compared each unmasked unit's occupancy alone with 56, so
  the banks, placing up to two records a cycle against I1's one insertion, could assign far
  more records to a unit that stopped with room left than its queue could take. Each unit
  now counts the untargeted tasks assigned to it and not yet ejected, and the rule compares
  the occupancy plus that count with 56. The count takes a bank's take when it is reported,
  moves a retargeted task from the missed unit to the chosen one, and subtracts a new
  untargeted eject pulse of each station. With the lag of the count the banks can place up
  to seven records after the one that brings a unit to 56, so a stopped unit's queue and the
  tasks on their way come to at most 63. In mask_lone_room the largest sum seen at unit 3
  was 63 (38 in the queue and 25 on their way), read from the simulator with a scratch
  monitor that was not committed.

After the mend the 33 earlier cases and the three new ones (the third is given below) pass in
all 12 runs. The assertion
``on_way_bounded`` (a count above 42, or one that wrapped below zero) did not fire in any
run, and a scratch monitor saw every count back at 0 at the end of the steering, workload and
mask_lone_stall cases.

Surviving mutants
-----------------

Sign-off's mutants check on the mended RTL passed its thresholds (29 of 30 and 19 of 20) in
the whole runs of commits 21023fb and a1daa98, but left the same two survivors in both, both on the retarget step of the on-way count, ``count = count + 6'd1`` for the
chosen unit (``rtl/tsu_sampler.sv`` line 294): bit 2 of the sum stuck at 0 at unit 7 (all),
and bit 0 of the value after it stuck at 0 at unit 2 (control). Either leaves that unit's
count too low after retargets into it, so it wraps below zero once those tasks are ejected
and the unit looks nearly full while it is empty.

The case mask_retarget_count (axi run) was added for them. Its first form, in commit
a1daa98, retargeted between units 0 and 3 only and left both survivors, since a single unit
that looks nearly full does not close an arc with another open unit. In its second form
STEER_MASK leaves an arc one unit that is stopped and full and one unit under test, flits placed on the full unit by its
allowance miss it and are retargeted to the unit under test, and once they are ejected one
untargeted task must still reach that unit, which it cannot if the arc has closed. The case
first does this for units 0 and 3 and then for every unit in turn. Each mutation was applied
to a scratch copy of the sampler for one unit at a time, for all 16 units (never committed):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutation of the retarget step
     - units caught
     - units that pass
   * - bit 2 of the sum stuck at 0
     - 14 of 16, unit 7 among them
     - 4 and 11
   * - bit 0 after the step stuck at 0
     - 16 of 16, unit 2 among them
     - none

Units 4 and 11 stand one hop past their injectors, so no more than two retargeted flits are on
their way to them at once and the count never reaches 4 there. A fault of that bit at those
two units is not caught. With this case the mutants check of run signoff-2.2 caught 30 of 30
and 20 of 20, and coverage was 739 of 739 lines and 303 of 303 branches.

The Verilator build
-------------------

Sign-off runs the bench in Verilator, and three faults of the new cases showed there only:

- a comment line that began with the word Verilator was read as a metacomment and stopped
  the build;
- reading a field of a missing key of an associative array added the key, even behind a
  short-circuit operator, so every task looked ready from edge 0;
- the coverage build inlined every task into the one initial block that runs the cases,
  and with the two new cases that block held 42,859 inlined function calls, against 34,020
  before them; the C++ compiler then failed on a local symbol defined twice. The masked
  cases and steer_parked_offer now run from a second initial block, which the first starts
  and waits for, and the two blocks hold 29,208 and 13,651.

Lockstep with release 1.2
-------------------------

The lockstep comparison with release 1.2 runs with every task targeted, and neither mend
changes a targeted task's path: the first acts only on untargeted offers, and the count of
the second stays at 0 without untargeted tasks. On the mended RTL ``make lockstep``
compared 28,743 cycles with 0 mismatches, as before the mend, and its bad case (a delayed
``sub_ready``) was caught with 4 mismatches in 2,263 cycles.

What was not run
----------------

The mends were not compared cycle by cycle with another model of the sampler. The second
form of steer_parked_offer does not fail on the RTL before the mend.
