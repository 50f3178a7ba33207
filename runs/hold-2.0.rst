hold-2.0: the hold repair on global routes and the delay cells on ``u_axi.threshold[0]``
========================================================================================

The final build of release 2.0 (build r2 of record clock-2.0, judged in run signoff-2.0) missed two
targets of the release. Setup at SS was +31.1 ps against +40.0 ps, because four hold buffers
(``hold8624`` to ``hold8627``, about 100 ps at SS) sat on ``u_axi.threshold[0]``'s output, which the
offer loop shares. Hold cells were 2,112 against release 1.1's 1,527. Both came from the repair on global
routes, and both go back to its wire estimates, which put the ``clk`` tree far later than routing does.

Which ends asked for the pad
----------------------------

We replayed the route stage on build r2's clock-tree database with the stage's own commands and timed
the fanout of ``u_axi.threshold[0]`` before and after each repair. The replay gave the same repair as the
build (1,810 hold cells after global routing and the same four buffers on the same net). Before repair the
register's output net has four loads. The AND gate ``_057329_`` feeds allowance registers 15 to 19. The
repair buffer ``rebuffer920`` (130 ends) and the inverter ``_051759_`` (114 ends) each feed both the
allowance subtraction of most units and the offer loop's ``second_position`` registers. The fourth load is
the scan input of ``u_axi.steer_mask[15]``. Hold at FF before any repair (ps):

.. list-table:: Hold at FF from ``u_axi.threshold[0]``, global routes, before repair
   :header-rows: 1

   * - end
     - clock
     - both corners in one session
     - FF alone
     - both corners, estimates from the extraction rules
   * - ``u_sampler.allowance[15]``
     - ``clk``
     - -14.6
     - -12.8
     - +30.1
   * - ``u_sampler.allowance[14]``, ``[7]``, ``[77]``, ``[28]``, ``[70]``
     - ``clk``
     - -12.0 to -2.4
     -
     - +32.1 to +42.4
   * - ``u_sampler.allowance[49]``, ``[63]`` (under the 5 ps margin)
     - ``clk``
     - +0.6, +3.0
     -
     - +44.9, +47.5
   * - ``u_axi.steer_mask[15]``, scan input
     - ``aclk``
     - +10.9
     - +10.8
     - +10.8
   * - ``u_axi.threshold[0]``, own enable loop
     - ``aclk``
     - +76.7
     -
     - +75.4
   * - ``u_axi.axi_rdata[0]``, read-back
     - ``aclk``
     - +89.6
     -
     - +87.8

So the pad was asked for by allowance registers of the sampler, all in the functional mode at FF, on
paths from the ``aclk`` register into ``clk`` registers. Five of them miss behind ``rebuffer920`` (14, 7,
77, 28 and 70) and two more fall under the margin there, and ``allowance[77]`` is at +4.4 ps behind
``_051759_``. The repair put its four cells ahead of both loads, so the offer loop, which leaves the
register through the same two loads, took them too. ``allowance[15]`` misses behind the AND gate and was
padded at its own input (``hold9082`` to ``hold9084``). The scan link stays inside ``aclk`` (the next
flop on the chain is ``steer_mask[15]``), and the enable loop and the read-back have slack to spare. On
the routed and extracted block of this run, with no delay cell on the net, ``allowance[15]`` has +29.7 ps
of hold at FF alone.

The cells were not inserted by the hold repair itself. The setup repair that comes before it ends with
hold passes of its own, which keep only the setup repair's own setup margin, and the flow gives it none.
On build r2 these added 1,237 cells, the four on ``threshold[0]`` among them. That is why a setup margin
of 80 or 150 ps for the hold repair could not keep them off. The earlier tries with dont_touch on the
critical nets and with delay cells at the allowance registers' inputs were not replayed, so why those
failed is not known. On build e the same setup repair ended differently and padded 75 cells, and the hold
repair, which keeps the setup margin, did the rest (Tools, section Hold repair hooks).

Both corners or one
-------------------

The block's constraints have no divided clock. ``aclk`` is a clock of its own port, delayed at its root
to the ``clk`` tree's mean. The trap of a generated clock that takes the slow corner's latency at the
fast one does not arise here. A session with both corners loaded read the allowance paths 1.8 ps worse
than a session with FF alone. It read the port inputs better (220 ends under the margin against 320). On
``u0_cpl_data[1]`` into ``u_cpl_port_0.second_entry[1]``, for example, it gave a long input wire 37.0 ps
where FF alone gave 15.2 ps, and the port's reference clock 7 ps more, so +31.8 ps against +4.1 ps. The
ECO stage times FF alone and pads what the repair on global routes leaves at the ports.

The cause
---------

On global routes the estimates priced every wire by the platform's layer values, not by the extraction
rules that the routed block is timed with. These put the ``clk`` registers' clocks far later than routing
does, while the small ``aclk`` tree, mostly a chain of delay buffers at the port, came out
right. Mean clock arrival of the registers on build r2's clock-tree database (ps), one corner a session:

.. list-table::
   :header-rows: 1

   * - wires
     - ``clk`` at SS
     - ``clk`` at FF
     - ``aclk`` at SS
     - ``aclk`` at FF
   * - placement (clock tree stage)
     - 332.5
     - 202.3
     - 331.5
     - 193.2
   * - global routes, layer values
     - 374.2
     - 228.8
     - 333.5
     - 194.1
   * - global routes, extraction rules
     - 319.4
     - 194.4
     - 329.3
     - 192.0
   * - routed and extracted (build r2)
     - 318.7
     - 193.8
     - 330.5
     - 192.4

Every path from ``aclk`` into ``clk`` therefore looked about 35 ps short of hold at FF, and paths inside
``clk`` between early and late branches looked short too. Ends under the 5 ps margin at FF on global
routes, before any repair, by kind:

.. list-table::
   :header-rows: 1

   * - end
     - layer values, both corners
     - layer values, FF alone
     - extraction rules, both corners
     - extraction rules, FF alone
   * - register inputs, ``aclk`` into ``clk``
     - 53
     - 50
     - 0
     - 0
   * - register inputs, inside ``clk`` or ``aclk``
     - 129
     - 100
     - 18
     - 21
   * - SRAM inputs
     - 321
     - 271
     - 278
     - 247
   * - scan inputs
     - 29
     - 30
     - 22
     - 22
   * - from input ports
     - 220
     - 320
     - 316
     - 361
   * - all (worst, ps)
     - 752 (-37.0)
     - 771 (-42.4)
     - 634 (-30.8)
     - 651 (-33.5)

The fix
-------

The route stage now has its estimates on global routes follow the kit's extraction rules, through a hook
(``ESTIMATE_RULES``), before global routing. Nothing else in the flow changed. Replays of the repair on
global routes on build r2's clock-tree database:

.. list-table::
   :header-rows: 1

   * - route stage
     - hold cells after global routing
     - setup at SS on global routes
     - cells on ``threshold[0]``'s output
   * - as in build r2
     - 1,810
     - +66.8
     - 4
   * - setup repair without its finishing moves
     - 1,810
     - +66.8
     - 4
   * - setup repair with the hold repair's 80 ps setup margin
     - 1,244
     - +93.9
     - 0 (2,075 cells resized)
   * - estimates from the extraction rules (kept)
     - 967
     - +89.7
     - 0
   * - both of the two above
     - 977
     - +93.6
     - 0 (2,727 cells resized)

The setup margin alone keeps this net clear but leaves the estimate wrong and pads 277 more cells, and
with the rules it only resizes more cells for 4 ps, so neither went in.

The build
---------

``make handoff THREADS=4`` rebuilt the block from the route stage on, with synthesis, placement and the
clock tree of build r2, copied with their stamps, which this change leaves as they are. A second build
from synthesis in a build folder of its own, also at four threads, gave the same netlist and clock-tree
DEF as build r2 and the same routed and final DEF as the first, byte for byte. Sign-off's timing checks
then ran alone on the first (``signoff run signoff/tsu.toml --only slack,electrical,clocks -j 4``), and
all three passed. The route stage printed:

.. code-block:: text

   groute: ss max wns 89.7 tns 0.0
   groute: ss min wns 6.4 tns 0.0
   groute: ff min wns 5.1 tns 0.0
   routed: ss max wns 93.7 tns 0.0
   routed: ss min wns 11.7 tns 0.0
   routed: ff min wns 5.1 tns 0.0

On the routed wires, before the routed repair, hold read +0.9 ps (build r2: -21.5 ps). The routed repair
then added 42 hold cells (build r2: 167) and the ECO stage 8 (build r2: 135).

.. list-table:: Build r2 (run signoff-2.0) and this build, sign-off figures unless noted
   :header-rows: 1

   * - figure
     - build r2
     - this build
   * - setup at SS, func (ps)
     - +31.1
     - +90.3
   * - hold at SS, TT, FF, func and shift (ps)
     - +17.0, +9.6, +3.1
     - +6.1, +6.1, +1.1
   * - hold cells (``hold*`` and ``eco_hold*`` in the final netlist)
     - 2,112
     - 1,017
   * - hold cells by stage: clock tree, global routes, routed repair, ECO
     - 241, 1,569, 167, 135
     - 241, 726, 42, 8
   * - hold cells in the cone of an SRAM input
     - 1,018
     - 600
   * - clock skew at SS, port-register skew (ps)
     - 54.4, 28.8
     - 51.8, 29.1
   * - mean clock arrival at SS, ``clk`` and ``aclk`` (ps)
     - 323.1, 329.1
     - 325.0, 328.8

A hold cell counts for an SRAM input when the cone of its output, followed through logic up to the next
register, reaches a macro pin. That count gives 1,018 on build r2, where record clock-2.0 gives 1,011
by a count that it does not state. 457 of the 600 are chains that end right at the macro pin.

The worst setup path at SS now runs from the port ``u5_task_ready`` into ``u_station_5.occupancy[5]``
(+90.3 ps). What holds it there is the port budget. The input has 470 ps outside, counted from the
reference register's clock (350.5 ps, late), and the capturing register is clocked at 297.4 ps (early).
On the way lie the ECO stage's port buffer, a 51 ps hold cell and the occupancy update. The offer loop's
worst end, ``u_sampler.second_position[5]``, is at +102.6 ps from ``u_sampler.previous_unit[7]`` and at
+126.2 ps from ``u_axi.threshold[0]``, whose output carries no delay cell (layout timer on sign-off's SS
parasitics).

What failed or was not checked
------------------------------

- Hold at FF is +1.1 ps, above 0 but below build r2's +3.1 ps. The ECO stage's own timer ended at
  +3.6 ps after one round against its 5 ps aim, and sign-off reads it about 2.5 ps tighter, as before.
  Its worst end is an eject queue's write data (``u_station_7.slot_body[22]`` into queue 15).
- Only the timing checks ran on this build. The whole sign-off run (equivalence, gate-level simulation,
  routing, DRC, LVS, power, IR and the rest) and the own scripts of ``make signoff`` were not run.
- The hand-off views of this build differ from those in ``views/`` (the three Liberty views, both SDC
  views and the spare map, while the abstract and the pin table are equal). They were not committed, so
  sign-off's ``rebuilt`` check will fail until they are refreshed from the release build.
- The clock tree stage still adds 241 hold cells. They come from the same closing hold passes of its setup
  repair, on placement estimates, which put ``clk`` 9 ps later than routing at FF. That stage was not
  changed.
- Hold cells at 1,017 are under the target of 1,527, but the SRAM inputs still take 600 of them. Their
  ends under the margin on global routes changed little with the estimates (321 to 278), and no other
  change to them was tried.
