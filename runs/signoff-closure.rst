signoff-closure: power, static IR and the last open items
==========================================================

Once the limits named the macros that the layout holds (each 256x128 record store is two
upright 256x64, at 2 mW each), the power and IR checks could run for the first time. They
ran alone on the block of run signoff-sampler, then the grid and the port buffers were
changed, and the block rebuilt from commit 18ba83e with ``make handoff`` in a build folder
of its own was judged by a whole run with ``--record``. It ends SIGNOFF PASS: 29 checks
passed, and frozen, antenna, levels and faults had nothing to judge.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1606 s
   PASS  ir           2 of 2 items passed, 1923 s
   PASS  gatesim      24 of 24 items passed, 2016 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  rebuilt      7 of 7 items passed, 22 s
   SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Static IR before the change
---------------------------

Three runs of the power and IR checks alone (``--only power,ir``), one for each corner
named in ``[power] corner``, judged the block of run signoff-sampler with each rail fed at
its 18 bump sites, one point a site on the M9 strap beneath it.

.. list-table::
   :header-rows: 1

   * - corner
     - power (mW)
     - VDD drop
     - VSS drop
   * - FF (0.77 V)
     - 153.5
     - 3.43%, 26.4 mV
     - 3.74%, 28.8 mV
   * - TT (0.70 V)
     - 150.0
     - 4.13%, 28.9 mV
     - 4.49%, 31.4 mV
   * - SS (0.63 V)
     - 148.6
     - 5.08%, 32.0 mV
     - 5.53%, 34.8 mV

The macros draw 138.2 mW of the 153.5 mW at FF: 99.2 mW from the macros' Liberty models
(4.6 mW for each 64x64, 2.3 mW for each 256x64) and the fixed 39 mW of the limits on top.
That is the same at every corner, so the current, and the drop, grow as the supply falls.
FF is the corner of the highest power, and the specification now states that it feeds the
IR check, against 3% of 0.77 V (23.1 mV).

``ir/VSS.voltage.csv`` put the worst drops at the eject queues (U2, U12, U4, U5, U3, U13,
20 to 26 mV) and the dense logic around them, between the bump columns. To see where the
drop builds up, ``flow/grid_probe.tcl`` (``make grid-probe``) rebuilt the grid on that routed
database and fed each rail at its bump pads, with the instance powers of the FF run, and
was run once with each group of layers made ideal. A bump pad is 16 um across and meets
the strap beneath it over that length. The probe reads 8 to 15% under sign-off's figure
(24.6 against 28.8 mV on VSS, 24.2 against 26.4 mV on VDD for the old grid with one point a
site), so it served to compare grids, not to sign them off.

.. list-table:: VSS drop on the probe, 16 um pads, M9 straps 2.0 um wide every 25 um
   :header-rows: 1

   * - ideal
     - drop (mV)
     - share
   * - nothing
     - 17.7
     -
   * - M6
     - 7.7
     - 10.0 mV
   * - M8
     - 14.1
     - 3.6 mV
   * - M9
     - 14.8
     - 2.9 mV
   * - V6 to V8 (the stacks to M9)
     - 15.1
     - 2.6 mV
   * - M5 and V5
     - 15.3
     - 2.4 mV
   * - M4 and V4 (the macros' pins)
     - 15.4
     - 2.3 mV
   * - M1, M2 and V1 to V3 (rails)
     - 17.2
     - 0.5 mV

M6 holds most of it. The M6 straps carry the current sideways from the stacks under the M9
straps to the M5 straps and the macros, and with M9 straps of each rail 25 um apart that
run is up to 12.5 um of a 0.288 um strap. The M9 straps now come every 12.5 um for each
rail, 1.92 um wide with 1.08 um between VDD and VSS. That halves the M6 run, doubles the
stacks, and puts a strap of each rail within 6.25 um of any bump site. The probe read
13.0 mV on VSS, against 24.6 mV for the old grid with one point a site. Wider M6 straps
(0.576 um, 12.2 mV) or twice as many (10.5 mV) would cost M6 signal tracks, and M8 has no
room for wider straps between the stacks' landing pads (1 um spacing to wide metal). The
M8 and M6 geometry stayed as it was. The straps changed only M9 and the stacks through M7,
so the whole layout was redone from the power stage. The new grid was not judged at
placement and global route in a run of its own before detailed routing. The route stage's
global route left no gcell edge short of free tracks, with 10% of the die above 115% of
its tracks (up to 139%, near x = 153 um), and detailed routing ended with no violation.

Static IR after the change
--------------------------

Sign-off feeds each strap under a pad at a point every 1.6 um over the pad's length
(``flow/bump_sources.py``, 180 points a rail).

.. code-block:: text

   power  total      153.5 mW on the run test=workload, mode func, corner FF
   power  annotated  100 % (at least 95), of 220457 pins
   ir     drop/VDD   1.9304 % (at most 3), 14.9 mV at u_station_5.u_eject_queue.u_macro (333.761, 57.456)
   ir     drop/VSS   1.9397 % (at most 3), 14.9 mV at u_station_2.u_eject_queue.u_macro (101.641, 57.456)
          note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points

.. list-table::
   :header-rows: 1

   * - corner FF
     - block of signoff-sampler
     - block of signoff-closure
   * - VDD drop
     - 3.43%, 26.4 mV
     - 1.93%, 14.9 mV
   * - VSS drop
     - 3.74%, 28.8 mV
     - 1.94%, 14.9 mV

Two more runs of the power and IR checks alone on the same block, with ``[power] corner``
set to TT and to SS in a copy of the configuration, show the drop at the other corners. It
stays under 3% of each corner's supply, but SS, with the lowest supply and the same macro
power, has the least margin.

.. list-table:: Static IR on the block of run signoff-closure, by corner
   :header-rows: 1

   * - corner
     - power (mW)
     - VDD drop
     - VSS drop
   * - FF (0.77 V), run signoff-closure
     - 153.5
     - 1.93%, 14.9 mV
     - 1.94%, 14.9 mV
   * - TT (0.70 V), power and IR alone
     - 150.0
     - 2.32%, 16.3 mV
     - 2.33%, 16.3 mV
   * - SS (0.63 V), power and IR alone
     - 148.6
     - 2.86%, 18.0 mV
     - 2.88%, 18.1 mV

The power comes from the whole workload run (``test=workload``, 2,661 ns at the signed-off
periods, no window set), with the activity of 100% of the pins and the parasitics that
sign-off extracted.

.. list-table:: Power at FF, run signoff-closure
   :header-rows: 1

   * - group
     - mW
   * - clock network
     - 5.5
   * - sequential
     - 7.8
   * - combinational
     - 1.9
   * - macros (Liberty 99.2, fixed 39.0)
     - 138.2
   * - total
     - 153.5
   * - of which leakage
     - 3.1

.. image:: ../doc/images/ir_vss.png
   :alt: Static drop on VSS at FF, blue at 0 mV to red at the 23.1 mV limit
   :width: 100%

The picture shows the drop of every instance supply pin of VSS, the worse rail, from blue at
0 mV to red at the 23.1 mV limit; the white boxes are the macros. It is drawn by
``flow/ir_picture.py`` (``make ir-picture``) from the run's ``ir/VSS.voltage.csv``. The
same picture of the old grid is ``doc/images/ir_vss_sampler.png``.

Bus plan
--------

The plan now counts a port segment's budget from the mean clock arrival, as the port
constraints, the hand-off SDC and sign-off do, with the port register held within 30 ps of
it (*Jarafuel-TSU bus plan*, section Budget for a segment). Its own fault is fixed as well:
the port buffer of a pin over an eject queue went to the far side of the pin, so the
clock-tree stage now moves such buffers towards their logic (751 on this block).

.. list-table:: Task port of a moved station, worst path
   :header-rows: 1

   * - block
     - length (um)
     - wire and repeaters (ps)
     - budget (ps)
   * - signoff-sampler, old rule
     - 146
     - 243
     - 174
   * - signoff-sampler, mean-arrival rule
     - 146
     - 161
     - 323
   * - signoff-closure, mean-arrival rule
     - 104
     - 128
     - 323

``flow/check_bus_plan.py`` passes all 31 segments on this block. The tightest is the
submission input, 271 ps against 285 ps.

Hold at FF
----------

Hold is +6.3 ps at FF in both modes. The ten worst endpoints, by class:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - class
     - endpoint
   * - 6.3
     - scan input
     - ``u_bank1.g_arc[0].u_ready_queue.g_entry[1].value[66]`` SI
   * - 6.8
     - scan input
     - ``u_bank0.c_producer[8]`` SI
   * - 7.2
     - functional, from a port
     - ``u_axi.inject_enable[0]`` D, from ``axi_wdata[0]``
   * - 7.2
     - scan input
     - ``u_bank0.g_port[7].u_receive_buffer.g_entry[1].value[18]`` SI
   * - 7.8
     - scan input
     - ``u_bank0.g_arc[0].u_ready_queue.g_entry[3].value[32]`` SI
   * - 8.0
     - scan input
     - ``u_bank1.g_port[3].u_receive_buffer.g_entry[1].value[10]`` SI
   * - 8.0
     - functional
     - ``u_bank1.q_data[32]`` D, from ``u_bank1.w_data[32]``
   * - 8.1
     - scan input
     - ``u_bank0.g_arc[0].u_ready_queue.g_entry[3].value[31]`` SI
   * - 8.3
     - scan input
     - ``u_bank0.g_arc[0].u_ready_queue.g_entry[3].value[54]`` SI
   * - 8.3
     - scan input
     - ``u_bank0.g_arc[0].u_ready_queue.g_entry[3].value[49]`` SI

Eight of the ten are scan inputs. A chain link runs from one flop's output to the next
flop's scan input with no logic, so its margin is what hold repair leaves, which works to
5 ps at FF in the clock-tree and route stages. The ECO stage found no endpoint under its
5 ps target on this block. The worst SRAM input is +10.3 ps
(``u_bank1.u_record_store_even`` write data) and the worst output +41.9 ps
(``axi_rdata[12]``). On the block of run signoff-sampler the worst was +4.6 ps, also a scan
input.

Equivalence
-----------

Sign-off's comparison of the routed netlist with the RTL still leaves
``u_counters.eject_increment[1]`` and ``[2]`` to 20,000 random cycles. Its solver stops at
its conflict limit on the 16-input count, which the RTL writes as a chain of adders and
synthesis builds as a tree of 11 full adders (266 AND nodes over 19 inputs left). The
project's own proof, ``make equiv-counters``, cuts the counters out of the routed netlist at
the 32 registers that feed them and proves all 275 counter registers against
``tsu_counters`` with those registers free. On this block:

.. code-block:: text

   registers of u_counters: 275
   registers read across the cut: the 32 that tests/counters/boundary.txt names, and no other register or port
   registers paired by name: 275 unpaired: [0, 0] held as the complement by the cell: 275
   verdict: EQUIVALENT (exit 0)

Its bad case, with the sum and carry of one full adder swapped, ends NOT-EQUIVALENT.

Other figures
-------------

- Setup at SS is +78.8 ps, against +37.7 ps on the block of run signoff-sampler.
- The latency run on the routed netlist, in the gate-level simulation from three random
  starts and from all ones, printed ``FIGURE completion_to_ring_cycles 9`` each time.
- Clock skew 36 ps, port-register skew 15.9 ps at SS, clock slew 30.4 ps at TT.
- The own checks passed on this block: reset simulation of RTL and routed netlist, scan
  shift through 16 chains (13,558 flops), cells and floorplan, clock ports, bus plan.

Not checked
-----------

- The DRC deck ran on 71 of the die's 352 windows.
- Glitch power is left out, since the activity comes from a simulation without delays.
- The SRAMs have a typical timing view only, so every path through them is an estimate at
  SS and FF.
