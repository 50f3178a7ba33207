bench-2.3: nearly full units of masked arcs, and the cases that changed with them
===================================================================================

Release 2.2 closed an arc with a masked unit only when every unmasked unit of it held 56
tasks or more, counting the untargeted tasks on their way. With two or three unmasked
units that stop, the first to reach 56 stayed live while it had allowance, stayed in the
fallback round and the refill and stayed a retarget candidate, so the banks went on giving
it records until the last unit of the arc reached 56. Its surplus was retargeted to the
other stopped units, their queues filled, and ten flits circled between them at I1's limit,
holding the targeted work for the masked units. This breaks *Jarafuel-TSU specification*,
section Steering mask (the closing rule and the bound of 63 for a stopped unit).

The directed case and the random case were written from the specification and run on the
RTL before the mend (release 2.2's sampler) and after it (commit 4fa5518). The
specification and the design review follow in commit 1b4c501.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - result before the mend
   * - mask_pair_room (mixed run)
     - ``0 of 14 tasks delivered within 300 cycles``, ``unit 1 holds 64 tasks at the
       snapshot while stopped``, the same for unit 3, ``RETARGETS went from 0 to 300 while
       the units were stopped``
   * - mask_stop_random (``make stopped-units``)
     - 1,106 of 3,200 runs failed, every one with two or three unmasked units: 1,106 with a
       stopped queue at 64, 1,027 with RETARGETS rising, 38 with the targeted work held
       past 300 cycles (all at READY_DEPTH 24); every run with one unmasked unit passed

mask_pair_room is STEER_MASK 0xFFF5 at THRESHOLD 55 with units 1 and 3 empty at a
snapshot, stopping 8 cycles later and then taking 20 and 44 targeted tasks, 112 untargeted
tasks of random cost released 421 cycles after the snapshot and 14 targeted tasks for
units 0, 2 and 8 to 11 200 cycles later. Its cost tags come from the start of stream 39,
one of the 47 of the first 120 streams that hold the targeted work on release 2.2's RTL,
so it runs the same alone and chained. mask_stop_random draws one to three unmasked units
of either arc, the other arc masked whole or unmasked and spent, THRESHOLD 40 to 127, 0 to
50 tasks in the stopped queues and 48 to 120 untargeted tasks. Both check the block's
outputs and registers only: the targeted tasks within 300 cycles, every stopped queue
below 64 at the next snapshot, and RETARGETS unchanged while the units are stopped.

After the mend (run on commit 9d3e52e):

.. code-block:: text

   bench: test=mask_pair_room passed at cycle 2265
   depth units other arc  runs highest wait failed
      24     2    masked   279      61   76      0
      24     3    masked   276      61   72      0
       8     2    masked   279      60   84      0
       8     3    masked   276      59   64      0
   3200 runs in 136 s, 0 failed, 0 not judged

The fullest stopped queue at a snapshot is 61 in every group (63 with one unmasked unit on
release 2.2), and the longest wait of the targeted tasks 88 cycles.

Cases whose stimulus changed
----------------------------

Five cases made a lone live unit of a masked arc full with targeted tasks and only then
released untargeted tasks, expecting them to be placed on the full unit by its allowance,
miss it and be retargeted. After the mend a full unit of a masked arc is nearly full and is
given nothing, so on the mended RTL they failed with no retarget:

.. code-block:: text

   BENCH FAIL test=mask_saturation cycle 3561: RETARGETS reads 0 after 8 untargeted tasks placed on the full unit 3
   BENCH FAIL test=mask_retarget cycle 3381: 2 of 4 flits that missed unit 3 retargeted within arc 1, 0 at unit 3, 0 at unit 8
   BENCH FAIL test=mask_retarget_count cycle 6193: flits that missed unit 3: RETARGETS went from 0 to 0, expected one more for each of 8 flits
   BENCH FAIL test=mask_retarget_second cycle 565: RETARGETS went from 0 to 0 for two flits that missed, expected two more
   BENCH FAIL test=mask_retarget_skip cycle 2279: RETARGETS went from 0 to 0 for one flit that missed unit 4, expected one more

Their checks are unchanged. Their stimulus now holds the unit at 48 entries, turns its
arc's injector off with CONTROL, queues 8 targeted tasks in each bank followed by the
untargeted ones, which are assigned while the unit is below 56, and turns the injector on,
so the 16 targeted tasks fill the queue to 64 before the first untargeted flit arrives.
They pass on the RTL before and after the mend (commit 9d3e825). A first whole run of
sign-off's mutants check on that stimulus left two survivors, the masked-arc term of unit
8's nearly full flag and bit 2 of arc 1's second position in the pick with nothing live.
mask_retarget_count now closes the other arc with every unit in turn (commit 0a525ac), and
mask_retarget_second adds a round in which unit 11 drains below 56 between a flit's miss and
its return to I1, so the retarget takes the second candidate (commit ff310e3). The mutants
check then caught 30 of 30 and 20 of 20.

The testbench has a READY_DEPTH parameter of its own, which the pending case and
refill_mask_zero follow. The block is instantiated at its default depth, because sign-off's
design check refuses a bench that overrides the design's parameters (a first whole run did,
and its mutants check could not build the bench against the netlist), and ``make
stopped-units`` runs a copy of the testbench whose instance passes the parameter on
(commit fb017c9). With the parameter passed on, the 12 bench runs passed at every depth from
8 to 24 on release 2.2's RTL, with unchanged results at 24. ``make lockstep`` compared
28,743 cycles with 0 mismatches and its bad case still failed.

Not run or not seen
-------------------

- The checks see the bound of 63 through the snapshot and RETARGETS, not the count on the
  way itself.
- In mask_stop_random the units are always empty at the snapshot and stay stopped through
  the next one, and the other arc's spent state comes from a mask write after the load.
- On the mended RTL the skip past a missed unit to its masked alternate and on to a
  fallback candidate (design review N1) is no longer reached, since a full unit of a
  masked arc is never an offer. mask_retarget_second's new round depends on the exact
  latencies of the ring and the station, and fails loudly if they change. The same
  mutation in arc 0's pick is not tried by any case.
- mask_stop_random runs in ``make stopped-units`` only, not in sign-off's bench.
