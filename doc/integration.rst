================================
Jarafuel-TSU integration notes
================================

``tsu`` is a flat ASAP7 hard block that sits in the strip between a cluster's two rows of
eight execution units. The die is 435.40 x 72.63 um, with a core of 433.24 x 70.47 um
(261 rows) inside a 1.08 um margin. This is the outline of release 1.0, which the
floorplan now holds as it stands (``die_size`` in ``flow/layout.cfg``). Release 1.0 derived
it from its synthesized area, as *Jarafuel-TSU specification*, section Floorplan, Area and
outline, explains. Ports, registers and reset behaviour are specified in *Jarafuel-TSU
interface*.

The figures in these notes are those of run signoff-1.1, the whole sign-off run of the
release 1.1 block, unless another run is named. That run judges the views, pin order, scan
chains, spare map and DEF quoted here, so figures read from those files are given as its
figures too. Section Release 1.2 gives the figures of run signoff-1.2 and of the ECO record
eco-1.2, section Release 2.0 those of run signoff-2.0 and its hand-off views, section
Release 2.1 those of run signoff-2.1, and section Release 2.2 those of run signoff-2.2.

Release 2.3
===========

Release 2.3 replaces release 2.2 and, like it, is a drop-in for release 1.2 at the cluster:
the outline, the pins, their order, the clocks, the modes and the port budgets are release
1.2's, and sign-off's ``frozen`` check holds the pins, the pin order and the outline to
release 1.2's routed block. Its sampler carries one mend and its layout is new, so every
mask changes again. The figures are those of run signoff-2.3 and its hand-off views.

What changes for the cluster, against release 2.2:

- In an arc with a masked unit, a unit that holds 56 tasks or more, counting the untargeted
  tasks on their way to it, gets no further untargeted task while the arc's other unmasked
  units take them. When two or three unmasked units of such an arc stop taking tasks, none
  of them is given more than its queue can hold, and the reserved units' targeted work goes
  on. A unit that is that full no longer keeps its arc from being spent.
- The Liberty models, the netlist, the SPEF and the spare map are new (``views/``); the
  abstract and the pin table are release 2.2's. In the SS model the ``clk`` registers'
  insertion is 271.2 to 331.8 ps (mean 296.4), against 261.3 to 344.2 ps (mean 295.0) in
  release 2.2, and the ``aclk`` registers' 319.2 to 334.8 ps (mean 326.7). The ``aclk``
  spread is 15.6, 11.1 and 8.9 ps at SS, TT and FF. The cluster's clock tree must be
  balanced again to these figures.
- Every port register is clocked within 25.5 ps of the mean arrival at SS, within the
  30 ps that the port budgets assume.
- The scan chains are new: 16 chains with 13,782 flops in all. Scan patterns must be
  generated again from the release 2.3 netlist.

What does not change: the outline, the pins and their order, the clocks, the modes, the port
budgets, the power grid's straps and bumps, the register map and the reset behaviour.

Release 2.2
===========

Release 2.2 replaces release 2.1 and, like it, is a drop-in for release 1.2 at the cluster:
the outline, the pins, their order, the clocks, the modes and the port budgets are release
1.2's, and sign-off's ``frozen`` check holds the pins, the pin order and the outline to
release 1.2's routed block. Its sampler carries two mends and its layout is new, so every
mask changes again. The figures are those of run signoff-2.2 and its hand-off views.

What changes for the cluster, against release 2.1:

- A unit with a little allowance left is offered again as soon as no take is on its way,
  so its arc is spent and the fallback opens within a few cycles. In release 2.1 such a unit
  could keep every untargeted record bouncing until the next allowance load, at any
  STEER_MASK.
- An arc with a masked unit closes to untargeted tasks once every unmasked unit holds 56
  tasks or more, counting the untargeted tasks on their way to it. A reserved unit's
  targeted work therefore goes on when the arc's unmasked units stop taking tasks with room
  left, whatever they held when they stopped.
- The Liberty models, the netlist, the SPEF and the spare map are new (``views/``); the
  abstract and the pin table are release 2.1's. In the SS model the ``clk`` registers'
  insertion is 261.3 to 344.2 ps (mean 295.0), against 266.6 to 348.1 ps (mean 295.4) in
  release 2.1, and the ``aclk`` registers' 298.1 to 311.4 ps (mean 305.1). The ``aclk``
  spread is 13.3, 9.5 and 7.6 ps at SS, TT and FF. The cluster's clock tree must be balanced
  again to these figures.
- Every input presents at most 17.6 fF in the SS model (``u10_task_ready``), and the AXI
  inputs at most 1.1 fF.
- Every port register is clocked within 21.0 ps of the mean arrival at SS, within the
  30 ps that the port budgets assume.
- The scan chains are new: 16 chains with 13,878 flops in all. Scan patterns must be
  generated again from the release 2.2 netlist.

What does not change: the outline, the pins and their order, the clocks, the modes, the port
budgets, the power grid's straps and bumps, the register map and the reset behaviour.

Release 2.1
===========

Release 2.1 replaces release 2.0 and, like it, is a drop-in for release 1.2 at the cluster:
the outline, the pins, their order, the clocks, the modes and the port budgets are release
1.2's, and sign-off's ``frozen`` check holds the pins, the pin order and the outline to
release 1.2's routed block. Its RTL carries four mends and its layout is new, so every mask
changes again. The figures are those of run signoff-2.1 and its hand-off views.

What changes for the cluster, against release 2.0:

- A reset that is sampled low on one edge alone keeps every ready low until the logic
  behind it has left reset, as the reset tables of *Jarafuel-TSU interface* give. In
  releases 1.2 and 2.0 such a reset let an AXI handshake land on the edge at which the
  slave was reset, or during the core's counter sweep, and the transaction was lost.
- Until the AXI logic has left reset, the core acts on the reset values of CONTROL,
  THRESHOLD and STEER_MASK, so a core released first at power-up loads allowances of 0x30
  minus the occupancy, and not from the registers' power-up state.
- Each bank keeps its own round-robin position in each arc and moves it past every unit it
  takes, so untargeted tasks spread over all the units with allowance of the arc that a bank
  picks. The offers of releases 1.2 and 2.0 moved on by two units every cycle, and a bank
  that alternated between the arcs met the same quarter or half of each arc's units every
  time. The units that receive untargeted tasks therefore differ from those releases' at
  every STEER_MASK.
- An arc with a masked unit takes no untargeted task while every unmasked unit of it holds
  56 tasks or more, so the reserved units keep getting their targeted work when the arc's
  unmasked units stop taking tasks.
- The Liberty models, the netlist, the SPEF and the spare map are new (``views/``); the
  abstract and the pin table are release 2.0's. In the SS model the ``clk`` registers'
  insertion is 266.6 to 348.1 ps (mean 295.4), against 264.3 to 335.3 ps (mean 294.0) in
  release 2.0, and the ``aclk`` registers' 321.0 to 335.7 ps (mean 328.4). The ``aclk``
  spread is 14.7, 10.1 and 7.8 ps at SS, TT and FF, against 11.2, 7.5 and 5.8 ps in release
  2.0. The cluster's clock tree must be balanced again to these figures.
- Every input presents at most 13.4 fF in the SS model (``u5_cpl_data[11]``), and the AXI
  inputs at most 1.2 fF.
- The scan chains are new: 16 chains with 13,766 flops in all. Scan patterns must be
  generated again from the release 2.1 netlist.

What does not change: the outline, the pins and their order, the clocks, the modes, the port
budgets, the power grid's straps and bumps, the register map and the reset behaviour for
resets sampled low on two edges or more.

Release 2.0
===========

Release 2.0 is a new implementation of the block from its RTL, with STEER_MASK acting per
unit. It is a drop-in for release 1.2 at the cluster: the outline, the pins, their order,
the clocks, the modes and the port budgets are those of release 1.2, and sign-off's
``frozen`` check holds the pins, the pin order and the outline to release 1.2's routed block
(``signoff/release-1.2.def``, the part of that DEF which the check reads, written by
``flow/frozen_extract.py``). Every cell is placed anew, so every mask changes, base layers and
metal alike, and the block needs a new base-layer order.

What changes for the cluster:

- Every mask of the block: diffusion, poly, implants, contacts, M1 to M9 and the vias.
- STEER_MASK works per unit (*Jarafuel-TSU specification*, section Steering mask). A masked
  unit gets no allowance from the next load, as in release 1.2. The fallback of a spent arc
  now goes round that arc's unmasked units, and opens only while the arc has two unmasked
  units or more, and a retarget takes an unmasked unit of the arc other than the missed one.
  An arc with a reserved unit therefore keeps its fallback and its retargets, where release
  1.2 closed both for the whole arc. The fallback and the retarget follow a write three core
  cycles after the register changes, where release 1.2's arc flags took one, and the
  allowance load reads the register itself, as before. With STEER_MASK at 0 the block
  behaves cycle for cycle as release 1.2.
- The Liberty models, the abstract, the netlist, the SPEF and the spare map are new
  (``views/``). In the SS model the ``clk`` registers' insertion is 264.3 to 335.3 ps (mean
  294.0), against 260.8 to 331.4 ps (mean 290.6) in release 1.2, and the ``aclk`` registers'
  is 320.1 to 331.3 ps (mean 325.9), against 295.2 to 336.1 ps. The ``aclk`` spread is 11.2,
  7.5 and 5.8 ps at SS, TT and FF, against 40.9, 32.2 and 34.2 ps in release 1.2 and 12.3,
  8.5 and 6.7 ps in release 1.1. The cluster's clock tree must be balanced again to these
  figures.
- Every input presents at most 15.3 fF in the SS model (``u5_cpl_data[31]``), and the AXI
  inputs about 1.4 fF, because each input's buffer stands beside its pin again. In release
  1.2 nine write-data inputs presented up to 43.5 fF.
- The scan chains are new: 16 chains with 13,730 flops in all. Scan patterns must be
  generated again from the release 2.0 netlist.
- The spare map lists 768 spare cells in 48 clusters, twelve of them in the west 60 um
  beside the AXI slave and the sampler, with more AOI22, OAI22 and flops than release 1.1's
  mix (record clock-2.0, section Spares).

What does not change: the outline, the pins and their order, the clocks, the modes, the port
budgets, the power grid's straps and bumps, the register map and the reset behaviour.

Release 1.2
===========

Release 1.2 adds the register STEER_MASK to release 1.1 as a change in the metal layers
alone. Every cell of release 1.1 stays where it is, with its size and threshold flavour, so
the base layers of release 1.1 (diffusion, poly, implants, contacts and the cells' own
layers) are kept and only the metal masks are new. The block is release 1.1's routed block,
rebuilt from its commit, with 214 of its 768 spare cells wired in and only the changed nets
routed. Sign-off's ``frozen`` check holds the base layers, the pins, the pin order, the
outline and the supply straps on M8, V8 and M9 to release 1.1's routed block.

What changes for the cluster:

- STEER_MASK at offset 0x00C, read-write, reset 0, bits 15:0 (*Jarafuel-TSU interface*,
  section Registers). Reads and writes of 0x00C now answer OKAY, where release 1.1 answered
  SLVERR, so firmware that probed 0x00C as unmapped must probe another offset.
  ``axi_wdata[15:7]`` and ``axi_wstrb[1]``, unread in release 1.1, are now read, each
  through a spare buffer before any logic, and ``axi_awaddr[3]`` drives one more spare buffer
  beside release 1.1's. The spares beside the AXI pins are taken, so most of these buffers
  lie 28 to 210 um from their pins, and the wire counts as the pin's load: in the SS Liberty
  model ``axi_wdata[14]`` and ``[10]`` present 43.5 and 43.2 fF, ``axi_wdata[13]``, ``[7]``,
  ``[12]`` and ``[15]`` 31.9 to 36.6 fF, ``axi_wdata[9]``, ``[11]`` and ``[8]`` 10.1 to 17.4
  fF, ``axi_awaddr[3]`` 12.6 fF (0.8 fF in release 1.1) and ``axi_wstrb[1]`` 3.3 fF, against
  at most 23.6 fF on any other input. Sign-off times them with the specification's driving
  cell on every input (BUFx4), and the AXI inputs keep their budgets; a driver in the
  cluster weaker than that must be checked against these loads.
- The steering of untargeted tasks avoids masked units from the next allowance load, and an
  arc with a masked unit takes untargeted tasks by allowance only (*Jarafuel-TSU
  specification*, section Steering). With STEER_MASK at 0 the block behaves as release 1.1.
- The masks of M1 to M7 and of the vias V1 to V6 change. V7, M8, V8 and M9 do not.
- The Liberty models are new. The ``clk`` insertion stays within 0.2 ps of release 1.1's at
  every corner (maximum 331.40 against 331.25 ps at SS, 210.36 against 210.26 ps at FF). The
  ``aclk`` insertion widens, because the mask flops' clock branch taps the ``aclk`` delay
  chain: its maximum grows from 309.0 to 336.1 ps at SS and from 179.4 to 183.9 ps at FF, and
  its minimum falls from 172.6 to 149.7 ps at FF, where the mask flops are early. The figures
  are those of the hand-off Liberty of run signoff-1.2.
- The spare map lists the 554 spares left. The scan chain of ``aclk`` (chain 9) is 16 flops
  longer (67), and chains 0 and 2 are one flop longer each, so scan patterns must be
  generated again from the release 1.2 netlist.

What does not change: the cells and their places, the outline, the pins and their order,
the clocks, modes and port budgets, the power grid, and the abstract apart from the order of
its two supply pins.

Release 1.1
===========

Release 1.1 (commit 4edad3b, tag ``v1.1``) replaces release 1.0 in place. It keeps the
function, outline, pins, clocks and port budgets of release 1.0, so the cluster takes it
without a change to its floorplan, routing or constraints. Inside the block, the body flops of
each ring slot are now clocked only when a flit can arrive, the scan chains are cut again
after the clock tree is built, hold is repaired with fewer cells (1,527 in the netlist against
3,892 in release 1.0), and 768 spare cells are placed for fixes in the metal layers alone
(section Spare cells). The logic power at FF, the SRAM macros left out, fell from 15.23 mW in
run signoff-closure (release 1.0) to 13.59 mW.

.. list-table:: Views and properties of release 1.1 against release 1.0
   :header-rows: 1
   :widths: 34 66

   * - view or property
     - in release 1.1
   * - outline and abstract (``tsu.lef``)
     - unchanged, the same file byte for byte
   * - pins and pin order (``tsu_pins.csv``)
     - unchanged, the same file byte for byte
   * - clocks, modes, port budgets and scan ports
     - unchanged, from the same ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - SDC (``tsu_func.sdc``, ``tsu_shift.sdc``)
     - new. The ``clk`` budgets count from ``u_bank1.steer_take$_SDFF_PP0_/CLK``, the
       ``aclk`` budgets from ``u_axi.axi_rdata[7]$_DFF_P_/CLK`` as before. Every other
       constraint is the same as in release 1.0
   * - Liberty (``tsu_ss.lib``, ``tsu_tt.lib``, ``tsu_ff.lib``)
     - new, with the clock insertion of the new tree (section Clocks)
   * - netlist, GDS and SPEF
     - new
   * - spare map (``tsu_spares.csv``)
     - new view
   * - scan chains
     - the same ports, lengths and polarities, with other flops in another order

Sign-off's ``frozen`` check holds the pins, the pin order and the outline of the routed
block to those of release 1.0 (section Pins), and in run signoff-1.1 it found no change in
any of the three. The cluster must still redo three things for the new block:

- The block's clock tree is new, and so is its insertion. In the Liberty models the
  registers' mean insertion of ``clk`` is 11.1 ps earlier than in release 1.0 at SS (290.4
  against 301.4 ps) and 5.1 ps earlier at FF, and that of ``aclk`` is 4.1 ps earlier at
  SS. The cluster's clock tree must be balanced again to the figures of section Clocks.
- The ``clk`` reference register of release 1.0 lies farther from the mean clock arrival
  of the new tree than the views stage accepts, so the SDC names the next register of its
  list (section Timing at the ports). A cluster script that names the reference pin must
  take the new name.
- The chains hold other flops than in release 1.0, so scan patterns must be generated
  again from the netlist of release 1.1.

Views
=====

``make handoff`` builds the views of the routed block under ``build/layout/``, checks
them together and lists them in ``tsu_manifest.csv`` with the size in bytes and the
SHA-256 digest of each file. When a view is missing, empty or fails its check, the target
fails and writes no manifest. The timing models are written one corner a session, from
the ``func`` constraints without their driving cells, so the integrating level applies its
own drivers.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - view
     - content
     - file
   * - GDS
     - full layout, merged with the kit's cells and the 24 SRAM macros
     - ``final.gds``
   * - netlist
     - Verilog of the routed block, scan chains stitched, taps and fillers left out
     - ``final.v``
   * - SPEF
     - parasitics of the routed block. The kit has one set of extraction rules, so the
       same file serves all three corners
     - ``final.spef``
   * - SDC
     - one file for each mode, ``func`` and ``shift``, as the timer holds the constraints
       of ``constraints/`` on the routed block, with each port budget tied to the clock
       pin of a reference register (section Timing at the ports)
     - ``tsu_func.sdc``, ``tsu_shift.sdc``
   * - LEF
     - abstract with the outline, signal pins on their edges, the VDD and VSS pins on M9,
       and the obstructions of section Abstract
     - ``tsu.lef``
   * - Liberty
     - timing model of the ports in the ``func`` mode at SS, TT and FF, without OCV derate
       on its clock-to-output arcs. Each clock pin has ``min_clock_tree_path`` and
       ``max_clock_tree_path`` arcs, and the opening comment gives the clock insertion of
       section Clocks
     - ``tsu_ss.lib``, ``tsu_tt.lib``, ``tsu_ff.lib``
   * - pin order
     - every signal pin in the order of section Pins, with its direction, edge, layer,
       centre and width
     - ``tsu_pins.csv``
   * - spare map
     - every free spare cell with its master, centre and cluster (section Spare cells)
     - ``tsu_spares.csv``

``flow/check_views.py`` checks the views against each other on each build: pin edges,
the netlist's ports, the reference pins of each SDC against the netlist, all ports in each
Liberty file, setup, hold and clock-tree arcs for both clocks, the clock insertion against
those arcs, the corner order of the clock-to-output delays, and the pin order against the
LEF and against section Pins.

The spare map is held to the routed DEF and netlist by its own check (section Spare
cells). Every text view opens with a line that names the script that wrote it. The LEF,
Liberty, SDC, pin order and spare map files are kept in ``views/`` of the repository.
``make views-commit`` copies them there from a build whose views pass the check, and the
sign-off command fails when they differ from the views that it finds built. Written twice
from one routed database, the views are the same byte for byte. For run signoff-1.1 the
manifest lists all eleven views, and the sign-off command found the eight committed text
views equal to the built ones.

Pins
====

Every signal pin is placed exactly where the routed block of release 1.0 has it, with the
same shape and layer. ``flow/pin_positions.csv`` holds those 1,873 positions, written by
``flow/pin_table.py`` from that release's routed DEF, and the floorplan stage places each
pin from it and fails on a port that the table lacks. Later layouts therefore keep the
pins, their order and their layers on every edge, so each release after 1.0 can replace it
without a change at the cluster. Sign-off's ``frozen`` check compares the pins, the pin
order and the outline of each routed block with ``signoff/release-1.0.def``, an extract of
that DEF written by ``flow/frozen_extract.py``. It compares the signal pins only, not the
VDD and VSS straps of section Power.

Unit pins are on M5 and M7 on the long edges, and the west edge pins are on M4 and M6.
The units of columns 0 to 3 are on M7 and those of columns 4 to 7 on M5, and the west
edge has 159 pins on M4 and 114 on M6. Unit N of the north row and unit N + 8 of the
south row share unit column N, 54.16 um wide and counted from the west.
Each unit's 100 pins lie inside its column, 2 um clear of the column's ends, as one
group that runs from west to east in this order on both edges:

#. ``uN_task_valid``
#. ``uN_task_data[0]`` to ``uN_task_data[63]``
#. ``uN_task_ready``
#. ``uN_cpl_valid``
#. ``uN_cpl_data[0]`` to ``uN_cpl_data[31]``
#. ``uN_cpl_ready``

The groups follow one another in unit order from west to east, with nothing between them:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - edge
     - unit groups, west to east
     - pins
   * - north
     - units 0 to 7
     - 800
   * - south
     - units 8 to 15
     - 800

The north edge therefore starts with ``u0_task_valid`` and ``u0_task_data[0]`` and ends with
``u7_cpl_data[31]`` and ``u7_cpl_ready``, and the south edge runs from ``u8_task_valid`` to
``u15_cpl_ready``.

The west edge carries the submission port (130 pins), the AXI4-Lite port (106), the
clocks, resets and scan ports (37). ``clk`` and ``aclk`` lie within 1 um of the middle of
the west edge, where the clock trunk starts (``clk`` on M6 at y = 37.26 um and ``aclk`` on
M4 at y = 35.34 um). The other 271 west pins were ordered for wire length when release 1.0
was laid out, and that order is now fixed by the table like every other. The east edge has
no pins.

``tsu_pins.csv`` gives every signal pin of the routed block in its order, the north edge
first, then the south and west edges, each from west to east or from south to north. A row
holds the pin's name, direction, edge, layer, centre (x and y) and width along the edge, in
um. The LEF gives the same pins with their shapes.

Clocks
======

The clocks and their periods are listed in *Jarafuel-TSU specification*, section Clocks,
modes and test. The cluster's clock controller divides ``aclk`` from the core clock with
rising edges aligned at the block's pins. The block has no synchronizers and times every
path between the two clocks as synchronous.

Insertion
---------

The core tree is a balanced trunk along the strip's centre line with a branch to each unit
column. The small ``aclk`` tree at the west end is delayed to the core tree's mean
insertion. The SRAM clock pins are joined to the core tree after it is built, and they see
the clock about 30 ps before the registers' mean at SS.

The Liberty views give the insertion from each clock pin to the clock pins of the
registers and, apart, of the SRAMs. These figures come from the flow's extraction and
carry no OCV derate. Sign-off times the same block with an extraction of its own and the
5% OCV derate, and takes each register's arrival midway between the early and late edge.
Sign-off's figure in the last column is the arrival at the reference pin that the port
delays count from, which lies within 1 ps of the mean over the registers.

.. list-table:: Clock insertion in ps (run signoff-1.1)
   :header-rows: 1
   :widths: 10 10 22 12 12 12 22

   * - corner
     - clock
     - sinks
     - min
     - mean
     - max
     - sign-off reference
   * - SS
     - ``clk``
     - 13,507 registers
     - 260.5
     - 290.4
     - 331.3
     - 316.3
   * - SS
     - ``clk``
     - 24 SRAMs
     - 230.3
     - 258.9
     - 310.1
     -
   * - SS
     - ``aclk``
     - 51 registers
     - 296.7
     - 303.3
     - 309.0
     - 308.0
   * - TT
     - ``clk``
     - 13,507 registers
     - 195.8
     - 219.3
     - 253.1
     - 236.1
   * - TT
     - ``clk``
     - 24 SRAMs
     - 174.9
     - 195.6
     - 229.5
     -
   * - TT
     - ``aclk``
     - 51 registers
     - 218.6
     - 223.3
     - 227.1
     - 226.6
   * - FF
     - ``clk``
     - 13,507 registers
     - 157.9
     - 178.7
     - 210.3
     - 190.3
   * - FF
     - ``clk``
     - 24 SRAMs
     - 142.9
     - 159.5
     - 185.3
     -
   * - FF
     - ``aclk``
     - 51 registers
     - 172.6
     - 176.5
     - 179.4
     - 178.9

The cluster's clock tree must balance the block's mean insertion to the registers, as
section Timing at the ports explains. When the cluster is timed with these Liberty models,
their mean is the one to balance, because the models' arcs rest on the same extraction.
The two extractions differ most on the long core tree, where sign-off's mean is 26.0 ps
later than the Liberty's at SS and 11.6 ps later at FF, and such a difference counts
against the outside delays like any other offset from the mean. Note that the
``min_clock_tree_path`` arc starts at the earliest SRAM pin, so the midpoint of the two
arcs (280.8 ps at SS) is 9.6 ps earlier than the registers' mean. A clock tree tool that
balances a hard block to the midpoint of those arcs must be given the registers' mean
instead.

Skew between the clock pins
---------------------------

The constraints create ``clk`` and ``aclk`` at their pins with no latency or offset of
their own, and they time the crossings with the same uncertainty as any other path,
35 ps for setup and 8 ps for hold. A skew between the pins eats into the hold margin of
the crossings in one direction, whichever its sign. The rising edges of ``clk`` and
``aclk`` must therefore meet the block's pins within 8 ps of each other, jitter between
the two included. A larger skew must be agreed first, because the constraints would then
have to carry it and the block would need a new sign-off. Inside the block the two trees'
mean arrivals differ by 13.0 ps at most in the Liberty figures and by 11.5 ps in
sign-off's, which the timing of run signoff-1.1 includes.

Modes
-----

In the ``func`` mode ``scan_en`` is held low. In the ``shift`` mode ``scan_en`` is high and
both clock pins take the 100 MHz shift clock. Clock gates are open while ``scan_en`` is
high.

Timing at the ports
===================

The outside delays and the budgets that they leave inside are derived in *Jarafuel-TSU
specification*, section Timing budgets at the ports. The SDC models each input as driven
by a ``BUFx4_ASAP7_75t_L`` and each output as loading 5 fF. In the ``shift`` mode each
port has half the shift period outside. Unit and AXI ports are registered at the pins.

Every port delay counts from the mean clock arrival at the block's registers, not from
the clock pin. The SDC of each mode ties each port to the clock pin of a reference register
whose clock arrives near that mean, and the block's own budgets (*Jarafuel-TSU
specification*, section Timing budgets at the ports, and *Jarafuel-TSU bus plan*, section
Budget for a segment) count from the mean too. The cluster's clock tree must therefore
deliver ``clk`` to the block's ``clk`` pin early by the block's mean insertion of section
Clocks, so that this mean arrival lines up with the clock at the registers of the
execution units and of the control core that face the block's ports. The same holds for
``aclk`` and the AXI4-Lite master.

The reference registers come from a short list for each clock in ``flow/views.tcl``, named
as in the RTL, with the two references of release 1.0 first. The views stage takes the
first register of the list whose clock arrives within 5 ps of the mean, about 1% of the
tightest port budget, and stops when none does or when a listed register is missing from
the netlist. A later layout therefore keeps the reference of the one before for as long as
that register stays near the mean, where the sign-off helper would take whichever register
happens to lie nearest. Each SDC opens with the register chosen for each clock and its
distance from the mean. The views stage times the block on the flow's extraction with the
5% OCV derate, so its mean is not sign-off's of section Clocks. On the routed block of
release 1.0 (run release-build) the stage chose that release's two registers again, at
0.00 ps and 0.83 ps from the mean. On the block of release 1.1 the ``clk`` register of
release 1.0 lies 9.60 ps before the mean, so the stage takes the second register of the
list:

.. list-table:: Reference registers at SS (run signoff-1.1)
   :header-rows: 1
   :widths: 10 60 15 15

   * - clock
     - reference pin
     - mean (ps)
     - distance (ps)
   * - ``clk``
     - ``u_bank1.steer_take$_SDFF_PP0_/CLK``
     - 314.83
     - 2.53
   * - ``aclk``
     - ``u_axi.axi_rdata[7]$_DFF_P_/CLK``
     - 307.80
     - 0.48

The block holds its port registers within 30 ps of the mean. In run signoff-1.1 the
worst lies 22.3 ps from it on ``clk`` (at SS) and 2.9 ps on ``aclk`` (at SS). Any
difference left at a corner between the block's mean arrival and a unit's register clock
comes straight off that port's outside delay (470 ps for the unit ports, 590 ps for the
submission port and 1,290 ps for AXI4-Lite), because the budgets inside the block do not
cover it. The hold side counts from the same mean with 0 ps outside, so a cluster clock
that reaches the units later than the block's mean arrival eats into the hold margin of
the block's outputs at FF, and one that reaches them earlier into that of its inputs. The
table gives what is left on each interface in run signoff-1.1, setup at SS and hold at FF,
as the worst slack of a path that starts or ends at a port. For example, a unit whose
register clock arrives 18 ps before the block's mean at FF would break the hold of the
block's unit inputs.

.. list-table:: Worst slack of the port paths in ps (run signoff-1.1)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - input setup, SS
     - output setup, SS
     - input hold, FF
     - output hold, FF
   * - ``uN_*``
     - 130.7
     - 266.2
     - 17.8
     - 31.3
   * - ``sub_*``
     - 124.8
     - 257.8
     - 18.6
     - 117.4
   * - ``axi_*``
     - 537.4
     - 835.7
     - 12.3
     - 43.5

Resets
======

``rst_n`` (core) and ``aresetn`` (AXI) are synchronous and active low, each sampled on
its own clock at the west edge, so they can come from any logic synchronous to that
clock. Either may be asserted alone, and each must be sampled low on at least one edge.
The full timing of each in edges and its outcome at the ports are given in *Jarafuel-TSU
interface*, section Resets.

A core reset passes a tree three registers deep. When the core leaves reset, each bank
writes zero into its 64 counter words, one a cycle, and the core's ports stay not ready
until both banks have finished. Counted in ``clk`` edges from edge E, at which ``rst_n`` is
first sampled low, and edge Q, at which it is first sampled high again, the ports show
this:

.. list-table:: Core reset at the ports
   :header-rows: 1
   :widths: 60 40

   * - event
     - ``clk`` edge
   * - ``uN_cpl_ready`` and ``sub_ready`` fall (a transfer can still complete at E + 1
       and E + 2)
     - E + 2
   * - ``uN_task_valid`` falls
     - E + 3
   * - core logic in reset
     - E + 3 to Q + 2
   * - counter sweep, one word an edge
     - Q + 3 to Q + 66
   * - ``uN_cpl_ready`` and ``sub_ready`` rise, where there is room
     - Q + 68
   * - first transfer can complete
     - Q + 69

The unit and submission ports are ready again 68 cycles after the edge that first samples
``rst_n`` high, which is 80 ns at 850 MHz. Until then they accept nothing, and the task
ports stay invalid until new tasks have been submitted. The AXI4-Lite ready outputs are
low from the first ``aclk`` edge after E and may rise again at the first ``aclk`` edge
after Q + 67. An AXI reset alone drops the AXI ready outputs at A + 1, where A is the
``aclk`` edge that first samples ``aresetn`` low, and leaves the core running.

Scan
====

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains stay in one clock domain, and
chain 9 holds the 51 flops of the ``aclk`` domain. Each scan flop drives the next one from
its inverted output, so a bit leaves a chain of odd length inverted. The longest chain
sets the shift to 901 cycles, 9.01 us at 100 MHz.

The chains are stitched after placement and cut again once the clock tree is built. Each
clock's flops are then taken in the order of a walk of its tree, nearest branch first, so
that neighbours on a chain share a leaf driver or its parent and few shift paths need hold
cells. The second cut keeps each chain's length and its last flop, which stitching chose
among the flops that the reset makes known, so ``scan_out`` is defined after a reset.

.. list-table:: Scan chains (run signoff-1.1)
   :header-rows: 1
   :widths: 12 12 16 20 20 20

   * - chain
     - clock
     - flops
     - input
     - output
     - bit at the output
   * - 0
     - ``clk``
     - 901
     - ``scan_in[0]``
     - ``scan_out[0]``
     - inverted
   * - 1
     - ``clk``
     - 901
     - ``scan_in[1]``
     - ``scan_out[1]``
     - inverted
   * - 2
     - ``clk``
     - 900
     - ``scan_in[2]``
     - ``scan_out[2]``
     - true
   * - 3
     - ``clk``
     - 901
     - ``scan_in[3]``
     - ``scan_out[3]``
     - inverted
   * - 4
     - ``clk``
     - 901
     - ``scan_in[4]``
     - ``scan_out[4]``
     - inverted
   * - 5
     - ``clk``
     - 900
     - ``scan_in[5]``
     - ``scan_out[5]``
     - true
   * - 6
     - ``clk``
     - 900
     - ``scan_in[6]``
     - ``scan_out[6]``
     - true
   * - 7
     - ``clk``
     - 901
     - ``scan_in[7]``
     - ``scan_out[7]``
     - inverted
   * - 8
     - ``clk``
     - 900
     - ``scan_in[8]``
     - ``scan_out[8]``
     - true
   * - 9
     - ``aclk``
     - 51
     - ``scan_in[9]``
     - ``scan_out[9]``
     - inverted
   * - 10
     - ``clk``
     - 900
     - ``scan_in[10]``
     - ``scan_out[10]``
     - true
   * - 11
     - ``clk``
     - 900
     - ``scan_in[11]``
     - ``scan_out[11]``
     - true
   * - 12
     - ``clk``
     - 900
     - ``scan_in[12]``
     - ``scan_out[12]``
     - true
   * - 13
     - ``clk``
     - 901
     - ``scan_in[13]``
     - ``scan_out[13]``
     - inverted
   * - 14
     - ``clk``
     - 900
     - ``scan_in[14]``
     - ``scan_out[14]``
     - true
   * - 15
     - ``clk``
     - 901
     - ``scan_in[15]``
     - ``scan_out[15]``
     - inverted

The lengths are those of ``scan_chains.txt``, 13,558 flops in all, and the chains of the
routed netlist follow that file flop for flop. ``make check-scan`` shifts a random pattern
through every chain of the netlist in simulation and checks each length and polarity
against the file.

Memories
========

The block holds 24 SRAM macros, all upright (R0, MX, MY or R180) with a 2 um halo. The
plan had 22, with one ``fakeram_256x128`` as the record store of each bank. That macro is
16.72 x 84.0 um, so upright it is taller than the 70.47 um core, and it may not be
rotated, because in a FinFET process the fins and gates of a macro must run the same way
as those of the cells. Each record store is therefore two upright ``fakeram_256x64``
halves, one for even and one for odd slots, which hold the same bits.

.. list-table:: SRAM macros (run signoff-1.1)
   :header-rows: 1
   :widths: 20 36 20 8 16

   * - role
     - instances
     - macro
     - count
     - row
   * - eject queue of unit N
     - ``u_station_N.u_eject_queue.u_macro``, N = 0 to 15
     - ``fakeregfile_64x64``
     - 16
     - north for units 0 to 7, south for 8 to 15
   * - counter store
     - ``u_bank0.u_counter_store.u_macro``, ``u_bank1.u_counter_store.u_macro``
     - ``fakeregfile_64x64``
     - 2
     - bank 0 north, bank 1 south
   * - context store
     - ``u_bank0.u_context_store.u_macro``, ``u_bank1.u_context_store.u_macro``
     - ``fakeram_256x64``
     - 2
     - as above
   * - record store, even slots
     - ``u_bank0.u_record_store_even.u_macro``, ``u_bank1.u_record_store_even.u_macro``
     - ``fakeram_256x64``
     - 2
     - as above
   * - record store, odd slots
     - ``u_bank0.u_record_store_odd.u_macro``, ``u_bank1.u_record_store_odd.u_macro``
     - ``fakeram_256x64``
     - 2
     - as above

The bank macros lie between x = 122.18 and 313.22 um. From west to east they are bank 0's
context and counter stores, bank 1's record stores, bank 0's record stores, and bank 1's
context and counter stores. The eject queues lie flush with their edge under their unit's
pins, except those of units 2, 3, 10 and 11, which lie at the west end of the bank macros,
and those of units 4, 5, 12 and 13 at the east end.

The kit has a single Liberty view for each of the two macro types, a typical one, and the
timing of each corner uses it with a 10% OCV derate in place of the 5%. Paths through an
SRAM are therefore the same estimate at SS, TT and FF, in sign-off and in the block's
Liberty models alike, and sign-off marks them as estimates. Because the ports are
registered at the pins, no port path runs through an SRAM (none did in the timing of run
signoff-1.1), so the estimate stays inside the block.

Power
=====

VDD and VSS are the block's M9 straps, which run across the strip from y = 1.07 to
71.56 um. Each is 1.92 um wide, with a VDD and VSS pair every 12.5 um, and the abstract
has 35 straps of each net (VDD from x = 4.12 um, VSS from x = 7.12 um, left edges), as in
release 1.0. They belong to the block's M8 and M9 mesh, and M8 and M9 carry no signals.

The block's static IR drop is judged with ideal sources where the cluster's bumps would
land, on the grid assumed in *Jarafuel-TSU specification*, section Power grid. Each rail
has its bump sites 50 um apart in two rows along the strip (y = 11.3 and 61.3 um), VDD from
x = 5.2 um and VSS from x = 30.2 um, nine of each in a row. Each site is taken as a 16 um
pad that feeds the straps of its rail beneath it. The cluster's grid must feed the M9
straps at those sites.

The analysis takes the power of the FF corner, the highest of the three, with the
activity of the testbench's workload run. The macros draw the powers that the
specification fixes on top of their Liberty models, so the power and the drop are
estimates.

.. list-table:: Power at FF with the workload's activity (run signoff-1.1)
   :header-rows: 1
   :widths: 60 40

   * - group
     - power (mW)
   * - clock tree
     - 5.30
   * - sequential cells
     - 6.42
   * - combinational cells
     - 1.87
   * - SRAM macros
     - 138.22
   * - total
     - 151.81
   * - of which leakage
     - 3.15

The SRAM figure includes the 39 mW that the specification adds for the 24 macros. The
activity comes from a simulation without cell delays, which leaves glitch power out.

.. list-table:: Static IR drop at FF, limit 3% of 0.77 V (run signoff-1.1)
   :header-rows: 1
   :widths: 14 14 16 56

   * - rail
     - drop (mV)
     - of the supply
     - worst point
   * - VDD
     - 14.78
     - 1.92%
     - ``u_station_5.u_eject_queue.u_macro`` at (333.76, 57.46) um
   * - VSS
     - 14.85
     - 1.93%
     - ``u_station_3.u_eject_queue.u_macro`` at (114.00, 57.46) um

If the cluster's own grid drops part of the supply before it reaches the straps, the two
drops add, so the 23.1 mV at FF has to be shared between the two levels. With the block's
14.85 mV, the cluster's grid may drop at most 8.2 mV at the bump sites, or the block needs
a new limit and a new sign-off.

Abstract
========

The LEF obstructs the whole outline on the metals M1 to M9 and on the
threshold-voltage layers LVTN, LVTP, SLVTN and SLVTP. The cluster therefore routes nothing
across the block, reaches its signals only at the edge pins, and feeds its supply from
above, at the bump sites on the M9 straps, with no M9 wiring over the block.

Spare cells
===========

The block carries spare cells so that a logic fix can be made in the metal layers alone.
They stand in 48 clusters along both halves of the strip, in two rows 18 um in from the
core's south and north edges, with three clusters in each unit column. A cluster whose
place on that grid falls on a macro or its halo is moved to the nearest free point, which
happened to 23 of the 48 in run signoff-1.1, most of them beside an eject queue or in the
bank region. Every standard cell of the block must lie within 25 um of a cluster, taken at
the mean of its cells' centres. In run signoff-1.1 the farthest cell lies 21.5 um from
one.

Each cluster holds the cells that a small fix to this RTL would need: two-input gates,
inverters, the AOI and OAI cells that synthesis builds the muxes and enables from, an XOR
and an XNOR for a compare or a parity bit, a buffer and one scan flop for a new state bit.
All are LVT cells of drive x1 or larger, as the rest of the block is.

.. list-table:: Cells of one cluster (run signoff-1.1)
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell
     - per cluster
     - in the block
     - area (um2)
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 96
     - 8.40
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 96
     - 8.40
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 96
     - 4.20
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 48
     - 5.60
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 48
     - 5.60
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 48
     - 7.00
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 48
     - 7.00
   * - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 48
     - 7.70
   * - ``XNOR2x2_ASAP7_75t_L``
     - 1
     - 48
     - 7.70
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 48
     - 3.50
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 48
     - 17.50
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 48
     - 2.10
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 48
     - 2.10
   * - total
     - 16
     - 768
     - 86.78

The spares add 86.8 um2, 1.0% of the 8,681.9 um2 of the other standard cells of the
routed block in the same run.

The cells of cluster N are named ``spare_NN_CELL_K`` (``spare_07_NAND2x1_1``, say), its ties
``spare_NN_TIELOx1`` and ``spare_NN_TIEHIx1``, and the nets of the ties ``spare_NN_low`` and
``spare_NN_high``. Both inputs of each NAND2 are tied high, so that a NAND2 becomes an
inverter when one input is taken off its tie. Every other input is tied low, the flop's
``CLK``, ``D``, ``SI`` and ``SE`` included, and no output is connected.

.. list-table:: Cluster centres in um (run signoff-1.1)
   :header-rows: 1
   :widths: 14 43 43

   * - unit column
     - south row, cluster (x, y)
     - north row, cluster (x, y)
   * - 0
     - 0 (10.1, 19.1), 1 (35.6, 18.8), 2 (46.2, 19.1)
     - 24 (10.1, 53.4), 25 (35.6, 53.4), 26 (46.2, 53.5)
   * - 1
     - 3 (64.3, 19.0), 4 (89.8, 19.0), 5 (94.1, 19.0)
     - 27 (64.3, 53.4), 28 (89.8, 53.5), 29 (94.2, 53.3)
   * - 2
     - 6 (121.5, 19.1), 7 (136.5, 19.1), 8 (154.5, 19.0)
     - 30 (117.1, 39.5), 31 (142.2, 53.3), 32 (149.7, 54.4)
   * - 3
     - 9 (164.0, 19.0), 10 (190.6, 19.0), 11 (218.0, 19.0)
     - 33 (172.6, 53.4), 34 (190.6, 53.3), 35 (208.7, 53.4)
   * - 4
     - 12 (226.8, 19.1), 13 (244.7, 19.0), 14 (262.9, 19.1)
     - 36 (217.3, 53.4), 37 (244.8, 53.4), 38 (271.5, 53.4)
   * - 5
     - 15 (270.9, 19.0), 16 (298.9, 19.1), 17 (316.9, 31.9)
     - 39 (280.9, 53.4), 40 (298.9, 53.5), 41 (313.9, 54.1)
   * - 6
     - 18 (341.4, 19.0), 19 (360.6, 19.1), 20 (371.1, 19.0)
     - 42 (341.2, 53.4), 43 (360.8, 53.4), 44 (371.0, 53.4)
   * - 7
     - 21 (389.2, 19.0), 22 (414.6, 18.7), 23 (425.3, 19.0)
     - 45 (389.3, 53.4), 46 (414.6, 53.3), 47 (425.3, 53.4)

Clusters are numbered by their place on the grid, so a moved cluster can lie just across
the end of its unit column (cluster 11).

The spares are added in the scan stitching step, after global placement and after the
chains are stitched, and are then legalized with the other cells. The spare flop is the
chains' ``SDFHx1`` but lies on no chain, and with its clock tied low it holds no state. The
timer therefore counts the 48 spare flops as unclocked registers. The logic spares and the
ties are marked dont_touch, so that timing repair neither resizes, buffers nor removes them.
Repair reports that it leaves the 96 tie nets as they are. The flops are left free,
because the clock tree builder stops on a dont_touch flop, and with their clock pin tied
neither the tree nor repair has a reason to reach them. In run signoff-1.1 all 768 spares
reached the routed block with their masters and ties, and legalization in the later stages
moved 57 of them by 4.0 um at most.

``views/tsu_spares.csv`` lists every spare with its master, centre and cluster. It is
written from the routed DEF by ``flow/spare_map.py`` (``make build/layout/tsu_spares.csv``),
which then holds the map to the DEF and the netlist. Every spare of the map must be there
with its master and at its place, with each input on a tie and no output on a net. Every
free spare of the DEF must be in the map, the ties may drive spares only, and the distance
rule above must hold. ``make check-spares`` runs the same check on the committed map, and
``make check-spares-cases`` runs its bad cases, each of which must fail.

A fix that takes a spare keeps its name and connects its pins. Once its output drives a
net the spare counts as used, and the map written after the fix leaves it out. A spare
flop also needs its ``CLK`` on a leaf of the ``clk`` tree, and the fix's sign-off
configuration then lists it as an exception to the frozen clock tree.

The sign-off structure check of run signoff-1.1 reports nothing about the spares. It
looks for constant outputs and unread inputs at the block's ports, the open outputs of the
spares form no net, and each tie net has its tie as its driver.

Known weaknesses
================

Run signoff-1.1 ends with SIGNOFF PASS. These weaknesses fail no check of it but
matter to the integrating level:

- The worst setup path of run signoff-1.1 has 19.6 ps of slack at SS. It runs from
  the AXI slave's THRESHOLD register (``aclk``) through the allowance computed at a
  snapshot into the sampler's offer registers (``clk``), so an ``aclk`` that reaches its pin
  later than ``clk`` takes that delay off this margin. It was 78.8 ps in release 1.0. A
  hold cell that the AXI read-back path needs now sits on the register's output and takes
  87 ps of this path at SS.
- The SRAMs have a typical timing view only (section Memories), so the paths through them
  are estimates at SS and FF.
- Sign-off's comparison of the routed netlist with the RTL leaves 2 of its 44,814 compare
  points undecided (``u_counters.eject_increment[1]`` and ``[2]``, middle bits of the
  ejection count) and rests them on 64 random runs of 20,000 cycles. The project's own
  proof of the event counters (``make equiv-counters``) covers these points. It proves all
  275 counter registers of the routed netlist against the RTL, with the 32 registers that
  feed them free.
- Sign-off's DRC deck ran on 71 of the die's 352 windows, and 41,909 markers of 16 rules
  that stock blocks break too were not judged. Its LVS traced the metal to the cells' pins
  without extracting devices, with the SRAMs taken as their LEF pins. The cluster's
  DRC and LVS must cover the whole block.
