=========================
Jarafuel-TSU interface
=========================

This is what the block shows at its ports and registers. Word formats, the ring and the
bank pipeline are described in *Jarafuel-TSU specification*. Every transfer is a
valid/ready handshake that completes at a rising edge where both are sampled high. In
the tables, N runs from 0 to 15.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - name
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with every other
       ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low
   * - ``aresetn``
     - in
     - 1
     - aclk
     - AXI reset, synchronous, active low
   * - ``uN_task_valid``
     - out
     - 1
     - clk
     - unit N task port, a task is offered
   * - ``uN_task_data``
     - out
     - 64
     - clk
     - task record, delivered unchanged
   * - ``uN_task_ready``
     - in
     - 1
     - clk
     - unit N takes the task
   * - ``uN_cpl_valid``
     - in
     - 1
     - clk
     - unit N completion port, a completion is offered
   * - ``uN_cpl_data``
     - in
     - 32
     - clk
     - completion word
   * - ``uN_cpl_ready``
     - out
     - 1
     - clk
     - the block takes the completion
   * - ``sub_valid``
     - in
     - 1
     - clk
     - submission port, a command is offered
   * - ``sub_data``
     - in
     - 128
     - clk
     - submission command
   * - ``sub_ready``
     - out
     - 1
     - clk
     - the block takes the command
   * - ``axi_awvalid``, ``axi_awaddr``
     - in
     - 1, 12
     - aclk
     - write address
   * - ``axi_awready``
     - out
     - 1
     - aclk
     -
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - aclk
     - write data and byte strobes
   * - ``axi_wready``
     - out
     - 1
     - aclk
     -
   * - ``axi_bvalid``, ``axi_bresp``
     - out
     - 1, 2
     - aclk
     - write response, OKAY (2'b00) or SLVERR (2'b10)
   * - ``axi_bready``
     - in
     - 1
     - aclk
     -
   * - ``axi_arvalid``, ``axi_araddr``
     - in
     - 1, 12
     - aclk
     - read address
   * - ``axi_arready``
     - out
     - 1
     - aclk
     -
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 32, 2
     - aclk
     - read data and response
   * - ``axi_rready``
     - in
     - 1
     - aclk
     -
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs

Every output comes straight from a flop. The AXI4-Lite port has no PROT signals.

Unit ports
----------

A task port offers at most one task at a time from its two-entry output buffer. Once
``uN_task_valid`` is high, it and ``uN_task_data`` hold until the unit takes the task. Tasks
for one unit leave in the order in which its station ejected them.

``uN_cpl_ready`` is a register. It is high while the port's skid buffer can take one
more completion and the core is ready. A completion with reserved bits set is
taken, counted in ERR_COMMAND and has no other effect (its bank pops it and returns its
credit). Completions to an invalid context or from the
wrong producer, and decrements of a counter already at zero, are taken, counted and
change nothing, as the specification describes in the section Dependency banks.

Submission port
---------------

``sub_ready`` is a register, high while the input buffer has room and the core is
ready. A command with opcode 2'b00 or 2'b11, or a context command whose consumer
count is above 4, is taken, counted in ERR_COMMAND and has no other effect. Commands take
effect in submission order across both banks (specification, section Submission and
ordering).

AXI4-Lite port and registers
----------------------------

The slave serves one transaction at a time. A write is accepted only when AW and W are
valid together, and the slave then raises ``axi_awready`` and ``axi_wready`` together for
one cycle. A read raises ``axi_arready`` for one cycle. When a read and a write wait
together, the type not served last goes first, and the write after an AXI reset. The
response is raised on the edge of the request handshake and held until it is taken, and
no new request is taken before that.

.. list-table:: One transaction (``aclk`` edges, slave idle and request valid before
   edge k)
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - write
     - read
   * - k
     - ``axi_awready`` and ``axi_wready`` raised
     - ``axi_arready`` raised
   * - k + 1
     - handshake, register written, ``axi_bvalid`` raised
     - handshake, ``axi_rdata`` loaded, ``axi_rvalid`` raised
   * - k + 2
     - earliest B handshake
     - earliest R handshake
   * - k + 3
     - earliest ready for the next request
     - earliest ready for the next request

A transaction therefore takes at least three ``aclk`` cycles. Registers are decoded by
word, so address bits 1:0 are ignored. Bytes whose strobe is low are not written, and
bits outside a register's fields read as zero and ignore writes. Writable bits lie in
byte 0 of every register and also in byte 1 of STEER_MASK, so ``axi_wstrb[0]`` writes
STEER_MASK[7:0], ``axi_wstrb[1]`` writes STEER_MASK[15:8], and ``axi_wstrb[3:2]`` never
changes a register.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - rw
     - 0x3
     - [0] I0 inject enable, [1] I1 inject enable
   * - 0x004
     - THRESHOLD
     - rw
     - 0x30
     - [6:0] steering threshold, used from the next snapshot
   * - 0x008
     - STATUS
     - ro
     -
     - [0] ``core_ready`` as it is at the read handshake, [31:16] 0x5453
   * - 0x00C
     - STEER_MASK
     - rw
     - 0x0000_0000
     - [15:0] bit u keeps untargeted tasks off unit u. It zeroes the unit's allowance
       from the next allowance load, and it takes the unit out of its arc's fallback and
       retarget after the lag given under Where requests meet, while the arc's other
       units keep both
   * - 0x010 to 0x01C
     - OCCUPANCY0 to 3
     - ro
     - 0
     - byte k of OCCUPANCYj, bits [6:0], holds unit 4j + k at the last snapshot
   * - 0x020
     - INJECTIONS
     - ro
     - 0
     - new flits inserted by either injector
   * - 0x024
     - EJECTIONS
     - ro
     - 0
     - flits written into an eject queue
   * - 0x028
     - RETARGETS
     - ro
     - 0
     - flits given a new destination by an injector
   * - 0x02C
     - DECREMENTS
     - ro
     - 0
     - decrements of a counter above zero (one at zero counts in ERR_COUNTER only)
   * - 0x030
     - ERR_CONTEXT
     - ro
     - 0
     - completions to an invalid context
   * - 0x034
     - ERR_PRODUCER
     - ro
     - 0
     - completions whose producer does not match
   * - 0x038
     - ERR_COUNTER
     - ro
     - 0
     - decrements of a counter already at zero
   * - 0x03C
     - ERR_COMMAND
     - ro
     - 0
     - bad opcodes, context words with more than four consumers, completions with
       reserved bits set

Counters are 32 bits wide, wrap, and are cleared only by the core reset. A counter shows
an event two ``clk`` edges after the event's pulse, and a read returns the value at the
edge of its AR handshake. No access is taken while ``core_ready`` is low, so STATUS[0]
reads 0 only for a read whose handshake is at E + 2 of a core reset (its ready rose at
E), and 1 for one at E + 1, with E as in section Resets. Writes to
CONTROL, THRESHOLD and STEER_MASK answer OKAY, as do reads of mapped offsets. A write
whose strobes are all low changes nothing, and answers OKAY at CONTROL, THRESHOLD and
STEER_MASK and SLVERR at any other offset. A write to a read-only or unmapped offset
answers SLVERR and changes nothing. A read of an unmapped offset
returns 0 with SLVERR. Offset 0x00C was unmapped up to release 1.1, where it answered
SLVERR and read 0. It now holds STEER_MASK, which answers OKAY and reads back its 16
bits with bits 31:16 at 0.

Clearing an inject enable stops that injector from inserting new flits. Flits on the
ring still travel, eject and are retargeted, and completions are still taken, so ready
tasks collect in the ready queues and then in the pending map.

Ring entry
==========

The testbench cannot see the ring, so it takes a flit's ring entry from the task port. A
flit that an injector inserts at edge E is ejected at edge E + h, where h is the number of
hops from the injector to the unit's station. When that station's queue and output buffer
are empty, the eject latency is 2, so ``uN_task_valid`` is loaded high at edge E + h + 2
and is first sampled high at edge E + h + 3. A fresh flit always comes from the injector
of its arc. The other injector's count applies to a flit that has gone round.

.. list-table:: Hops h from each injector
   :header-rows: 1
   :widths: 20 15 20 20 25

   * - unit
     - arc
     - from I0
     - from I1
     - own injector
   * - U0
     - 1
     - 14
     - 5
     - I1
   * - U1
     - 1
     - 15
     - 6
     - I1
   * - U2
     - 1
     - 16
     - 7
     - I1
   * - U3
     - 1
     - 17
     - 8
     - I1
   * - U4
     - 0
     - 1
     - 10
     - I0
   * - U5
     - 0
     - 2
     - 11
     - I0
   * - U6
     - 0
     - 3
     - 12
     - I0
   * - U7
     - 0
     - 4
     - 13
     - I0
   * - U8
     - 1
     - 13
     - 4
     - I1
   * - U9
     - 1
     - 12
     - 3
     - I1
   * - U10
     - 1
     - 11
     - 2
     - I1
   * - U11
     - 1
     - 10
     - 1
     - I1
   * - U12
     - 0
     - 8
     - 17
     - I0
   * - U13
     - 0
     - 7
     - 16
     - I0
   * - U14
     - 0
     - 6
     - 15
     - I0
   * - U15
     - 0
     - 5
     - 14
     - I0

For example, a completion taken on U7 at edge 0 whose context's first consumer is
targeted at U5 enters the ring at edge 6, and ``u5_task_valid`` is loaded high at edge
6 + 2 + 2 = 10.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two completions on one context
     - They apply in issue order. Between ports that reach the bank in the same cycle
       the order is free. The first one with the matching producer consumes the context
       and clears its valid bit, and any later one counts ERR_CONTEXT. One with the wrong
       producer counts ERR_PRODUCER and leaves the context valid.
   * - two completions on one counter word or byte
     - They apply one after the other in issue order, with forwarding, so the counts are
       as if sequential and a task becomes ready exactly once. Which of two completions
       brings a count to zero is free. A decrement below zero counts ERR_COUNTER.
   * - task or context command against a completion in one bank
     - They apply in issue order. A completion that follows from the command, or from a
       later command, issues after it. For any other pair the order is free (a
       completion that issues before a context command finds the context invalid).
   * - commands to both banks
     - A command for one bank waits until every earlier command to the other bank has
       issued, so they take effect in submission order.
   * - two flits for one eject queue
     - Cannot occur. The ring brings at most one flit to a station in a cycle, and the
       queue writes one entry and reads one entry per cycle on separate ports.
   * - flit for a full eject queue
     - The flit passes and goes round. An untargeted flit is retargeted within one
       circuit, unless STEER_MASK leaves its arc no unmasked unit besides the missed one.
       A targeted flit, and an untargeted flit with no unit to be retargeted to, comes
       back every 18 cycles until there is room.
   * - new flit against a flit on the ring at an injector
     - The flit on the ring wins, and the new flit waits.
   * - both banks offering a task to one injector
     - The injector alternates between the banks.
   * - both banks choosing port N's head on one edge
     - Each bank returns its own credit on its own wire, and both are counted.
   * - record store: task write, ready read and pending drain
     - Q holds one operation per cycle, so a task write and a ready read never share
       a cycle. A drain read uses only a store that Q leaves free. Nothing is visible at
       the ports.
   * - context store: context write and completion read
     - One operation per cycle reaches C, so they never meet.
   * - several untargeted assignments and retargets in one cycle
     - Each spends its unit's allowance by its cost tag plus one, and an allowance never
       goes below zero.
   * - AXI write to CONTROL or THRESHOLD against the core
     - The core uses the new value by the edge at which the B response is offered.
       THRESHOLD is applied at the next snapshot.
   * - AXI write to STEER_MASK against the core
     - The fallback and the retarget follow the new value from the core cycle that
       starts at the third ``clk`` edge after the register is written, one ``clk`` cycle
       after the earliest B handshake. The allowances take the new value at the next
       allowance load, one cycle after a snapshot. A write whose register update falls
       on the ``clk`` edge that ends the load cycle is not seen by that load, which uses
       the old value, and is applied at the following snapshot.
   * - AXI read of a counter or occupancy against core events
     - The read returns the value at its AR handshake, which counts every event whose
       pulse came at least two ``clk`` edges before it. Exact counts are compared only
       while the block is idle.
   * - AXI read and write waiting together
     - The type not served last goes first, and the write after an AXI reset. A read taken
       after a write's B response returns the written value.

Resets
======

Each reset is sampled at a rising edge of its own clock and must be sampled low on at
least one edge. Either may be asserted alone, and at power-up both are asserted and may
be released in either order. Each reset passes a tree three registers deep, the core's
on ``clk`` and the AXI slave's on ``aclk``. The first (sampled) stage already drops the
ports' ready registers, so that they are low before the logic behind them is reset, and
the ready registers rise again only once every stage is high, for a reset of any length.
Until the AXI logic has left reset the core acts on the reset values of CONTROL,
THRESHOLD and STEER_MASK, so the order in which the two resets are released at power-up
changes no allowance.

In the tables, E and Q are the ``clk`` edges at which ``rst_n`` is first sampled low and
then high, and A and B the ``aclk`` edges at which ``aresetn`` is first sampled low and
then high. An output that changes at edge X is still sampled with its old value at X, so
a ready that falls at X still completes a handshake at X.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 45 55

   * - event
     - ``clk`` edge
   * - ``core_ready`` falls
     - E + 1
   * - ``uN_cpl_ready`` and ``sub_ready`` fall
     - E + 2, so a transfer can still complete at E + 1 and E + 2
   * - core logic in reset
     - from E + 3 to Q + 2
   * - ``uN_task_valid`` falls
     - E + 3
   * - core leaves reset and starts the counter sweep
     - Q + 3
   * - counter sweep
     - Q + 3 to Q + 66, one word per edge
   * - ``core_ready`` rises
     - Q + 67
   * - ``uN_cpl_ready`` and ``sub_ready`` rise, when there is room
     - Q + 68, so the first transfer completes at Q + 69
   * - AXI ready outputs fall
     - first ``aclk`` edge after E
   * - AXI ready outputs may rise
     - first ``aclk`` edge after Q + 67

A completion or command taken at E + 1 or E + 2 is discarded when the core resets at
E + 3, as is all work still in flight then, so a transfer taken earlier can be lost too.
A task handshaken on a task port at any edge, E + 3 included, has been delivered, and a
task not taken by E + 3 is lost with the core's state.

.. list-table:: AXI reset
   :header-rows: 1
   :widths: 45 55

   * - event
     - ``aclk`` edge
   * - ready outputs fall
     - A + 1, so a request whose ready rose at A still completes at A + 1
   * - AXI logic in reset, every valid and ready output low
     - from A + 3 (the fourth ``aclk`` edge after ``aresetn`` falls) to B + 2
   * - CONTROL, THRESHOLD and STEER_MASK at 0x3, 0x30 and 0
     - from A + 3
   * - core acts on 0x3, 0x30 and 0 in place of the three registers
     - at every ``clk`` edge after A up to the one at B + 2
   * - fallback and retarget follow STEER_MASK at 0
     - from the core cycle that starts at the third ``clk`` edge after A
   * - ready raised for a request waiting when ``aresetn`` rises
     - B + 3 (the fourth ``aclk`` edge after ``aresetn`` rises), handshake at B + 4

A write that completes at A or A + 1 is overwritten by the reset values at A + 3. A
response that has not been taken by A + 2 is abandoned.

No port takes a transfer while the logic behind it is in reset or, for the core, while
it sweeps.

.. list-table:: Outcome of a reset of one domain alone
   :header-rows: 1
   :widths: 30 35 35

   * - state
     - ``rst_n`` alone
     - ``aresetn`` alone
   * - CONTROL, THRESHOLD
     - kept
     - 0x3 and 0x30, and the core runs on with them
   * - STEER_MASK
     - kept, with its ``clk`` copy following it through the reset, and used again from
       the first allowance load after the core leaves reset
     - 0, and the fallback and the retarget work as at STEER_MASK 0 once the lag of a
       write has passed. Every unit gets an allowance by its occupancy from the next
       allowance load
   * - counters
     - 0
     - kept
   * - OCCUPANCY0 to 3
     - 0 (the first snapshot after reset sees empty queues)
     - kept
   * - contexts, counters, pending map, ready queues, ring, eject queues, credits
     - cleared or invalid, counter store swept to zero
     - kept, the core keeps running
   * - AXI transaction in flight
     - completes, and a read of a core value returns the value from before or after the
       reset (free). No new request is taken until ``core_ready`` is high again
     - abandoned unless its response is taken by A + 2
   * - unit and submission ports
     - not ready until the sweep ends
     - unaffected
