================================
Jarafuel-TSU integration notes
================================

``tsu`` is a flat ASAP7 hard block that sits in the strip between a cluster's two rows of
eight execution units. Its 6:1 outline is derived in *Jarafuel-TSU specification*, section
Floorplan, and stays an estimate until the first synthesis fixes the cell area and the
outline is frozen. Ports, registers and reset behaviour are specified in *Jarafuel-TSU
interface*.

Views
=====

The Makefile builds every view from the final routed block.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - content
   * - GDS
     - full layout, merged with the kit's cells and the 24 SRAM macros
   * - LEF
     - abstract with the outline, signal pins on their edges, the VDD and VSS pins on M9,
       and obstructions over every layer outside the pins
   * - Liberty
     - timing model of the block's ports at SS (0.63 V, 100 C) and FF, functional mode.
       Arcs through the SRAMs rest on the kit's typical macro model with a 10% derate, so
       they are estimates
   * - netlist
     - Verilog of the routed block, scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one file for each mode, ``func`` and ``shift``, with the clocks and port budgets below

Pins
====

Sides and layers follow *Jarafuel-TSU specification*, section Pins and layers. Unit N
of the north row and unit N + 8 of the south row share unit column N, counted from the
west. Each unit's 100 pins lie inside its column, 2 um clear of the column's ends, as one
ordered group:

#. ``uN_task_valid``
#. ``uN_task_data[0]`` to ``uN_task_data[63]``
#. ``uN_task_ready``
#. ``uN_cpl_valid``
#. ``uN_cpl_data[0]`` to ``uN_cpl_data[31]``
#. ``uN_cpl_ready``

The west edge carries the submission port (130 pins), the AXI4-Lite port (106), the
clocks, resets and scan ports (37). ``clk`` and ``aclk`` lie within 1 um of the middle of
the edge, where the clock trunk starts, and the pin placer orders the rest. The LEF gives
every pin's position.

That is 800 pins on each long edge and 273 on the west edge. The east edge has none.

Clocks and modes
================

The clocks and their periods are listed in *Jarafuel-TSU specification*, section Clocks,
modes and test. The cluster's clock controller must divide ``aclk`` from the core clock
with rising edges aligned at the block's pins. The block has no synchronizers and times
every path between the two clocks as synchronous, so any skew between the two pins beyond
the clock uncertainty must be agreed first.

In the ``func`` mode ``scan_en`` is held low. In the ``shift`` mode ``scan_en`` is high and
both clock pins take the shift clock. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``,
and every scan cell inverts (specification, section Clocks, modes and test). Chain lengths
come with the netlist after stitching. Clock gates are open while ``scan_en`` is high.

Resets
======

``rst_n`` (core) and ``aresetn`` (AXI) are synchronous and active low, each sampled on
its own clock at the west edge, so they can come from any logic synchronous to that
clock. Either may be asserted alone. The timing of each in edges and its outcome at the
ports are given in *Jarafuel-TSU interface*, section Resets. After a core reset the ports
stay not ready while the banks clear their counters, and the units and the control core
must wait for ready.

Power
=====

VDD and VSS are the block's M9 straps of its M8 and M9 mesh, and M8 and M9 carry no
signals. The block's static IR drop is judged with ideal sources where the cluster's bumps
would land, on the grid assumed in *Jarafuel-TSU specification*, section Power grid, which
also gives the limit, the macro powers and the block's estimated power. The cluster's grid
must feed the M9 straps at those sites. If the cluster's own grid drops part of the supply
before it reaches them, the limit has to be shared between the two levels, and the block
then needs a smaller one.

Timing at the ports
===================

The outside delays and the budgets that they leave inside are derived in *Jarafuel-TSU
specification*, section Timing budgets at the ports. The SDC models every input as driven
by a ``BUFx4_ASAP7_75t_L`` and every output as loading 5 fF. In the ``shift`` mode every
port has half the shift period outside. Unit and AXI ports are registered at the pins.
