=============================
Jarafuel-TSU specification
=============================

Jarafuel-TSU (block ``tsu``) is the task scheduler of one compute cluster of the
molecular-dynamics accelerator. It sits in the strip between the cluster's two rows of
eight execution units. The cluster's control core submits tasks and data-version
contexts to it, two dependency banks count down each task's inputs as the units report
completions, and tasks that become ready travel to the units on a bufferless ring of 18
stations. The block is one flat ASAP7 design with 24 SRAM macros, clocked at 850 MHz at
the SS corner (0.63 V, 100 C).

The scheme comes from the FPGA prototype described in the reference paper on a
hardware-assisted multi-producer multi-consumer task queue for molecular dynamics on an
FPGA with a hard-core CPU. We keep its bufferless ring, the recirculation mark and the
occupancy sampling, and we move dependency tracking from software into the two banks.

Operation
=========

A task is submitted as a 64-bit record with an initial count, the number of
completions it waits for. A context names a producer task and up to four consumer
tasks. When a unit finishes a task it sends a completion naming the context that the
task produced. The bank checks that the context is valid and that the completion comes
from its producer, then decrements the counter of each consumer. A consumer whose
counter reaches zero has its record read from the record store and joins a ready queue
with its destination unit fixed. An injector puts it on the ring, and the station of
the destination unit ejects it into that unit's eject queue, from which the unit takes
it on its task port.

A task is named by a 10-bit task ID and a context by a 9-bit context ID. The top bit of
each selects the bank. A context's consumers always lie in the context's own bank, so
the banks never pass decrements to each other. The control core places tasks and
contexts to respect this.

Formats
=======

.. list-table:: Identifiers and addresses
   :header-rows: 1
   :widths: 22 40 38

   * - item
     - bits
     - use
   * - task ID
     - [9] bank, [8:0] slot
     - 512 tasks in each bank
   * - context ID
     - [8] bank, [7:0] index
     - 256 contexts in each bank
   * - counter of slot s
     - word s[8:3], byte s[2:0]
     - eight 8-bit counters in each 64-bit word
   * - record of slot s
     - even store if s[0] is 0, odd store if 1, address s[8:1]
     - one 64-bit record in each word

.. list-table:: Task record (64 bits, delivered to the unit unchanged)
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [63]
     - targeted
     - set when the task must run on the unit in [62:59]
   * - [62:59]
     - unit
     - destination of a targeted task
   * - [58:57]
     - cost tag
     - relative cost 0 to 3, used by steering
   * - [56:0]
     - free
     - for the units

.. list-table:: Flit (72 bits, one ring slot)
   :header-rows: 1
   :widths: 20 25 55

   * - bits
     - field
     - meaning
   * - [71]
     - valid
     - the slot holds a task
   * - [70]
     - recirculation
     - set when the flit passes an injector
   * - [69:68]
     - cost tag
     - copy of record [58:57]
   * - [67:64]
     - destination
     - unit 0 to 15
   * - [63:0]
     - record
     -

.. list-table:: Completion word (``uN_cpl_data``, 32 bits)
   :header-rows: 1
   :widths: 20 30 50

   * - bits
     - field
     - meaning
   * - [8:0]
     - context ID
     - the context that the finished task produced
   * - [18:9]
     - producer task ID
     - the finished task
   * - [31:19]
     - reserved
     - must be zero

.. list-table:: Submission command (``sub_data``, 128 bits)
   :header-rows: 1
   :widths: 20 30 50

   * - bits
     - task command (opcode 01)
     - context command (opcode 10)
   * - [127:126]
     - opcode 2'b01
     - opcode 2'b10
   * - [63:0]
     - task record
     - context word
   * - [73:64]
     - task ID
     - [72:64] context ID, [73] ignored
   * - [81:74]
     - initial count, 0 to 255
     - ignored
   * - [125:82]
     - ignored
     - ignored

Opcodes 2'b00 and 2'b11 are rejected. A task command with count 0 makes the task ready
at once.

.. list-table:: Context word (64 bits)
   :header-rows: 1
   :widths: 20 30 50

   * - bits
     - field
     - meaning
   * - [9:0]
     - producer task ID
     - the only task whose completion is accepted
   * - [18:10], [27:19], [36:28], [45:37]
     - consumer 0 to 3
     - slots in the context's bank
   * - [48:46]
     - consumer count
     - 0 to 4 (a word with 5 to 7 is rejected)
   * - [63:49]
     - ignored
     -

A ready-queue entry holds 70 bits: destination [69:66], cost tag [65:64] and the record
[63:0].

Ring
====

The 18 stations form one clockwise loop, and every hop is a register, so a circuit is
exactly 18 cycles. Unit N of the north row and unit N+8 of the south row share
column N of the floorplan. The two injectors sit in the middle of the strip, between
columns 3 and 4.

.. code-block:: text

      column:   0      1      2      3             4      5      6      7
   north     U0 --> U1 --> U2 --> U3 --> I0 --> U4 --> U5 --> U6 --> U7
              ^                                                       |
              |                                                       v
   south     U8 <-- U9 <-- U10 <- U11 <-- I1 <-- U12 <- U13 <- U14 <- U15

.. list-table:: Ring order
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - index
     - station
     - side
     - column
     - arc
   * - 0 to 3
     - U0 to U3
     - north
     - 0 to 3
     - 1
   * - 4
     - I0
     - north
     - 3/4
     - heads arc 0
   * - 5 to 8
     - U4 to U7
     - north
     - 4 to 7
     - 0
   * - 9 to 12
     - U15 to U12
     - south
     - 7 to 4
     - 0
   * - 13
     - I1
     - south
     - 4/3
     - heads arc 1
   * - 14 to 17
     - U11 to U8
     - south
     - 3 to 0
     - 1

Arc 0 holds units 4 to 7 and 12 to 15 (unit bit 2 set) and is served by I0. Arc 1
holds units 0 to 3 and 8 to 11 and is served by I1. Each station's slot register feeds
the next station.

A unit station ejects a valid flit whose destination is its own unit when its eject
queue has a free entry, and the slot travels on empty. Otherwise the flit passes
unchanged. An injector first handles the flit that arrives. With the recirculation bit
clear it sets the bit. With the bit set, an untargeted flit is retargeted to a unit of
the injector's arc and the bit is cleared, while a targeted flit passes unchanged and
keeps its unit. When STEER_MASK leaves the arc no unmasked unit besides the one that
the flit missed, a marked untargeted flit keeps its unit instead and only has the bit
cleared (section Steering).
The injector inserts a new flit only into an empty slot, so a flit already on the ring
always wins.

Each injector takes only tasks of its own arc, the oldest in either bank's queue for
that arc, alternating between the banks when both have one. A fresh flit therefore
leaves the ring before it reaches the other injector. A flit that missed its unit has
its bit set at the other injector and is retargeted when it comes back to its own,
within one circuit, unless STEER_MASK leaves its arc no other unit.

An injector keeps at most 10 flits of its arc on the ring. It counts its insertions
and the eject pulses of its arc's eight stations and inserts only while the difference
is below 10. The farthest unit of an arc is 8 hops away and its eject pulse is counted
one edge after the ejection, so a stream of fresh flits to that unit holds the count
at 9 and keeps one insertion per cycle. Flits that recirculate because their unit is
full can therefore take at most 10 of the 18 slots, and at least 8 slots in every
circuit stay free of them for the other injector.

While an arc is at its limit and its flits are all for units that stay full, its
injector inserts nothing, even for units of the arc that have room, until one of those
units takes a task. This is a stall and not a deadlock, because the flits keep moving
and the first task taken frees a place. Targeted flits for a unit that has stopped
taking tasks can hold their arc in this state for as long as the unit stays full.

The ring keeps order only between flits from one injector for one unit, as long as none
of them has missed that unit. A flit that missed can be overtaken by a later flit for
the same unit.

Steering
========

A task's destination is fixed when it enters a ready queue. A targeted task goes to
the unit in its record. An untargeted task gets its arc and unit from the sampler.

Every 1,024 cycles the sampler takes a snapshot of the 16 eject-queue occupancies (0 to
64 entries). Snapshots are taken at ``clk`` edge Q + 3 + 1,024k (Q as in
*Jarafuel-TSU interface*, section Resets), counting ejections up to the edge before,
and the allowances are loaded at the next edge.
At each snapshot every unit gets an allowance of THRESHOLD minus its occupancy, or none
when its occupancy is at or above THRESHOLD or its bit is set in STEER_MASK. In each
arc the sampler offers each bank a unit, chosen round-robin over the units of the arc
that have allowance left. The round-robin goes through an arc's units in unit order,
units 4 to 7 and then 12 to 15 for arc 0, and units 0 to 3 and then 8 to 11 for arc 1.
Each bank has its own position in each arc, which moves on past every unit that the bank
takes there, so successive takes of a bank reach successive units whatever the other
arc and the other bank do. A retarget to bank 0's unit moves bank 0's position on too.
Bank 0 is offered the first unit with allowance at or after its position. Bank 1 is
offered the first at or after its own position, or the next one when that is bank 0's
unit and bank 0 has a record at F. When only one unit of the arc can be offered with
allowance, both banks are offered it. When none can, the offers carry no allowance and
are the first unmasked units from the same positions, so that a bank placing alone still
meets every unmasked unit of the arc in turn. In an arc with a masked unit they pass over
the nearly full units that the next section defines. The offers are registers, computed a cycle
ahead from the positions as they stand. A take moves its bank's position a cycle later,
so a bank that places in one arc on consecutive cycles can be offered the same unit twice
running. Each assignment spends the cost tag plus one from the chosen unit's allowance,
never going below zero.

A bank registers its take before it reports it, so the sampler charges a take when that
registered pulse arrives, one cycle after the record was placed, against the unit offered
in the cycle before. A unit is offered as having allowance only while its allowance also
covers every take that may still be on its way, which is a take of up to 4 by each bank
that is offered the unit and has a record at F in that cycle. An offer counts only if
the bank can take it, that is with allowance or as the fallback of a spent arc. The
offers without allowance stay where the positions are until a bank takes in the arc, so
counting them could keep the last few tasks of a unit's allowance back, and its arc from
being spent, until the next snapshot. Takes in the same cycle
can together spend the last of an allowance (both banks, or a bank and a retarget), so a
unit can receive one task more than its allowance in that cycle. Apart from that and the
two exceptions given below, it receives at most its allowance, and a few tasks fewer
only where a take it could have
had was held back for one that was still on its way.

For example, with THRESHOLD at its reset value of 48, a unit that holds 40 tasks at a
snapshot has an allowance of 8. It then receives at most eight cost-0 tasks, or two
cost-3 tasks, through steering before the next snapshot, however stale the sample
becomes.

Each arc also has a spent flag, set when no unit of the arc has allowance left after the
takes seen so far. A take still on its way can make the flag a cycle late, never early.
A bank places an untargeted record in an arc whose queue has room and whose candidate
still has allowance. When neither arc offers one, it falls back to the round-robin
candidate of a spent arc, but only if that arc has at least two units that STEER_MASK
leaves unmasked and the other arc is spent as well or has no room. Otherwise the record
bounces to the pending map and is read again, so the allowances of a snapshot are spent
before any unit gets a task beyond its own. There are two exceptions. One is the refill of
an arc with a masked unit, given in the next section. The other is a fallback taken
because the bank's queue for the other arc is full while that arc still has allowance.
It keeps the bank moving, and gives units of the spent arc tasks beyond their own.
Which of two usable arcs the bank picks is
free.

For example, with one bank assigning 128 cost-0 tasks after a snapshot at which all 16
units were empty and THRESHOLD was 8, every unit receives exactly eight. Without the
spent flags, the tasks placed while every remaining allowance was still covering a take
on its way went round-robin, and units received between 8 and 11.

A record is held back only for takes that are on their way, which are charged a cycle
later, so steering never holds untargeted records until the next snapshot. For example,
with THRESHOLD at 12, six units empty and the other ten at 12 entries at a snapshot, and
both banks assigning 72 cost-0 untargeted tasks, every task reaches its unit within 300
cycles of the task command or completion that makes it ready. An earlier sampler, which
held a unit back whenever it had been offered in the
cycle before, kept six of those tasks bouncing until the next snapshot, the last reaching
its unit 970 cycles after it was queued.

A retarget never picks the unit that the flit just missed. With STEER_MASK at 0 the
injector takes bank 0's offer for its arc, or the next unit with allowance after it when
bank 0's offer is the missed unit. The missed unit loses its whole allowance until the next snapshot, and
the chosen unit's allowance is spent by the cost tag plus one, as for a bank assignment.
The next section gives the retarget in an arc with masked units.

Steering mask
-------------

STEER_MASK lets the control core keep untargeted work off units that it reserves for
targeted work. It holds one bit for each unit, bit u for unit u, and resets to 0. A bit
takes away its own unit's allowance and takes the unit out of its arc's fallback and
retarget. The arc's other units keep the retarget, and the fallback while at least two
of them are unmasked. Once the allowance load that follows a write has happened and the
new offers have come two cycles after the snapshot, and once the lag given below has
passed since the write, no untargeted task is assigned
to a unit that was masked at that load and still is, whether by allowance, by the
fallback of a spent arc or by a retarget. A task is assigned to a unit when it enters a
ready queue with that unit as its destination, or when a retarget gives it that unit.
Targeted tasks are not affected and still reach masked units. A task assigned before
that load keeps its unit and is delivered to it even if the unit is masked by then. The
OCCUPANCY registers still show every unit. With STEER_MASK at 0, every task targeted and
both resets held low for three edges or more, the block's outputs match release 1.2's on
every cycle up to the first AXI reset alone. Untargeted tasks are steered differently from
release 1.2. Release 1.1 differs from release 1.2 only at offset 0x00C, where it answers
SLVERR.

The allowances are loaded in the cycle after the snapshot, and the load reads STEER_MASK
as it reads THRESHOLD, as the register stands in that cycle. A unit whose bit is set
gets allowance 0, as if its occupancy were at or above THRESHOLD, and it is not offered
with allowance until a later load finds its bit clear. A write between two loads changes
no allowance, so a unit masked in mid-interval can still receive untargeted tasks by the
allowance that the earlier load gave it, from a bank or from a retarget, until the next
load. While any stage of the AXI reset is low, the load reads the reset values of
THRESHOLD and STEER_MASK, and the injectors read CONTROL's, so a load that comes before
the AXI reset has acted, as at power-up with the core released first, gives every unit
0x30 minus its occupancy. The offers are computed a cycle ahead, so the first offers
built from the new allowances come two cycles after the snapshot. A write whose update falls on the
``clk`` edge that starts the load cycle is seen by that load. A write whose update falls
on the edge that ends it is not, and the allowances take the new value at the following
snapshot. The snapshot period counts from the core's reset, so after a core reset alone
the load cycle can start on either phase of ``aclk``, and a write can then end on the
load cycle's first edge. A load that read the ``clk`` copy would miss such a write.

The fallback of a spent arc goes round that arc's unmasked units only, and past the
nearly full ones given below, and it opens only in an arc with at least two unmasked
units. A record placed beyond allowance needs a
second unit to be retargeted to when its own is full, and with a single unit it would
circle until that unit takes a task, holding its injector's flits and the targeted work
behind them. An arc with one unmasked unit therefore takes untargeted records only by
allowance, and that unit is never offered to a bank beyond its allowance. Once the
allowance is spent the arc is spent and no longer holds the other arc back, so the other
arc takes the untargeted records by its own fallback. An arc whose units are all masked
gets no allowance and has no fallback, so it has no room for untargeted tasks, which all
go to the other arc. With both arcs spent and neither open to a fallback, for example
with all 16 units masked, every untargeted record waits in the pending map until a later
load gives an unmasked unit an allowance or a write leaves two units of an arc unmasked,
while targeted records go on as usual.

In an arc with a masked unit and at least one unmasked unit, a unit is nearly full while
it holds 56 tasks or more, counting the untargeted tasks on their way to it. A task is on
its way from when it is assigned to the unit until the unit ejects it, so it may be in a
bank's ready queue or on the ring. A nearly full unit is given no untargeted task, by
allowance, fallback, refill or retarget. It is not offered with allowance, the offers
without allowance and the fallback candidates pass over it, and its allowance no longer
keeps its arc from being spent, so the arc's other unmasked units take the records by the
fallback. An arc with a masked unit and at least one unmasked unit takes no untargeted
record, by allowance, fallback or refill, while every unmasked unit of the arc holds 56
tasks or more, counting the untargeted tasks on their way to it. A closed arc counts as
spent for the other arc's fallback.

The sampler keeps the count of tasks on their way for every unit. It adds a bank's take
when the take is reported, a cycle after the record was placed, moves a retargeted task
from the missed unit to the chosen one in the retarget's own cycle, and subtracts an
ejection a cycle after it. Every cycle it compares the occupancy plus the count's next
value with 56, so a unit is flagged nearly full at the edge at which its sum reaches 56,
and the offers, the retarget candidates and the arc's closing follow at the next edge.
The flag clears in the same way when the sum falls below 56. The edge at which the sum
reaches 56 can count two bank takes and a retarget together, and the takes placed at that
edge and the next and a retarget in the cycle after it still follow the earlier offers, so
a unit can be given up to seven more tasks after the one that brings it to 56. For a unit
that has stopped taking tasks, its queue and the untargeted tasks on their way to it then
come to at most 63, so each of those tasks finds an entry unless targeted tasks for the
unit take the entries first. Without this, unmasked units that stop taking tasks, one or a
few, would still receive untargeted records by their allowance, or by the fallback without
end, and beyond the 10 flits that can circle those records would wait in the arc's ready
queues ahead of the targeted work for the masked units. An arc with every unit unmasked
has no nearly full unit and never closes, because a marked flit there is retargeted to any
unit with allowance or room.

In an arc where STEER_MASK names a unit and leaves at least two units unmasked, a bank
whose ready queue for that arc is empty, while its queue for the other arc is not, places
its untargeted record in that arc even when the other arc still has allowance. This is
the refill. It comes ahead of the other arc's allowance, and the record takes the bank's
offer for the arc, which is a unit with allowance if one is live and otherwise the next
unmasked unit of the fallback round, so no masked unit is chosen. Without it the arc whose
units run out of allowance first gets only targeted records until the other arc is spent
too, and its injector stands idle about every other cycle. At STEER_MASK 0 there is no
refill.

The refill is one of the two exceptions to the allowance rule of section Steering. A unit
of such an
arc can receive untargeted tasks beyond its allowance while units of the other arc still
have allowance. Each refill puts a record into an empty queue, so a bank refills an arc
at most once for each record that the arc's injector takes from it, plus once. The arc
then gets, beyond allowance, only what its injector needs besides the targeted records,
at most one task a cycle. An arc with one unmasked unit gets no refill, so that unit is
still never offered beyond its allowance.

A retarget takes the first unmasked unit of its arc that is not the missed one and not
nearly full, from the offers or else from the fallback candidates, and keeps the flit's
unit only when the arc has no such unit. The injector reads four registered candidates in
the order of the table, each with a registered eligible bit, and takes the first one that
is eligible and is not the missed unit. An offer with allowance counts as unmasked,
because its unit was unmasked at the last load. In the table a nearly full unit counts as
masked.

.. list-table:: Retarget candidates of an arc, in order
   :header-rows: 1
   :widths: 25 40 35

   * - candidate
     - unit
     - eligible when
   * - bank 0's offer
     - the first live unit from bank 0's position, or with none live the first unmasked
       unit from there
     - it has allowance, or no unit is live and the arc has an unmasked unit
   * - second candidate
     - the next live unit after bank 0's offer, the position after a lone live unit, or
       with none live the next unmasked unit after bank 0's offer
     - it is live, or it follows a lone live unit and is unmasked, or none is live and
       the arc has two unmasked units
   * - first fallback candidate
     - the first unmasked unit at or after bank 0's position
     - the arc has an unmasked unit
   * - second fallback candidate
     - the next unmasked unit after the first fallback candidate
     - the arc has two unmasked units

.. list-table:: Outcome of a marked untargeted flit at its injector
   :header-rows: 1
   :widths: 28 22 12 38

   * - case
     - destination
     - RETARGETS
     - allowances
   * - an eligible candidate other than the missed unit
     - that unit, bit cleared
     - +1
     - the missed unit's goes to 0 until the next snapshot, and the chosen unit's is
       spent by the cost tag plus one, never below 0 (a fallback candidate usually has
       none to spend)
   * - none, because the arc has no unmasked unit besides the missed one that is not
       nearly full
     - kept, bit cleared
     - unchanged
     - none charged, and the missed unit keeps its allowance

A flit that keeps its unit goes round once more and is ejected at its own unit on the
way if that unit has room by then. Otherwise it has its bit set at the other arc's
injector, as any flit that missed its unit does, and is tried again when it comes back to
its own, 18 cycles after the first try. At STEER_MASK 0 the fallback candidates are never
reached, because bank 0's offer and the second candidate are different units and both
are eligible.

The fallback, the refill and the retarget follow a write three core cycles after the
register changes. The register is written at the ``aclk`` edge that ends the write's
data handshake, which is also a ``clk`` edge (call it W), because the rising edges of
the two clocks are aligned. The mask copy takes the new value at W + 1, the registers of
unmasked positions at W + 2, and the offer registers with their eligible bits, the fallback enables, the
refill flags and the fallback candidates at W + 3. The fallback, refill and retarget
decisions of the core cycle that starts at W + 3, for a record that enters a ready queue
or a flit that leaves the injector's slot at W + 4, are the first to follow the new
value. In the three cycles before, a bank can still fall back to a unit that has just
been masked, and an injector can still retarget a flit to it. The invariant above holds
from the later of that cycle and the new offers after the load.

The mask reaches the offer loop (allowances, live vector, pick and offer registers, the
block's worst loop) only through registers, so no ``aclk`` wire enters it. The sampler
keeps a ``clk`` copy of the register and, from the copy, a register of each arc's
unmasked positions and whether the arc has one, two and all units unmasked. When a unit of
the arc is live the offer registers take the live pick from their bank's position. When
none is, they take the first unmasked position at or after that position, going round,
that is not nearly full, and the next such position after it. With one such position u
the pick is u and the position after it, and with none it is the start s and s + 1. At
STEER_MASK 0 it is s and s + 1. This pick reads only registers (the position, the unmasked
positions and the nearly full flags), so it settles beside the live pick, and the mask
adds one 2:1 selection at the offer registers' inputs and nothing inside the loop. With
none live and one such position, both banks are offered it. The second candidate's
eligible bit beside a lone live unit comes from the pick's one-hot and the unmasked
positions that are not nearly full, in parallel with the position encoder, so it adds no
level to the loop either. The fallback enable of an arc is the register's bit for two
unmasked units, and its refill flag, registered beside the fallback candidates, is set
when the bit for all units unmasked is clear. A bank decides the refill from that flag, the fallback
enable and its own two queue counts, all of them registers.

STEER_MASK is an ``aclk`` register. The AXI reset clears it together with CONTROL and
THRESHOLD, and a core reset alone leaves it as it is. The copy and the registers built
from it have no reset and follow the register at every ``clk`` edge, during a core reset too. At a core
reset bank 0's positions and offers start at position 0 and bank 1's at position 1,
with the eligible bits and the
fallback enable taken from the unmasked bits for those two positions. After an
AXI reset alone the register reads 0, and after the lag the fallback and the retarget
work as at STEER_MASK 0. The allowances already loaded keep the old mask until the next
load gives every unit an allowance by its occupancy again. After a core reset alone the
kept value still drives the copy and the unmasked positions, and the first allowance load after the
core leaves reset uses it.

For example, THRESHOLD is 48 and STEER_MASK is 0x0F00, which reserves units 8 to 11, and
every eject queue holds 48 tasks or more at a snapshot. Every allowance is 0, so both
arcs are spent. Arc 1 keeps four unmasked units, so both arcs are open to the fallback,
and a bank that falls back to arc 1 meets units 0 to 3 only, in turn. Units 8 to 11
get no untargeted work at all, where without the mask they would take half of arc 1's.
A flit for unit 3 that was placed before the mask was written finds that queue full and
comes back to I1 marked. No unit has allowance, so the offers and the fallback
candidates are the unmasked units that are not nearly full, which leaves out the full
unit 3, and the flit goes to the first of them, one of units 0 to 2, with RETARGETS
counting one. If targeted work has filled that queue in the meantime, the flit is
retargeted again on its next lap, never to units 8 to 11.

THRESHOLD is 48 and STEER_MASK is 0x0020, which reserves unit 5, and at a snapshot unit 4
is the only unit of arc 0 below 48. Unit 4 is then the only live unit of its arc, so both
banks are offered unit 4, and the second candidate is the position after it, masked unit
5, which is not eligible. Targeted tasks for unit 4 that were placed ahead of an
untargeted flit for unit 4 fill its queue, so the flit misses it and comes back to I0
marked. Unit 4 is then nearly full and no longer live, so no unit of arc 0 is live, and
bank 0's offer is the first unmasked unit from its position that is not nearly full. If
bank 0's last take in arc 0 was unit 4, its position is unit 5, so the flit goes to unit
6, RETARGETS counts one, unit 4's allowance goes to 0, and unit 6 has none to spend.
Nothing untargeted reaches unit 5.

THRESHOLD is 48, STEER_MASK is 0x0F07, which leaves unit 3 the only unmasked unit of
arc 1, and every queue is over THRESHOLD at a snapshot. Both arcs are spent. Arc 1 has
no fallback, so no bank falls back to it, arc 0 takes every untargeted record by its
fallback while its ready queue has room, and nothing untargeted reaches units 0 to 2 or
8 to 11. Unit 3 takes untargeted work only by allowance, here none until a later
snapshot finds it below 48. Once it has an allowance, a flit for unit 3 that misses finds
the offers and the fallback candidates all on unit 3 or ineligible, so it keeps unit 3
with its bit cleared, RETARGETS does not change, and unit 3 keeps its allowance. If unit 3
stops taking tasks, only the untargeted flits that its allowance let through circle for
it, and targeted work for units 0 to 2 and 8 to 11 goes on. Once unit 3 holds 56 tasks
or more, counting those on their way to it, arc 1 takes no untargeted record, so the
rest of the allowance stays unused and the records go to arc 0 or wait in the pending
map. If unit 3 stops with 30 tasks in its queue and an allowance of 48, it is given 26
to 33 untargeted tasks, and they all fit in the 34 free entries. A flit placed before the load
for one of the masked units is different. When it misses, unit 3 is the first unmasked
unit that is not the missed one, so it is retargeted to unit 3 whatever unit 3's
allowance, unless unit 3 is nearly full, and it can then circle for unit 3 too.

Dependency banks
================

Each bank holds a context store, a counter store and an even and an odd record store,
together with 16 receive buffers of two entries, a four-entry command queue, a
256-bit context-valid map, a 512-bit pending map and two ready queues in flops.

Operation pipeline
------------------

Each bank runs one ordered operation pipeline. An operation is a completion, a task
command or a context command, and exactly one operation issues per cycle. From the
issue point on, operations keep their order, so a task's initial count passes the same
write-back register and forwarding as the decrements. The stages are named C (context),
R (counter read), W (counter write), Q (record store) and F (ready queue). The table
counts edges from the rising edge at which a completion handshake completes (edge 0)
with no other traffic.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 8 8 42 42

   * - edge
     - stage
     - completion
     - command
   * - 0
     -
     - word captured in the port register at the unit's column
     -
   * - 1
     -
     - captured in the bank's receive buffer for that port
     - waits in the command queue
   * - 2
     - C
     - round-robin winner's context address captured by the context store
     - context command: context word written
   * - 3
     - R
     - consumer 0's counter word address captured, straight from the context store output.
       Producer and context-valid checks registered, and the valid bit cleared when both
       pass
     - context command: valid bit set
   * - 4
     - W
     - decrement, zero test and byte-masked write-back captured by the write port. The
       write is squashed when a check failed, and a counter already at zero has zero
       written back
     - task command: initial count written through the same write-back register
   * - 5
     - Q
     - record address captured by the even or odd record store (ready read)
     - task command: record written into the even or odd record store
   * - 6
     - F
     - record into the ready queue, or straight into the injector's slot when the queue
       is empty and the injector takes it
     - task command with count 0: record from the pipeline into the ready path, no read

A command reaches the bank's command queue one edge after it leaves the submission
unit, and its stages then follow its own issue edge in the same way.

A completion whose context has several consumers starts one consumer per cycle, and
consumer k (counting from 0) runs R, W, Q and F at edges 3 + k to 6 + k. The issue of
the next operation waits until the last consumer has started, so a completion takes
one issue slot for each consumer, and one when the context has none.

The producer and context-valid checks are made once for each completion, at its first
consumer's R stage, and the later consumers reuse the result. They must not test the
valid bit again, because the first consumer has already cleared it. A completion to an
invalid context takes exactly one issue slot, and the consumer count of an invalid
context is never used, since its word may be stale or, after power-up, unknown. A
completion whose producer does not match a valid context still steps through its
consumers with every write squashed, which keeps the producer compare out of the issue
hold for timing. It takes one slot per consumer and changes no state.

A context command sets its valid bit at its R edge. The bit is read straight from its
register, so a completion issued on the next edge already sees the context as valid.

Completions have priority at the issue point, with a round-robin arbiter over the
heads of the 16 receive buffers. A command that has waited three cycles at the head of
the command queue takes the next issue slot. Because a completion's later consumers are
not interrupted, the longest wait is six cycles, when the completion that issues on the
third cycle has four consumers.

A completion is dropped, and counted, in these cases: its reserved bits are not zero
(ERR_COMMAND), its context is not valid (ERR_CONTEXT), or its producer does not match the
context word (ERR_PRODUCER). An invalid context is counted as ERR_CONTEXT only, whatever
the producer. A completion with reserved bits set wins arbitration like any other, takes
one issue slot, is popped from its receive buffer with its credit returned, and is
counted. Nothing else happens, and its context is not read. A consumer whose counter is
already zero has zero written back and is counted in ERR_COUNTER, while the other
consumers of the same completion go ahead. Writing zero back keeps the write enable
independent of the read data.

Forwarding
----------

The counter store returns the old word when one edge reads and writes the same
address. An operation in W therefore compares its word and byte with the previous
cycle's write-back and, when both match, takes the written byte instead of the byte
read. Every write uses the byte mask, so a counter write never carries a neighbour's
stale byte. One stage of forwarding is enough, because a write completed one edge
before a read is seen by that read.

Two decrements of one byte on consecutive cycles. Task 37 of bank 0 (word 4, byte 5)
waits for two contexts, 12 and 13, and its count is 2. The completions for 12 and 13
issue on consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - completion on context 12
     - completion on context 13
   * - 2
     - C
     -
   * - 3
     - R, reads word 4 (byte 5 is 2)
     - C
   * - 4
     - W, writes byte 5 = 1
     - R, reads word 4 on the same edge and gets the old byte 2
   * - 5
     -
     - W, byte matches the previous write-back, so it takes 1, writes 0 and tests zero
   * - 6
     -
     - Q, record of task 37 read
   * - 7
     -
     - F, task 37 enters the ready path

A count write followed by a decrement. Context 12 (producer task 40, consumer 37) is
already valid. Task 37 is submitted with count 1, and the completion of task 40 on
context 12 issues in the next cycle. The task command's W at edge n writes byte 5 = 1,
while the completion's R at the same edge reads the old byte. At edge n + 1 the
completion's W matches the previous write-back, takes 1, writes 0 and sends task 37 to
Q, so the decrement is never lost to a stale zero.

Ready path, pending map and context-valid map
---------------------------------------------

A counter that reaches zero sends its task straight to a record read at Q when the
pending map is empty and the ready queues have room. Otherwise the task's bit is set in
the 512-bit pending map. While the map holds any task, new zeros join it. The map drains
through a rotating pointer that finds the next set bit. A drain read uses a record store
in any cycle in which Q does not use that store, outside the issue arbitration, and only
when the ready queues have room. A task therefore waits at most 512 drains once its arc
queue has room.

A record read, direct or drain, starts only when some arc queue has more free entries
than there are records landing on the same edge. Since a record read takes one cycle, an
untargeted record always finds a queue with room at F, although steering can still hold
it back for allowance that is on its way, as described in the section Steering. The direct path needs an empty
map and a drain a non-empty one, so the two never land a record on the same edge, and
each ready queue needs only one write port.

When the record arrives at F its destination is fixed as described in the section
Steering. If a targeted record's arc queue is full by then, the record bounces, and its
slot returns to the pending map one edge after it arrived at F. The slot comes from a
register, which keeps the record store's output out of the map's logic. A task command
with count 0 follows the same rule, so it may go to the pending map and be read later
from the record store.

The counter pipeline never waits for the ring. Completions are accepted even when every
eject queue is full, and units hold their completions only while the port says not ready.

The context-valid map has one bit per context. A context command sets it at R, the
completion that consumes the context clears it at R, and a core reset clears them all.

Ready queues and ``READY_DEPTH``
--------------------------------

Each bank has one ready queue per arc, so a task for one arc never waits behind a task
for the other. Queues are FIFOs in flops with a bypass, so that an entry arriving at F
into an empty queue can be taken by the injector on the same edge. ``READY_DEPTH`` is
the number of entries of one bank, split evenly between its two queues. It is the
block's sizing parameter, allowed from 8 to 24 in steps of 2, and the rates and the
latency bound hold at every allowed depth. It is set to 24, 12 entries for each arc, as
derived in the section Floorplan.

Submission and ordering
=======================

The submission unit takes one 128-bit command per cycle into a four-entry input
buffer, decodes it and sends it to the bank named by the ID's top bit. Commands to one
bank go back to back. A command for bank b leaves only when every earlier command to
the other bank has issued, so commands issue in submission order across both banks.

A completion is applied against the state left by every operation that issued before
it in its bank. With commands issued in submission order, a completion that follows
from a command (because that command made its producer ready) always sees every command
submitted before that one. This is why the control core must submit a context before
the task command of its producer. A context submitted after its producer's task may
lose the race with the producer's completion, which is then dropped as ERR_CONTEXT.

For example, the core submits context 12 (bank 0, producer task 600) and then task 600
(bank 1) with count 0. Task 600 leaves the submission unit only after context 12 has
issued in bank 0, so its completion on context 12 cannot reach bank 0 first, however
busy bank 0 is.

The order rule has a cost. Each time consecutive commands change bank, the port needs
about four cycles for the change instead of one, the time for the last command to the
old bank to issue and report back. When every command changes bank, the port carries
one command in four cycles. The control core should therefore group its commands by
bank.

The control core writes a task slot again only after the slot's task has reached a ready
queue, which is certainly the case once the task has been delivered. From then on the
record store no longer holds anything that the old task needs. The bank model (section
Model checking) checks the pipeline under this rule, and a rewrite of a slot whose task
still waits for its count was not model-checked.

Rates
=====

Each bank retires one decrement per cycle and each injector inserts one flit per cycle
while completions and ready tasks supply them and the submission port is idle. The
workload run that shows these rates preloads the tables, then drains them through the
units' completions over a window of at least 400 cycles. The goals are 2.0 injections
and 2.0 decrements per cycle for the block.

With concurrent submission the limits are lower. In steady state every task costs:

- Two commands on the port, its task command and the context that its completion names.
- Two issue slots for those commands, plus one for each consumer of its context (n).
- Two record-store accesses, one write at its task command's Q and one ready read. With
  the even and odd stores these are single accesses, and Q makes at most one per cycle.

Per bank, the issue slots give at most 1/(2 + n) tasks per cycle, and the port, shared
by both banks, at most 1/4. The record stores allow 1/2 and never bind. Injections per
cycle for the block are twice the per-bank task rate, and decrements are n times that.

.. list-table:: Steady-state limits with concurrent submission (tasks spread evenly over
   both banks, commands grouped by bank)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - consumers per context (n)
     - tasks per cycle per bank
     - bound by
     - injections per cycle
     - decrements per cycle
   * - 1
     - 1/4
     - port
     - 0.50
     - 0.50
   * - 2
     - 1/4
     - port and issue
     - 0.50
     - 1.00
   * - 3
     - 1/5
     - issue
     - 0.40
     - 1.20
   * - 4
     - 1/6
     - issue
     - 0.33
     - 1.33

The one-slot-in-four rule binds only when completions are backlogged. Commands then get
exactly one slot in four in each bank, which is 1/2 command per cycle for the block, or
1/4 task per cycle. The mixed run reports the rate with concurrent submission as a
figure of its own.

Each port holds two credits for each bank, and a credit takes three cycles to come back
into use, so one port can feed one bank with about two completions every three cycles.
The block's rates need several ports and are not limited by this.

Latency bound
=============

From a completion handshake to the dependent task's flit on the ring takes at most 12
cycles without contention, registered ports and SRAM reads included. The pipeline table
in the section Dependency banks gives edge 6 for consumer 0. Consumer k reaches the ring
at edge 6 + k, so the fourth consumer of a context arrives at edge 9, from any port and
in either bank. That leaves three cycles for stages added during timing closure. The
bound counts every dependent, the fourth consumer included.

Contention adds to this: other completions in the same bank's arbitration, commands
given their slot, a full ready queue or a non-empty pending map, and a ring flit in the
injector's slot. The latency run measures the uncontended case from U0, U7, U8 and U15
to both banks with the dependent as first and fourth consumer. The testbench finds the
ring entry from the task port using the eject latency and hop counts given in
*Jarafuel-TSU interface*, section Ring entry.

Resets and the sweep
====================

Resets are synchronous and active low, ``rst_n`` for the core on ``clk`` and
``aresetn`` for the AXI4-Lite slave on ``aclk``. Each is registered at the west edge and
spread through a register tree of equal depth, so every region leaves reset on the same
edge. The depth of the trees and the edges that follow from it are given in
*Jarafuel-TSU interface*, section Resets.

A core reset clears the valid bits, pointers, maps, queues, ring slots, credits and
counters. The SRAMs keep their contents, but nothing stale can be reached. Every context
must be rewritten before it is valid again, and a record is only read after a task
command has rewritten it and its count has reached zero. The counter store is the
exception, because a context may name a consumer slot whose task was not resubmitted. After
the core leaves reset, each bank writes zero into its 64 counter words, one per cycle,
so such a decrement finds zero and is counted as ERR_COUNTER instead of releasing a
stale record. The core's ports stay not ready until both banks have finished.

A reset of one domain alone leaves the other running, with the outcome given in the same
section. STEER_MASK belongs to the AXI domain, and the section Steering gives what the
sampler does with it after each reset alone.

Model checking
==============

The ring and the bank pipeline are model-checked in Murphi, each at the smallest size at
which requests collide. The make model run translates each model with Rumur, compiles it
with ``-O2 -mcx16`` and runs it on four threads with a limit of five minutes. It passes
only when the verifier finds no error and every cover is reached. It runs outside
continuous integration.

.. list-table::
   :header-rows: 1
   :widths: 10 48 14 16 12

   * - model
     - size
     - states
     - rules fired
     - time (s)
   * - ring
     - six stations (I0, U0, U1, I1, U2, U3), four tasks, one-entry eject queues,
       threshold 1, at most 2 flits of an arc on the ring
     - 1,980,771
     - 7,229,542
     - 85
   * - bank
     - 2 contexts, 3 slots in one counter word, counts up to 2, up to 2 consumers,
       one-entry arc queues, 4 operations
     - 4,294,088
     - 13,224,157
     - 112

The ring model checks that every task is delivered exactly once, inside its arc and to
its own unit when targeted, that only the flit's own injector retargets it and never to
the unit just missed, the order rule and the arc limit of the section Ring, and that no
state deadlocks or livelocks while units stall. The bank model runs the pipeline edge by
edge, with the store that returns the old word and the forwarding, against a reference
that applies each operation whole at issue. It checks the counters, the decrement and
error events and the context-valid map against that reference, that every task becomes
ready exactly once and never with a stale record, that no queue overflows and no pending
bit is set twice, and that the bank can always become quiet.

Neither model found a fault of the design. The rules that had to be settled to write
them are stated in the sections Ring, Operation pipeline, Ready path, pending map and
context-valid map, and Submission and ordering. One difference is left: the bank model
gives any completion that fails a check one issue slot, while the RTL steps a producer
mismatch through its consumers with the writes squashed. That changes only issue
timing.

The models leave out the bank alternation at the injectors, cost tags, the one-edge
delay of the eject pulses, the output buffers, the sweep and reset, the receive buffers,
third and fourth consumers, the 512-drain bound of the pending map, steering inside
the bank, and STEER_MASK. These are left to the testbench.

Clocks, modes and test
======================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - clock
     - period
     - modes
     - use
   * - ``clk``
     - 1.176 ns (850 MHz)
     - func
     - core, every macro
   * - ``aclk``
     - 2.352 ns (425 MHz)
     - func
     - AXI4-Lite slave and its registers
   * - both pins
     - 10 ns (100 MHz)
     - shift
     - scan shift

``aclk`` is divided from the core clock in the cluster's clock controller, with rising
edges aligned, so the two clocks are timed together and no synchronizer is needed. The
core reads CONTROL, THRESHOLD and STEER_MASK straight from their ``aclk`` registers, with
a ``clk`` copy of STEER_MASK for the fallback and the retarget, and the AXI slave loads
counters and snapshots straight into its read-data register.

The block has two modes, ``func`` and ``shift``. Scan is full scan with ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by location after the first global
placement. Chains stay within one clock domain and are balanced in length, one chain
holding the ``aclk`` domain. ASAP7's scan flop has only an inverted output, so the chains
invert. Every chain ends on a flop that the reset makes known and that samples no input
port or flop of the other clock, so ``scan_out`` is defined after a reset in functional
mode (the last flops are listed in the stitch log). No flop has an asynchronous reset. Register groups of at least 16 bits that share
a write enable are clocked through ``tsu_clock_gate``, a wrapper around the kit's
integrated clock gate with its test enable on ``scan_en``. The 71 body bits of each ring
slot are gated the same way by the slot's arriving valid bit (at an injector, by the valid
bit or an open insertion window), because the body of an empty slot is never read.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 20 22

   * - use
     - macro
     - count
     - size (um)
     - ports
   * - eject queue
     - ``fakeregfile_64x64``
     - 16
     - 8.36 x 28.0
     - 1R1W, both on ``clk``
   * - counter store
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 1R1W, bit mask
   * - context store
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1RW
   * - record store, even and odd
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 1RW

Each record store is a pair of 256x64 macros, one for even and one for odd slots, in
place of one 256x128. The 256x128 is 16.72 x 84.0 um. Upright it is taller than the 70.2 um
core derived in the section Floorplan. Rotated by 90 degrees it would lie along the strip,
but in a FinFET process the fins and gates of a macro must run the same way as those of
the cells, so only the orientations R0, MX, MY and R180 are legal, whatever the LEF's
symmetry says. A strip tall enough for the upright 256x128 with 2 um halos (88 um) would
be 528 um long at 6:1, and the design would fill only 33% of it. Two upright 256x64 fit,
have the same bits and area, and turn a task write into a plain write, since the 256x128
has no write mask.

Every macro has its signal pins along one 42 um (or 28 um) side on M4 and blocks M1 to
M4 over its area. The kit's Liberty for these macros is a typical view, so we carry a 10%
derate on it, which makes the 218 ps access 240 ps. Figures that rest on it are estimates.
The shipped register-file simulation model has the wrong ports, so the project keeps its
own. A read and a write of the same register-file address on one edge return the old word.
The eject queue never does this, because its read and write addresses meet only when it
is empty or full.

Floorplan
=========

Area and outline
----------------

The outline comes from the synthesized area. The die is 6:1, and the core inside its
1.08 um margin holds cells and macros at the starting utilization of 50%. The figures
below are those of the netlist of release 1.0, laid out in run signoff-sampler, as the
floorplan step reported them. Since release 1.1 the floorplan holds this outline as it
stands (``die_size`` in ``flow/layout.cfg``), so that a new netlist keeps release 1.0's die,
core and pins, and it reports the utilization that results. With the ring's slot gates
the synthesized area is 6,833.5 um2, and the starting utilization 0.500.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - quantity
     - value
     - basis
   * - cell area
     - 6,838.5 um2
     - standard cells of the synthesized netlist at ``READY_DEPTH`` = 24
   * - macro area
     - 8,426.9 um2
     - 16 x 234.08 + 2 x 234.08 + 6 x 702.24, from the LEF
   * - core area at 50%
     - 30,530.8 um2
     - (cells + macros) / 0.5
   * - core height
     - 70.47 um
     - (6 h + 10 x 1.08) h = core area gives h = 70.44, rounded to 261 rows of 0.27 um
   * - core length
     - 433.24 um
     - core area / height, on the 0.054 um site
   * - die
     - 435.40 x 72.63 um
     - core plus the margin, aspect 5.99, utilization 0.500
   * - unit column
     - 54.16 um
     - core length / 8
   * - central band
     - 14.5 um
     - core height less two 28 um eject queues
   * - free length beside an eject queue
     - 45.8 um
     - 54.16 less 8.36

.. list-table:: Synthesized block at ``READY_DEPTH`` = 24 (run signoff-sampler)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells, the 24 macros included
     - 44,265
   * - flops
     - 13,558
   * - clock gates
     - 198
   * - standard-cell area (Liberty)
     - 6,838.5 um2
   * - macro area (LEF)
     - 8,426.9 um2

``READY_DEPTH`` is 24, the top of its range. The first synthesis at 16 (run
synth-depth16) came out well under the planned 48,000 cells, and the step to 24 showed
that eight entries cost about 1,350 cells and not the 4,000 that the plan assumed (run
synth-depth24). At 24 the block is about 10% under the planned size. No logic was added
to reach a size. After routing the block holds 55,074 cells, because the clock trees and
the hold and port buffers are added (run signoff-closure).

Regions
-------

Each unit column is 54.16 um wide, and the unit's pins sit inside it. Every eject queue
lies flush with the north edge (units 0 to 7) or the south edge (units 8 to 15), under
its unit's pins, with its pin side facing downstream on the ring. The queues of the units
whose columns fall on the bank region move to the nearer end of that region in unit
order. Those are eject queues 2, 3, 10 and 11 at the west end and 4, 5, 12 and 13 at the
east end, and the pins of these units are reached over the bank macros on M5 and M7. The
ring turns run across the central band at the two ends, U7 to U15 in column 7 and U8 to
U0 in column 0.

.. list-table:: Regions (x from the west edge of the die, from the floorplan of run
   route-depth24)
   :header-rows: 1
   :widths: 22 20 58

   * - region
     - x (um)
     - contents
   * - west end
     - 1 to 26
     - reset registers, submission input buffer and decoder, AXI4-Lite slave
   * - west stations
     - 1 to 97
     - stations of U0, U1, U8 and U9, sharing column 0 with the west end
   * - bank region
     - 97.35 to 337.83
     - bank macros from 122.07 to 313.11 with both banks, injectors, sampler and counters
       among them, the moved eject queues of U2, U3, U10 and U11 from 97.35 to 118.07, and
       those of U4, U5, U12 and U13 from 317.11 to 337.83
   * - east stations
     - 337.83 to 434.11
     - stations of U6, U7, U14 and U15

Completion ports sit in their unit's column. The injectors, both banks' receive
buffers, arbiters and issue logic, the ready queues, the sampler and the event counters
lie around the centre line at x = 217.6, so no completion travels more than about 217 um.

Two 42 um macros are taller together than the strip, so the bank macros form four pairs
that alternate between the north row (bank 0) and the south row (bank 1). From west to
east they are bank 0's context and counter stores, bank 1's record stores, bank 0's
record stores and bank 1's context and counter stores. The two macros of a pair stand
14 um apart and are mirrored so that their pin sides face that gap, and the pairs are
6 um apart. Each bank's logic fills the 28 um room across from the other bank's pairs.
Every macro is upright (R0, MX, MY or R180) with a 2 um halo.

The four pairs take 191.04 um of the strip, centred on it. The floorplan script reports
density for each region after placement. In run place-depth24 the cells between the bank
macros (x from 122.07 to 313.11 um) were 48.2% dense and the unit columns between 38.8%
and 53.4%, within the 55% that the design review asks for the bank band.

Pins and layers
---------------

Unit ports go on the north edge for units 0 to 7 and on the south edge for units 8 to
15, in unit order from west to east, on M5 and M7. Submission, AXI4-Lite, clocks, resets
and scan take the west edge on M4 and M6. The east edge has no pins. The order of the pins
and their counts are given in *Jarafuel-TSU integration notes*, section Pins.

Signals route on M1 to M7. Long runs along the strip use M6, and M4 where no macro lies
below. The turns and the crossings of the central band use M5. M8 and M9 carry only power.
The routes, layers and budgets of the long buses are in *Jarafuel-TSU bus plan*.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, and an M8 and M9
mesh. M7 holds only the vias where the mesh meets the M6 straps. The macros' M4 power
pins connect to the M5 straps that cross them. The M9 straps, 1.92 um wide with one VDD
and VSS pair every 12.5 um, are the block's supply pins.

Static IR drop is limited to 3% of the supply on each rail, at the corner whose power feeds
the analysis. That corner is FF (0.77 V), so the limit is 23.1 mV. FF is the corner of the
highest power, because the macros draw the same in every corner and the cells switch
fastest there. The typical corner would understate the drop, and at SS the supply is lower
but so is the cells' power. The macro powers are fixed at 1.5 mW for each 64x64 and 2 mW
for each 256x64, and they come on top of what the macros' Liberty models give, so the 24
macros draw 138 mW at FF (run signoff-closure). The cells' power comes from the workload run's activity.

The supply is fed where the cluster's bumps would land. Each rail has its own 50 um grid
of bump sites over the block, in two rows along the strip (y = 11.3 and 61.3 um) of nine
sites each: VDD at x = 5.2 um and every 50 um after, VSS at x = 30.2 um and every 50 um
after. A bump's pad is taken as 16 um across, and it feeds every M9 strap of its rail that
lies under it over the pad's length. The sign-off configuration gives each such strap a
feed point every 1.6 um under the pad, generated by ``flow/bump_sources.py`` from the
routed grid.

With bumps 50 um apart on each rail, the M6 straps carry the current sideways from the
stacks under the M9 straps to the M5 straps and the macros, and most of the drop builds up
there. The M9 pitch of 12.5 um halves that run against a pitch of 25 um, and it puts a
strap of each rail within 6.25 um of any bump, so every pad meets one. The record of run
signoff-closure gives the drop on each rail before and after this change.

Clocking
--------

The core clock enters at the middle of the west edge and runs as a balanced trunk along
the strip's centre line, with buffers in the gaps between macros and one branch to each
unit column. Port registers must sit within 30 ps of the mean clock arrival. The
``aclk`` tree is small and lies at the west end, and it is built to the core tree's mean
insertion delay within the same 30 ps, so the crossings between the two domains see no
more than the uncertainty.

Timing budgets at the ports
===========================

Unit ports and the AXI4-Lite port are registered at the pins. An input keeps the period
less the outside delay, the 35 ps setup uncertainty and the flop's setup, budgeted at
20 ps (the kit's LVT flop at SS needs less at the slews seen at port registers). An output
keeps the period less the outside delay and the uncertainty, which must cover the
clock-to-output and the port register's clock arrival relative to the mean. Every budget
counts from the mean clock arrival at the block's registers, not from the clock pin, so the
clock insertion itself is not taken off it. The cluster's clock tree balances that
insertion outside the block, as *Jarafuel-TSU integration notes*, section Timing at the
ports, states with the figures for each corner. The path inside also carries the 5% OCV
derate, shown in the last two columns. Hold uses 8 ps of uncertainty and is met at SS and
FF.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 12 12 12 13 13

   * - ports
     - clock
     - period (ps)
     - outside (ps)
     - input inside (ps)
     - output inside (ps)
     - input derated (ps)
     - output derated (ps)
   * - ``uN_*``
     - clk
     - 1,176
     - 470
     - 651
     - 671
     - 620
     - 639
   * - ``sub_*``
     - clk
     - 1,176
     - 590
     - 531
     - 551
     - 506
     - 525
   * - ``axi_*``
     - aclk
     - 2,352
     - 1,290
     - 1,007
     - 1,027
     - 959
     - 978
   * - ``rst_n``, ``scan_en``, ``scan_out``
     - clk
     - 1,176
     - 588 (half)
     - 533
     - 553
     - 508
     - 527
   * - ``aresetn``
     - aclk
     - 2,352
     - 1,176 (half)
     - 1,121
     -
     - 1,068
     -

SLVT cells are used on critical paths only and make up at most 25% of cells. LVT is the
base.
