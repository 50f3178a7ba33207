=======================
Jarafuel-TSU bus plan
=======================

The long buses run between the unit columns and the centre line of the strip, where the
banks, injectors and sampler sit, and between the west end and the centre. Every bus
is launched by a register (or a macro) and captured by a register on the next edge, with
no pipeline station between them. The ports are registered near their pins, and the
path between a pin and its register is a segment of its own. The lengths below come from
the floorplan in *Jarafuel-TSU specification*, section Floorplan, with the strip taken as
about 440 um by 73 um until the first synthesis gives the cell area. They are estimates,
and the routed figures further down come from the routed block.

Budget for a segment
====================

A segment gets one core cycle less the fixed costs at its ends, and wire and repeaters
may take at most 60% of what remains. The rest is for the logic at either end.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - item
     - register to register (ps)
     - macro to register (ps)
     - register to unit output (ps)
     - unit input to register (ps)
   * - period
     - 1,176
     - 1,176
     - 1,176
     - 1,176
   * - outside delay of the unit ports
     -
     -
     - 470
     - 470
   * - setup uncertainty
     - 35
     - 35
     - 35
     - 35
   * - setup (LVT flop at SS)
     - 20
     - 20
     -
     - 20
   * - path allowed after the 5% derate
     - 1,068
     - 1,068
     - 639
     - 620
   * - port register's clock arrival from the mean, at most
     -
     -
     - 30
     - 30
   * - clock-to-output (flop), or derated access (macro)
     - 70
     - 240
     - 70
     -
   * - rest
     - 998
     - 828
     - 539
     - 590
   * - wire and repeaters, 60% of the rest
     - 600
     - 500
     - 323
     - 354

The clock-to-output is that of the kit's LVT flop at SS with a moderate load, and the
macro access is the derated figure from *Jarafuel-TSU specification*, section Memories, so
both are estimates.
Paths between ``aclk`` and ``clk`` registers also get one core cycle, because the rising
edges of the two clocks are aligned, and use the same budget.

A port segment starts from what the port keeps inside the block, as *Jarafuel-TSU
specification*, section Timing budgets at the ports, derives it. That budget counts from
the mean clock arrival at the block's registers. It is the reference that
``constraints/func.sdc`` gives every port delay, and the SDC handed to integration and
the sign-off timing keep it. The port register's own clock insertion is therefore not
taken off the budget, only its distance from the mean, which the clock tree holds within
30 ps (specification, section Clocking). The insertion itself is balanced outside the
block, where the cluster's clock tree delivers ``clk`` to the block's pin early by the
block's mean insertion (*Jarafuel-TSU integration notes*, section Timing at the ports).
The submission port works out the same way with its 590 ps outside delay, which leaves
255 ps for an output segment and 285 ps for an input segment. Port budgets are rounded
down to the ps. ``flow/check_bus_plan.py`` fails a port segment whose port register the
clock reaches more than 30 ps from the mean, because its budget does not hold there.
The AXI4-Lite slave lies beside its pins at the west edge, so its ports have no segment.

Estimates
=========

The estimates in the Segments table take each segment as one unrepeated wire, driven by a
BUFx4 at SS (about 1.3 kohm and 29 ps), as a lumped Elmore delay with the platform's
resistance and capacitance per micron: M4 20.3 ohm and 0.189 fF, M5 19.3 ohm and 0.172 fF,
M6 11.9 ohm and 0.176 fF. Lengths run between column centres and the centre line, a port
segment is taken as 20 um from its pin to its register, and the task port of a moved
station as 90 um. By that method even the longest segment comes to about a fifth of its
budget.

On the routed block of run signoff-sampler, 18 of the 31 segments came out at more than
twice their estimate (section Routed against the estimate). Every one stays within its
budget, but the method misjudged four things. An estimate for a new segment, or for this
block after a change of floorplan, takes them in as follows.

- Positions. A register that no region holds goes where most of its connections are.
  Take a segment's length between its launch and capture cells as the first global
  placement puts them, not between column centres. Several groups of registers ended up
  far from where the floorplan puts them (section Routed figures).
- Repeaters. Timing repair gives a route longer than about 60 um a repeater every 30 to
  120 um, most of them x1 to x3 inverters and buffers of 40 to 100 ps each. Allow about
  100 ps for every 100 um of route, twice the unrepeated wire's figure.
- Fanout. An enable or a select that steers a whole flit reaches its 72 loads through a
  buffer tree of three to six levels. Add about 60 ps for each level.
- Hold. The port constraints count the minimum delay from the mean clock arrival with
  0 ps outside, so a port register clocked ahead of the mean on an output, or behind it
  on an input, gets delay cells at the fast corner (two cells and 109 ps at SS on the task
  port of U14). So does a short register-to-register path whose capture clock is late
  (submission, four cells and 123 ps).

For example, the worst ring hop from U15 to U14 starts at a destination bit that was
placed at x = 44 um, next to the sampler, and ends at x = 346 um. About 300 ps for the
300 um and 29 ps for the driver give 330 ps, against 448 ps routed. The first method gave
42 ps.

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
     - 16 x 8
     - each station to the sampler, M6. The occupancy and a pulse for each untargeted
       task ejected
     - station occupancy and eject registers
     - sampler snapshot, nearly-full and on-way registers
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
column centres 27.5 + 55 i um and the centre line at 220 um. A port segment runs between
the pins and the port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - segment
     - length (um, estimate)
     - layers
     - budget (ps)
     - estimate (ps)
   * - completion, U0 U7 U8 U15
     - 230
     - M5, M6
     - 600
     - 114
   * - completion, U1 U6 U9 U14
     - 170
     - M5, M6
     - 600
     - 84
   * - completion, U2 U5 U10 U13
     - 120
     - M5, M6
     - 600
     - 64
   * - completion, U3 U4 U11 U12
     - 60
     - M5, M6
     - 600
     - 45
   * - credit, U0 U7 U8 U15
     - 230
     - M5, M6
     - 600
     - 109
   * - credit, U1 U6 U9 U14
     - 170
     - M5, M6
     - 600
     - 80
   * - credit, U2 U5 U10 U13
     - 120
     - M5, M6
     - 600
     - 60
   * - credit, U3 U4 U11 U12
     - 60
     - M5, M6
     - 600
     - 42
   * - submission
     - 215
     - M4, M6
     - 600
     - 103
   * - sampler, U0 U7 U8 U15
     - 220
     - M6
     - 600
     - 103
   * - sampler, U1 U6 U9 U14
     - 160
     - M6
     - 600
     - 76
   * - sampler, U2 U5 U10 U13
     - 110
     - M6
     - 600
     - 58
   * - sampler, U3 U4 U11 U12
     - 50
     - M6
     - 600
     - 40
   * - eject pulse, U0 U7 U8 U15
     - 220
     - M6
     - 600
     - 103
   * - eject pulse, U1 U6 U9 U14
     - 160
     - M6
     - 600
     - 76
   * - eject pulse, U2 U5 U10 U13
     - 110
     - M6
     - 600
     - 58
   * - eject pulse, U3 U4 U11 U12
     - 50
     - M6
     - 600
     - 40
   * - ready
     - 40
     - M4, M6
     - 600
     - 38
   * - record read
     - 130
     - M5, M6
     - 500
     - 67
   * - ring turn, U7 to U15 and U8 to U0
     - 45
     - M5
     - 600
     - 39
   * - ring hop along a row
     - 55
     - M6
     - 600
     - 42
   * - ring hop across the bank region (U3 to I0 to U4, U12 to I1 to U11)
     - 110
     - M6
     - 600
     - 58
   * - task port of a moved station (U2 to U5, U10 to U13), output buffer to pins
     - 90
     - M5, M6, M7
     - 323
     - 58
   * - control
     - 210
     - M6
     - 600
     - 100
   * - register read
     - 210
     - M6
     - 600
     - 98
   * - task port of a station in its column (U0 U1 U6 U7 U8 U9 U14 U15), station to pins
     - 20
     - M5, M7
     - 323
     - 34
   * - task ready, pins to station
     - 90
     - M5, M6, M7
     - 354
     - 58
   * - completion input, pins to port register
     - 20
     - M5, M7
     - 354
     - 34
   * - completion ready, port register to pins
     - 20
     - M5, M7
     - 323
     - 34
   * - submission input, pins to input buffer
     - 20
     - M4, M6
     - 285
     - 34
   * - submission ready, input buffer to pins
     - 20
     - M4, M6
     - 255
     - 34

Routed figures
==============

``flow/check_bus_plan.py`` times every segment on the routed database with its extracted
parasitics at SS, through ``flow/bus_routes.tcl`` in the layout tool, and writes the
table below with ``--update``. For each pair of launch and capture groups it takes the
100 paths of least slack and keeps, for the segment, the one with the most delay in wire
and inserted cells. The length is that path's wire, from each driver pin to the next pin
of the path along the routed shapes, and the layers give their share of it. Buffers are
the buffers and inverters that timing repair and port buffering inserted, and hold cells
are the delay cells of hold repair. The delay is the wire delay into every pin of the
path plus the delay of every inserted cell, hold cells included. A gate of the
synthesized logic counts with the ends, even an inverter such as the one that turns a
scan flop's QN back into Q. All delays carry the 5% derate.

.. Routed figures below are generated by flow/check_bus_plan.py --update. Edit the script, not the table.

.. list-table:: Routed figures of the worst path of each segment (run signoff-closure)
   :header-rows: 1
   :widths: 30 9 21 12 8 10 10

   * - segment
     - length (um)
     - layers
     - buffers
     - hold cells
     - delay (ps)
     - budget (ps)
   * - completion, U0 U7 U8 U15
     - 91
     - M4 32%, M6 27%, M5 25%, other 16%
     - 1
     - 0
     - 107
     - 600
   * - completion, U1 U6 U9 U14
     - 82
     - M2 34%, M5 28%, M3 20%, other 18%
     - 0
     - 0
     - 45
     - 600
   * - completion, U2 U5 U10 U13
     - 68
     - M4 41%, M6 28%, M3 26%, other 5%
     - 0
     - 0
     - 39
     - 600
   * - completion, U3 U4 U11 U12
     - 119
     - M5 40%, M2 25%, M6 16%, other 19%
     - 2
     - 0
     - 158
     - 600
   * - credit, U0 U7 U8 U15
     - 6
     - M3 68%, M2 32%
     - 0
     - 0
     - 25
     - 600
   * - credit, U1 U6 U9 U14
     - 16
     - M3 90%, M2 7%
     - 0
     - 0
     - 26
     - 600
   * - credit, U2 U5 U10 U13
     - 7
     - M3 76%, M2 23%
     - 0
     - 0
     - 27
     - 600
   * - credit, U3 U4 U11 U12
     - 8
     - M3 85%, M2 13%
     - 0
     - 0
     - 28
     - 600
   * - submission
     - 60
     - M6 33%, M5 30%, M4 28%, other 9%
     - 2
     - 0
     - 89
     - 600
   * - sampler, U0 U7 U8 U15
     - 239
     - M6 37%, M4 34%, M5 14%, other 15%
     - 3
     - 0
     - 240
     - 600
   * - sampler, U1 U6 U9 U14
     - 39
     - M6 56%, M5 16%, M2 13%, other 15%
     - 2
     - 0
     - 76
     - 600
   * - sampler, U2 U5 U10 U13
     - 247
     - M6 46%, M4 34%, M5 10%, other 10%
     - 2
     - 0
     - 189
     - 600
   * - sampler, U3 U4 U11 U12
     - 202
     - M6 41%, M4 28%, M5 21%, other 10%
     - 3
     - 0
     - 215
     - 600
   * - eject pulse, U0 U7 U8 U15
     - 29
     - M5 85%, M3 9%, other 6%
     - 0
     - 0
     - 37
     - 600
   * - eject pulse, U1 U6 U9 U14
     - 38
     - M3 49%, M5 42%, M2 6%
     - 2
     - 0
     - 119
     - 600
   * - eject pulse, U2 U5 U10 U13
     - 39
     - M3 50%, M5 41%, M2 5%
     - 2
     - 0
     - 119
     - 600
   * - eject pulse, U3 U4 U11 U12
     - 70
     - M4 43%, M3 30%, M5 23%
     - 2
     - 0
     - 123
     - 600
   * - ready
     - 232
     - M6 42%, M4 26%, M5 18%, other 14%
     - 8
     - 0
     - 446
     - 600
   * - record read
     - 348
     - M6 34%, M4 26%, M5 16%, other 24%
     - 6
     - 0
     - 428
     - 500
   * - ring turn, U7 to U15 and U8 to U0
     - 412
     - M6 79%, M4 8%, M7 6%, other 7%
     - 8
     - 0
     - 341
     - 600
   * - ring hop along a row
     - 425
     - M6 34%, M4 29%, M5 19%, other 18%
     - 7
     - 0
     - 394
     - 600
   * - ring hop across the bank region (U3 to I0 to U4, U12 to I1 to U11)
     - 484
     - M6 48%, M7 28%, M4 11%, other 13%
     - 9
     - 0
     - 462
     - 600
   * - task port of a moved station (U2 to U5, U10 to U13), output buffer to pins
     - 104
     - M6 64%, M5 16%, M3 14%, other 6%
     - 2 (1 at the port)
     - 0
     - 128
     - 323
   * - control
     - 513
     - M6 45%, M7 26%, M4 17%, other 12%
     - 9
     - 0
     - 466
     - 600
   * - register read
     - 81
     - M5 29%, M7 24%, M6 20%, other 27%
     - 2
     - 0
     - 91
     - 600
   * - task port of a station in its column (U0 U1 U6 U7 U8 U9 U14 U15), station to pins
     - 20
     - M6 49%, M2 21%, M5 13%, other 17%
     - 1 (1 at the port)
     - 0
     - 52
     - 323
   * - task ready, pins to station
     - 463
     - M6 73%, M7 19%, other 8%
     - 7 (1 at the port)
     - 0
     - 223
     - 354
   * - completion input, pins to port register
     - 271
     - M6 42%, M7 30%, M5 15%, other 13%
     - 3 (1 at the port)
     - 0
     - 309
     - 354
   * - completion ready, port register to pins
     - 191
     - M4 30%, M6 24%, M2 20%, other 26%
     - 3 (1 at the port)
     - 0
     - 245
     - 323
   * - submission input, pins to input buffer
     - 214
     - M6 56%, M4 27%, M5 8%, other 9%
     - 4 (1 at the port)
     - 0
     - 271
     - 285
   * - submission ready, input buffer to pins
     - 211
     - M6 69%, M5 10%, M4 10%, other 11%
     - 4 (1 at the port)
     - 0
     - 225
     - 255

.. End of generated figures.

The placement did not keep several groups of cells where the floorplan puts them, and
that sets most of the routed lengths. In run signoff-sampler the sampler lay at x = 15 to
48 um beside the AXI4-Lite slave, not on the centre line. The valid, recirculation, cost
tag and destination bits of every station's ring slot, the insertion logic of both
injectors and bank 1's arc 1 ready queue lay with it at x = 35 to 65 um. The completion
port registers lay at x = 163 to 314 um near the banks' receive buffers, not in their unit
columns, and the submission input buffer at x = 20 to 198 um, not at the west end.
Nothing in the floorplan holds these cells, so the placer put them nearest to most of
their connections.

Routed against the estimate
===========================

Where the routed delay was more than twice the estimate, the path showed why. The paths
below were read on the block of run signoff-sampler. The block of run signoff-closure
differs from it in its port buffers and its M9 straps, and its own figures are in the table
of section Routed figures.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - segment
     - estimate (ps)
     - routed (ps)
     - what makes it
   * - completion, U3 U4 U11 U12
     - 45
     - 167
     - an inverter pair of x1 cells from timing repair (148 ps) on 109 um from U3's port
       register to bank 0's receive buffer
   * - sampler, U0 U7 U8 U15, U2 U5 U10 U13 and U3 U4 U11 U12
     - 103, 58, 40
     - 242, 250, 211
     - the sampler at the west end, 199 to 271 um of route from the stations' occupancy
       registers, with three repeaters each
   * - eject pulse, U3 U4 U11 U12
     - 40
     - 102
     - U12's eject register at x = 75 um and I0's flit counter at x = 48 um, behind an
       inverter pair. 31 ps of the wire delay is an 8 um net between two pins of a full
       adder of the counter, which is logic counted as wire
   * - ready
     - 38
     - 404
     - the empty flag of bank 1's arc 1 queue at x = 62 um steers injector 1's slot
       input at x = 156 um through seven inserted cells, most of them a buffer tree for
       its fanout, and six cells of logic on 224 um
   * - record read
     - 67
     - 282
     - a detour from the 256x64 at x = 237 um to the bypass logic at x = 68 to 93 um, out
       to x = 160 um and back to injector 1's slot at x = 92 um, 490 um with four repeaters
   * - ring turn, U7 to U15 and U8 to U0
     - 39
     - 238
     - U7's slot valid register at x = 50 um, 392 um from U15's eject queue, four repeaters
   * - ring hop along a row
     - 42
     - 448
     - U15's destination bit at x = 44 um, 398 um of route to U14's write pointer, six
       repeaters
   * - ring hop across the bank region
     - 58
     - 534
     - U3's slot valid register at x = 46 um feeds I0's insertion logic at x = 50 um,
       which reaches the slot's 72 bits through a buffer tree. Ten inserted cells on 353 um
   * - task port of a moved station
     - 58
     - 161
     - a detour past the pin to a port buffer beyond the eject queues, and a slew buffer,
       146 um (section Task ports of the moved stations)
   * - control
     - 100
     - 540
     - the same insertion logic and its buffer tree, driven from the AXI register at
       x = 16 um, ten inserted cells on 381 um
   * - task port of a station in its column
     - 34
     - 157
     - two delay cells for hold, and the port buffer sized up to a delay cell, on 52 um
   * - task ready, pins to station
     - 58
     - 244
     - U7's pin at x = 417 um to an occupancy register of station 7 at x = 60 um, 400 um
       with five repeaters and the port buffer
   * - completion input, pins to port register
     - 34
     - 291
     - U9's port register at x = 223 um, 257 um of route from its pin at x = 81 um, two
       repeaters and the port buffer
   * - completion ready, port register to pins
     - 34
     - 228
     - U1's port register near the banks, 162 um from its pin, two repeaters and the port
       buffer
   * - submission input and submission ready
     - 34, 34
     - 251, 253
     - the input buffer near the banks, 224 and 236 um of route from the west edge, two
       and three repeaters and the port buffer

The first routed figures of this plan counted every buffer and inverter as a repeater,
so the logic inverters of a path (105 ps on the ring hop from U13 to U12) and the nets
between its gates went into the bus. They now count with the logic, and only cells that
the layout inserted count as buffers.

Task ports of the moved stations
--------------------------------

The stations of U2, U3, U10 and U11 sit with their eject queues at the west end of the
bank region, and those of U4, U5, U12 and U13 at its east end, while their pins stay in
their unit columns. In run signoff-sampler the worst of these paths (U2, ``task_data[50]``)
is 146 um long against the plan's 90 um, although its register lies only 51 um from its
pin. The register at x = 94 um sits west of U2's eject queue (x = 97 to 106 um), and the
pin at x = 118 um lies over U3's eject queue, where no cell can be placed. The port buffer
therefore went 23 um east into the gap between bank 0's context and counter stores, on
the far side of the pin. The path runs 98 um, mostly on M5 and M6, over both eject queues
and the context store to reach that buffer, with a buffer at its start that slew repair
added because an x1 inverter cannot drive that far, and 26 um back to the pin. U10 shows
the same detour, 150 um of route from a register 24 um from its pin. U11's register lies
103 um from its pin, with an inverter pair from timing repair on the way. On U3, U4, U5,
U12 and U13 the route is 15 to 43 um long (62 um on U13), and the path carries one or two
delay cells from hold repair, with the port buffer itself sized to a delay cell. Sign-off
gives those outputs 81 to 90 ps of hold slack at FF, more than the 40 ps or so that the
cells add, so the routed wires do not need them.

The detour was a fault of the layout. The port buffer of a pin over a macro or its halo
belongs on its driver's side of the pin, so the clock-tree stage now moves each buffer that
``buffer_ports`` inserts for such a pin along the line from the pin towards the cells on
its inner net, to the first point clear of the macros, before detailed placement. In run
signoff-closure the stage moved 751 port buffers, and the worst path of the segment (U2,
``task_data[54]``) is 104 um long and takes 128 ps against 323 ps, with one repeater and
the port buffer.

.. list-table:: Task port of a moved station, worst path
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - routed length (um)
     - wire and repeaters (ps)
     - budget, old rule (ps)
     - budget, mean-arrival rule (ps)
   * - signoff-sampler
     - 146
     - 161 (243 with the logic inverter counted)
     - 174
     - 323
   * - signoff-closure
     - 104
     - 128
     - 174
     - 323

The scan chains still cost a little. They are stitched after the first global placement,
and in the routed block of run signoff-sampler the register of U10's ``task_data[2]``
drove the scan input of a ready-queue flop 80 um away, which slowed its clock-to-output to
156 ps. Stitching again after the last placement would shorten such links, and has not
been done.

Widest cut
==========

The busiest cut across the strip was planned just west of the centre line, where the west
half's buses arrive. It was to carry the completions of eight ports (168), their credits
(16), the submission bus (86), eight occupancies (56), eight eject pulses, both ring rows
(144), the control wires (9) and the register read bus (32 to 384), about 520 to 870
wires. M6 offers 1,139 tracks over the strip's height, of which the power straps take
about 15% if they keep the platform's usual pitch, and M4 adds about 350 tracks in the
central band where no macro lies below.

The routed figures below count, at every micron along the strip, the signal and clock
nets whose wires cross it, and the M4 and M6 tracks that they take there against the
tracks that the power straps and macros leave free. The cut just west of the centre line
carries about as many nets as planned. The busiest cut lies instead at the west end of
the bank region, where the nets of the west stations and of the cells gathered at the
west end (section Routed figures) enter it. M6 stays below half full at both.

.. Cut figures below are generated by flow/check_bus_plan.py --update. Edit the script, not the table.

.. list-table:: Routed cuts across the strip (run signoff-closure)
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - cut
     - x (um)
     - nets crossing
     - M4 tracks used
     - M6 tracks used
   * - widest
     - 96
     - 1386
     - 624 of 1513
     - 476 of 981
   * - just west of the centre line
     - 214
     - 818
     - 215 of 638
     - 495 of 981

.. End of generated figures.
