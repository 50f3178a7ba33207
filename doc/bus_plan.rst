=======================
Jarafuel-TSU bus plan
=======================

The long buses run between the unit columns and the centre line of the strip, where the
banks, injectors and sampler sit, and between the west end and the centre. Every bus
is launched by a register (or a macro) and captured by a register on the next edge, with
no pipeline station between them. The lengths below come from the floorplan in
*Jarafuel-TSU specification*, section Floorplan, with the strip taken as about 440 um by
73 um until the first synthesis gives the cell area. They are estimates, and the Routed
column is filled from the routed block.

Budget for a segment
====================

A segment gets one core cycle less the fixed costs at its ends, and wire and repeaters
may take at most 60% of what remains. The rest is for the logic at either end.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - register to register (ps)
     - macro to register (ps)
   * - period
     - 1,176
     - 1,176
   * - setup uncertainty
     - 35
     - 35
   * - setup (LVT flop at SS)
     - 20
     - 20
   * - path allowed after the 5% derate
     - 1,068
     - 1,068
   * - clock-to-output (flop), or derated access (macro)
     - 70
     - 240
   * - rest
     - 998
     - 828
   * - wire and repeaters, 60% of the rest
     - 600
     - 500

The clock-to-output is that of the kit's LVT flop at SS with a moderate load, and the
macro access is the derated figure from *Jarafuel-TSU specification*, section Memories, so
both are estimates.
Paths between ``aclk`` and ``clk`` registers also get one core cycle, because the rising
edges of the two clocks are aligned, and use the same budget.

We estimate each segment's delay as a lumped Elmore delay, driven by a BUFx4 at SS (about
1.3 kohm and 29 ps), with the platform's resistance and capacitance per micron: M4 20.3
ohm and 0.189 fF, M5 19.3 ohm and 0.172 fF, M6 11.9 ohm and 0.176 fF. Even the longest
segment comes to about a fifth of its budget, so no repeater is planned for delay. The
kit's 320 ps slew limit may call for one repeater on runs above about 150 um, and the
budget covers it.

Buses
=====

.. list-table::
   :header-rows: 1
   :widths: 17 13 30 20 20

   * - bus
     - wires
     - route
     - launch
     - capture
   * - completion
     - 16 x 21
     - unit column to both banks' receive buffers. M6 along the strip, M4 in the central
       band outside the bank region, M5 down from the port register. The 19 data bits are
       shared and branch near the centre line, and each bank gets its own valid, so each
       bank sees 20 wires per port
     - port register (skid buffer)
     - receive buffer
   * - credit return
     - 32
     - each bank to each port, beside the completion bus
     - bank credit pulse register
     - port credit counter
   * - submission
     - 86
     - west end to both banks' command queues along the centre line, M4 up to the bank
       region, then M6. 82 data bits shared, one valid and one issued pulse for each bank
     - submission output register
     - command queue, and submission credit counter for the issued pulse
   * - sampler
     - 16 x 7
     - each station to the sampler, M6
     - station occupancy register
     - sampler snapshot register
   * - eject pulses
     - 16
     - each station to its arc's injector (arc 1 from the west half to I1, arc 0 from the
       east half to I0), M6
     - station eject register
     - injector flit counter
   * - ready
     - 4 x 72
     - each bank's two arc queues to the two injectors, inside the centre region, M4 and
       M6. 70 entry bits and a valid forward, a take back
     - ready-queue head (flops)
     - injector slot
   * - record read
     - 4 x 64
     - each record store to its bank's ready queues and, through the bypass, the injector
       slots. M5 and M6 over the bank region
     - record store output
     - ready queue or injector slot
   * - ring turns
     - 2 x 72
     - U7 to U15 in column 7 and U8 to U0 in column 0, across the central band on M5
     - slot register
     - next slot register
   * - ring hops
     - 16 x 72
     - station to station along a row, M6 (the hops beside an injector are half as long)
     - slot register
     - next slot register
   * - control
     - 9
     - CONTROL and THRESHOLD from the west end to the injectors and the sampler, M6
     - AXI register on ``aclk``
     - core register
   * - register read
     - 32 to 384
     - counters and snapshots from the centre to the AXI read-data register at the west
       end, M6. 32 wires if the read multiplexer is placed beside the counters, 384 if it
       lands at the west end
     - counter register
     - read-data register on ``aclk``

The eject pulses must stay unpipelined. The injector's flit limit (specification, section
Ring) relies on each pulse being counted one edge after the ejection, and one more register
would stall a stream of fresh flits to the farthest unit of an arc at the limit.

Segments
========

Lengths run from the launch point to the farther capture point along the route, from
column centres 27.5 + 55 i um and the centre line at 220 um.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14 10

   * - segment
     - length (um, estimate)
     - layers
     - budget (ps)
     - estimate (ps)
     - Routed (ps)
   * - completion, U0 U7 U8 U15
     - 230
     - M5, M6
     - 600
     - 114
     - 155
   * - completion, U1 U6 U9 U14
     - 170
     - M5, M6
     - 600
     - 84
     - 91
   * - completion, U2 U5 U10 U13
     - 120
     - M5, M6
     - 600
     - 64
     - 112
   * - completion, U3 U4 U11 U12
     - 60
     - M5, M6
     - 600
     - 45
     - 131
   * - credit, U0 U7 U8 U15
     - 230
     - M5, M6
     - 600
     - 109
     - 25
   * - credit, U1 U6 U9 U14
     - 170
     - M5, M6
     - 600
     - 80
     - 25
   * - credit, U2 U5 U10 U13
     - 120
     - M5, M6
     - 600
     - 60
     - 25
   * - credit, U3 U4 U11 U12
     - 60
     - M5, M6
     - 600
     - 42
     - 27
   * - submission
     - 215
     - M4, M6
     - 600
     - 103
     - 168
   * - sampler, U0 U7 U8 U15
     - 220
     - M6
     - 600
     - 103
     - 293
   * - sampler, U1 U6 U9 U14
     - 160
     - M6
     - 600
     - 76
     - 102
   * - sampler, U2 U5 U10 U13
     - 110
     - M6
     - 600
     - 58
     - 325
   * - sampler, U3 U4 U11 U12
     - 50
     - M6
     - 600
     - 40
     - 243
   * - eject pulse, U0 U7 U8 U15
     - 220
     - M6
     - 600
     - 103
     - 34
   * - eject pulse, U1 U6 U9 U14
     - 160
     - M6
     - 600
     - 76
     - 91
   * - eject pulse, U2 U5 U10 U13
     - 110
     - M6
     - 600
     - 58
     - 104
   * - eject pulse, U3 U4 U11 U12
     - 50
     - M6
     - 600
     - 40
     - 112
   * - ready
     - 40
     - M4, M6
     - 600
     - 38
     - 301
   * - record read
     - 130
     - M5, M6
     - 500
     - 67
     - 278
   * - ring turn, U7 to U15 and U8 to U0
     - 45
     - M5
     - 600
     - 39
     - 238
   * - ring hop along a row
     - 55
     - M6
     - 600
     - 42
     - 542
   * - ring hop across the bank region (U3 to I0 to U4, U12 to I1 to U11)
     - 110
     - M6
     - 600
     - 58
     - 573
   * - task port of a moved station (U2 to U5, U10 to U13), output buffer to pins
     - 90
     - M5, M6, M7
     - output budget, less clock insertion
     - 58
     - 243
   * - control
     - 210
     - M6
     - 600
     - 100
     - 531
   * - register read
     - 210
     - M6
     - 600
     - 98
     - 111

Widest cut
==========

The busiest cut across the strip lies just west of the centre line, where the west half's
buses arrive. It carries the completions of eight ports (168), their credits (16), the
submission bus (86), eight occupancies (56), eight eject pulses, both ring rows (144), the
control wires (9) and the register read bus (32 to 384), about 520 to 870 wires. M6 offers
1,139 tracks over the strip's height, of which the power straps take about 15% if they
keep the platform's usual pitch, and M4 adds about 350 tracks in the central band where no
macro lies below. The cut therefore fits, but only with the read multiplexer beside the
counters does it leave M6 comfortably below 60% full. These figures are estimates.
