bench-2.1: four RTL mends and their testbench cases
===================================================

Four defects of release 2.0's RTL broke rules of the interface and the specification for
legal input. Each got a directed testbench case first, written from those documents, and
each case was run on the RTL before the mend (commit 3655585) and failed there. The mend is
commit 3700bb8 with the documents that follow it. The runs were sign-off's function checks
alone (``signoff run signoff/tsu.toml --only design,bench``), single cases in the simulator,
and ``make check-reset``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - case (run)
     - rule
     - first failure on the RTL before the mend
   * - reset_one_edge (backpressure)
     - *Jarafuel-TSU interface*, Resets: no ready before B + 3, handshake at B + 4; no AXI
       ready before the first ``aclk`` edge after Q + 67
     - ``aresetn low at aclk edge 4887 only: write ready high at B + 2 (edge 4893), none
       may rise before B + 3``; then the handshake at B + 2, no response, and THRESHOLD
       still at its reset value after the write. The one-edge core reset: ``AXI ready high at edge 197, none may rise
       before edge 261``
   * - powerup_allowance (axi)
     - *Jarafuel-TSU specification*, Steering: an allowance of THRESHOLD minus the
       occupancy, 48 at reset, so 12 cost-3 tasks for every unit of 192
     - ``unit 0 received 0 cost-3 tasks, its allowance of 48 admits exactly 12``; units 8
       to 15 received 21 to 32 each
   * - untargeted_spread (errors)
     - Steering: round-robin over the units of the arc with allowance left; the case
       allows a spread of at most 2 within an arc, one partial round for each bank
     - one bank: ``arc 0 units 4 to 7 and 12 to 15 received 16 0 0 0 16 0 0 0 untargeted
       tasks, a spread of 16``; both banks: ``0 0 8 8 0 0 8 8``
   * - mask_lone_stall (mixed)
     - Steering mask, the STEER_MASK 0x0F07 example: targeted work for units 0 to 2 and 8
       to 11 goes on while unit 3 is stalled
     - ``0 of 14 tasks delivered within 600 cycles``

The four-state reset simulation (``make check-reset``) gained a second sequence from
power-up, with ``rst_n`` low on ``clk`` edges 1 and 2 and ``aresetn`` low on ``aclk`` edges 1
to 9, then 192 untargeted cost-3 tasks. It needs 12 tasks for every unit and no unknown
control output. On the RTL before the mend it took the 192 commands, delivered none and
failed on the shares, with no unknown control output.

Causes and mends
----------------

- The AXI slave gated its readies with the sampled stage of its reset tree alone, and
  ``core_ready`` took the core tree's sampled stage alone. After a reset one edge long the
  sampled stage is high again two edges before the leaves reset the logic. The readies now
  take every stage of the AXI tree, and ``core_ready`` the core tree's branch stage as well.
- The allowance load read THRESHOLD and STEER_MASK straight from the AXI registers, so with
  the core released first it loaded their power-up contents. While any stage of the AXI
  reset is low the core now reads the reset values of CONTROL, THRESHOLD and STEER_MASK.
- The offer registers moved on by two units with allowance every cycle, whether a bank took
  an offer or not, so a bank placing one record a cycle and alternating between the arcs met
  the same positions of each arc every time. Each bank now has its own round-robin position
  in each arc, moved past the unit it takes. A first form that always stepped bank 1 past
  bank 0's unit failed the existing mask_fallback_unit case (bank 1 alone never met the unit
  on which an idle bank 0's offer was parked), so bank 1 steps past it only while bank 0 has
  a record at F.
- A lone unmasked unit kept its allowance when its flits could not be retargeted, and its
  allowance let more flits through than the injector's limit of 10. An arc with a masked unit
  now takes no untargeted record while every unmasked unit holds 56 tasks or more.

After the mend the 26 earlier cases and the four new ones pass (16 of 16 bench items), with
the workload at 2.00 injections and 2.00 decrements a cycle, and coverage and mutants pass.

Lockstep with release 1.2
-------------------------

Untargeted tasks now go to other units than release 1.2's at every STEER_MASK, so the
lockstep comparison runs with ``+all_targeted`` over the cases workload, latency, order,
targeted, credits, core_reset, pending, errors, mixed and axi, and ends at the first AXI
reset alone, after which the mended core acts on CONTROL's reset value two edges earlier than
release 1.2. The steering and backpressure cases, which are built on untargeted work, are
left out. On the mended RTL 28,743 cycles are compared with 0 mismatches, and the bad case
(a delayed ``sub_ready``) is caught with 4 mismatches in 2,263 cycles. The comparison no
longer covers untargeted steering, the AXI reset alone or resets shorter than three edges.

Surviving mutants
-----------------

Sign-off's mutants check on the mended RTL with the four cases still passed (30 and 20
drawn), but left four survivors in the sampler. Each got a short directed case, and each case
was seen to fail on a scratch copy of the RTL with its mutation applied (never committed):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - survivor
     - case (run)
     - failure with the mutation
   * - start table, second entry of arc 1 at position 1 (bit stuck)
     - mask_retarget_second (targeted): arc 1 open at units 0 and 8 only, a flit that
       misses the full unit 8 must go to unit 0
     - ``the flit that missed unit 8: the task did not reach unit 0``
   * - start table, second entry of arc 0 at position 2 equal to the first
     - mask_retarget_second: arc 0 open at units 5 and 12, a flit that misses unit 12 must
       go to unit 5
     - ``0 of 1 tasks delivered within 100 cycles``
   * - the nearly full limit of 56 read as 58
     - mask_nearly_full (mixed): STEER_MASK 0x7FF7, unit 15 at 56 entries and unit 3 at
       55; one untargeted task reaches unit 3, two more wait until the units drain
     - ``2 untargeted tasks reached units 3 and 15 at 56 entries``
   * - the refill flag set at STEER_MASK 0
     - refill_mask_zero (axi): each arc spent in turn at STEER_MASK 0, then untargeted
       tasks back to back; none may reach the spent arc
     - ``7 untargeted tasks reached arc 0, spent at STEER_MASK 0``

With these cases the mutants check caught all of its draw (30 of 30 and 20 of 20). The limit
of 56 is checked at units 3 and 15 only, and the table's second entry at three positions, so
a mutant on another unit or position of the same logic could still survive.

What was not run
----------------

``make check-reset-netlist`` runs the four-state power-up sequence on the routed netlist only
as part of ``make signoff`` (record signoff-2.1). The lockstep comparison does not cover
untargeted steering.
