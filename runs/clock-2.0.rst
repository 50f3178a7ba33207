clock-2.0: why the clock skew grew in release 1.1, and the layout of release 2.0
================================================================================

Sign-off's clock skew is the spread of the ``clk`` registers' insertion at SS (latest less
earliest), and its port-register skew is the farthest register at a port from the mean. Release
1.0 ended at 36 ps and 15.9 ps, release 1.1 at 58 ps and 22.3 ps, with the same tree command in
``flow/cts.tcl``. Release 2.0 asks for 36 ps and 15.9 ps again. This record gives the cause, the
changes to the flow, and the builds of the 2.0 netlist on the way.

Where the skew comes from
-------------------------

We rebuilt the clock tree stage of both releases from their own stitched databases with the
tree and macro steps of ``flow/cts.tcl``, which are the same in both, and timed the registers
after each step with the layout timer on wires estimated from placement. The builder's own
figure (CTS-0901) came out as in the releases' logs, so the rebuilt trees are theirs.

.. list-table:: ``clk`` register insertion spread at SS (ps)
   :header-rows: 1

   * - release
     - builder's figure
     - tree as built
     - after the macros join the tree
     - routed, sign-off
   * - 1.0
     - 22.7
     - 23.8
     - 38.9
     - 36
   * - 1.1
     - 27.0
     - 28.3
     - 65.2
     - 58

The tree itself grew by 4.5 ps. The step that adds the SRAMs to the register tree added 15 ps in
1.0 and 37 ps in 1.1. It gives each macro a copy of a tree driver two levels above the ungated
leaf nearest to it, and it placed the copy at the macro's clock pin. The copy's input joins the
copied driver's input net, which is a trunk of the tree, so every copy hung a stub of 20 to
125 um on a trunk after the builder had balanced it.

.. list-table:: Stubs of the macro driver copies on the trunk nets
   :header-rows: 1

   * - release
     - trunk nets with copies
     - copies on each
     - stub wire
   * - 1.0
     - 4 of 4 (level 3)
     - 7, 7, 5, 5
     - 1,549 um
   * - 1.1
     - 6 of 10 (level 3), 1 of level 4
     - 6, 6, 5, 4, 2, 1
     - 1,344 um

In 1.0 all four trunks carried stubs alike, so the registers below them were delayed alike. In
1.1 the top of the tree had ten level-3 nets of very different size, and four carried no copy.
The two worst port registers of 1.1, ``u_cpl_port_15.second_entry[12]`` (+22.3 ps) and
``u_station_14.task_data[0]``, both hang from ``clknet_3_8__f_clk``, which carried four copies
and 249 um of stubs.

The top of the 1.1 tree changed with the one RTL change of that release. The ring's slot
bodies (1,278 flops) are clocked through 18 new gates, and placement puts each gate beside the
logic of its enable, in the middle of the die, 20 to 51 um from its flops in 1.1 and up to
160 um on the 2.0 netlist. The tree builder keeps such a gate there (a gate moved to its flops
before the tree was moved back by the builder) and runs a branch of three to five buffers from
it to the flops. These branches route later than their estimate: on the first 2.0 build the
latest registers at sign-off were ``u_station_5.slot_body[68]`` to ``[70]``, 40 ps later than
their estimate, where the mean moved by 30 ps.

Other candidates were ruled out. The spare flops have their clock pins tied and are no sinks
(13,507 sinks in both releases). No hold cell or repair buffer is on the clock network: the
clock cells of the ``cts``, ``routed`` and ``final`` DEFs are the same in both releases. The
scan order changes data connections only.

Changes to the flow
-------------------

- Each macro's copy stands beside the driver that it copies, so its input adds one pin and no
  wire to the trunk. On release 1.2's netlist and placement that took the estimated spread from
  45.7 to 37.6 ps, where the tree alone has 33.6 ps. The copy is at least a BUFx12 and is taken
  three levels above the leaf, because a copy beside its driver pays the wire to the macro
  itself: BUFx4 copies left two eject queues 46 to 60 ps late, and two levels left 948 hold
  cells on the SRAM inputs.
- The routed repair first evens out the routed trees (74.3 to 63.6 ps on the same block, layout
  timer), before hold and setup are repaired on the extracted wires.
- Hold repair on global routes and after routing is given a setup margin of 80 ps at SS. On the
  netlist of build e no delay cell lay on ``u_axi.threshold[0]``'s output, which drove a repair
  buffer and two scan inputs, but the margin does not guard a padded path (Final build, below).
- The ECO stage aims at 5 ps of hold at FF (release 1.1: 10.5 ps), which sign-off reads about
  2.5 ps tighter, and it puts a buffer beside every input pin whose loads lie more than 10 um
  away (212 inputs, which repair had left with a slew buffer up to 128 um from the pin).
- Spares: the west 60 um, beside the AXI slave and the sampler, holds six clusters a row
  instead of three, each with two AOI22, two OAI22 and two flops in place of the XOR2, XNOR2
  and one NOR2 (below).

Spares
------

Release 1.2's patch used up all 14 logic spares of clusters 0 to 4 and 24 to 27, beside the AXI
pins, the read data register and the sampler, and went up to 150 um east for AOI22 and OAI22
cells and flops (record eco-1.2). Those are the cells that a metal-only change of the
register, its read-back or the offer logic needs first, and the per-unit form alone wanted 28
multiplexer cells beside the sampler. The sampler's and the AXI slave's registers lie in the
west 50 um on the 2.0 netlist (90% of the sampler's registers west of x = 49 um).

.. list-table:: Spare clusters
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - clusters, cells
     - 48, 768
     - 48, 768
   * - clusters in the west 60 um
     - 6
     - 12
   * - AOI22 and OAI22, flops in the west 60 um
     - 12, 6
     - 48, 24
   * - AOI22 and OAI22, flops in all
     - 96, 48
     - 120, 60
   * - area
     - 86.8 um2
     - 89.8 um2
   * - farthest cell from a cluster
     - 21.5 um
     - 21.5 um

The eastern clusters stand 20.8 um apart instead of 18 um, which keeps every cell within
21.5 um of a cluster. ``views/tsu_spares.csv`` is the map of the final build, and ``make
check-spares`` passes on it.

Offer loop and retarget paths
-----------------------------

Synthesis met the period with nothing to spare by its own estimate, its latest path running
from ``u_axi.threshold[3]`` into ``u_sampler.second_position[4]``. After placement (layout timer,
ideal clocks, no derate) the sampler's worst end is ``u_sampler.second_position[2]`` at
+146.6 ps, reached from ``u_sampler.snapshot[94]`` through 33 cells of the offer loop, and the
injectors' worst end is ``u_injector_1.slot_body[29]`` at +209.2 ps. No timed path runs from an
injector register into a sampler register.

At sign-off the worst setup path at SS (+79.9 ps) runs from ``u_station_3.slot_body[64]`` into
``u_sampler.second_position[2]``. What holds it there is the clock: the slot body is clocked at
403.5 ps, at the end of its slot gate's long branch, and the offer register at 330.0 ps. No delay
cell lies on it.

Builds of release 2.0
---------------------

All builds are of the 2.0 netlist (45,389 cells from synthesis) with ``THREADS=8``. Skew and
timing are sign-off's (``signoff run --only slack,electrical,clocks``) where the column says so.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 12 20

   * - build
     - skew at SS
     - setup at SS
     - hold SS, TT, FF
     - hold cells
     - note
   * - b: copies beside drivers, 1.1's margins
     - 74.0
     - +72.3
     - +23.1, +14.9, +7.0
     - 2,232
     - 485 of them from the ECO stage
   * - c: copies a BUFx12 at least, ECO at 5 ps
     - 74.5
     - +77.1
     - +13.4, +8.3, +2.4
     - 2,048
     - SRAM inputs 948
   * - d: copies three levels up, trees evened out after routing
     - 58.3
     - +80.1
     - +1.9, +8.3, +2.6
     - 1,054
     - inputs up to 27.4 fF
   * - e: port buffers beside the pins
     - 58.3
     - +79.9
     - +2.5, +8.4, +2.6
     - 1,054
     - largest input 14.6 fF

Tries that did not help, on the 2.0 or 1.2 netlist with the layout timer: ``-max_skew`` 15 and
25 ps on the tree builder (spread 41.7 and 44.6 ps, 60 ps more insertion), a tree built without
timing (37.7 ps, 55 ps more insertion), every clock gate moved to the centre of its flops before
the tree (68.1 ps; the builder moved the slot gates back), and the far gates locked there (84 ps,
80 ps more insertion). Held in place by a dont_touch, as they were or as ICGx8DC, the far gates
stayed by their flops, but the builder's own figure rose to 36.9 and 44.3 ps with 60 to 70 ps
more insertion, so none of these went into the flow.

Final build
-----------

Commit 57cb129 changed the sampler (an offer that a bank can take counts as a take in an arc with
a masked unit), and the block was built again from synthesis (45,533 cells, 13,730 registers) in a
build folder of its own (build r2) with the flow of commit 24a2cab. Its views are committed. The
figures of build e above are those of the netlist before that change. Sign-off figures are from
``signoff run --only slack,electrical,clocks``, the others from the project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0, build e
     - release 2.0, final
   * - setup at SS, func (ps)
     - +40.0
     - +79.9
     - +31.1
   * - hold at SS, TT, FF (ps)
     - +8.5, +16.3, +7.2
     - +2.5, +8.4, +2.6
     - +17.0, +9.6, +3.1
   * - hold cells
     - 1,527
     - 1,054
     - 2,112 (SRAM inputs 1,011)
   * - clock skew at SS (ps)
     - 58
     - 58.3
     - 54.4
   * - port-register skew at SS (ps), own check
     - 22.2
     - 28.4
     - 29.3 (``u_station_3.read_pointer[4]``)
   * - ``clk`` insertion in the SS Liberty, registers (min, mean, max, ps)
     - 260.82, 290.60, 331.40
     - 294.68, 331.11, 369.50
     - 264.27, 293.99, 335.31
   * - ``aclk`` spread in the Liberty at SS, TT, FF (ps); release 1.1: 12.29, 8.51, 6.74
     - 40.93, 32.13, 34.23
     - 14.97, 11.10, 9.71
     - 11.20, 7.52, 5.72
   * - largest input in the SS Liberty (fF)
     - 43.5
     - 14.6
     - 15.3 (AXI inputs 1.4)
   * - logic power at FF (mW): clock network, sequential, combinational
     - 13.66: 5.34, 6.44, 1.88
     - 13.91: 5.33, 6.58, 2.01
     - 14.09: 5.42, 6.58, 2.08 (block 152.3)
   * - standard-cell area without spares (um2); release 1.1: 8,681.9
     - 8,681.9
     - 8,861.1
     - 8,940.5 (synthesis 7,002.1, release 1.1 6,833.5)
   * - spares, farthest cell
     - 554 free, 22.7 um
     - 768, 89.8 um2, 21.5 um
     - 768, 89.8 um2, 21.4 um
   * - static IR at FF
     - 1.93%
     - 1.93% (14.9 mV)
     - 1.93% (14.8 mV), run signoff-2.0
   * - DRC, routing, frozen check
     - clean, pass
     - 0 DRC, 0 router violations, frozen check passes
     - the same, run signoff-2.0

The final build's worst setup path at SS runs from ``u_axi.threshold[0]`` into
``u_sampler.second_position[5]`` (+31.1 ps), and it carries four hold buffers (``hold8624`` to
``hold8627``, about 100 ps) that the repair on global routes put on the register's output, the
same fault as release 1.1's. The setup margin given to the repair does not stop it: the repair
aims at that margin for setup and does not hold a padded path to it. Two guards were tried on
this netlist and left out: holding the nets of paths under 80 ps, and then 180 ps, of setup slack
with dont_touch during the repair (the repair padded the same nets), and taking the repair's new
cells off paths under 80 ps with ``remove_buffers`` (four cells found, still in the DEF after the
stage, run stopped).

What is still open
------------------

- Setup at SS is +31.1 ps on the final netlist, under the +40.0 ps asked, because of the hold
  buffers on ``u_axi.threshold[0]``'s output (above). On the netlist before commit 57cb129 the
  same flow reached +79.9 ps with no delay cell on that net.
- Hold cells are 2,112 on the final netlist, over release 1.1's 1,527, 1,011 of them on SRAM
  inputs; on the netlist before it the same flow used 1,054. The cause of the difference was not
  found.
- Clock skew at SS is 54.4 ps against 36 ps. The macro stubs are gone and the routed repair takes
  off about 11 ps, but the slot gates' branches and a late branch below station 3's head gate
  remain (the tries above).
- Port-register skew is 29.3 ps by the own check, all of it registers of station 3 below that
  head gate, whose ICG sits one level deeper than its neighbours'.
- Logic power at FF is 14.09 mW against 13.66 mW (build e: 13.91 mW). Against release 1.2 the
  sequential power rises by 0.14 mW with the 2.0 netlist's 170 more flops, the combinational
  power by 0.20 mW with its logic and hold cells, and the clock network by 0.08 mW. No power
  recovery was tried.
- Hold at FF is +3.1 ps, at or above 0 but below release 1.2's +7.2 ps, because the ECO stage
  aims at 5 ps.
- The whole sign-off run of the final block is run signoff-2.0, made on a build of commit
  b3a1aad whose routed DEF equals build r2's. The metal-only side target (``make metal-eco``)
  was not run since the change of its output folder.
