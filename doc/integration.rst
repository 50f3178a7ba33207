================================
Jarafuel-TSU integration notes
================================

``tsu`` is a flat ASAP7 hard block that sits in the strip between a cluster's two rows of
eight execution units. The die is 435.40 x 72.63 um, with a core of 433.24 x 70.47 um
(261 rows) inside a 1.08 um margin. The outline is derived from the synthesized area in
*Jarafuel-TSU specification*, section Floorplan, and run signoff-sampler was laid out on
it.
Ports, registers and reset behaviour are specified in *Jarafuel-TSU interface*.

Views
=====

``make handoff`` builds every view of the routed block under ``build/layout/``, checks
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
       same file serves every corner
     - ``final.spef``
   * - SDC
     - one file for each mode, ``func`` and ``shift``, as the timer holds the constraints
       of ``constraints/`` on the routed block, with every port budget tied to the clock
       reference pin that it resolved there
     - ``tsu_func.sdc``, ``tsu_shift.sdc``
   * - LEF
     - abstract with the outline, signal pins on their edges, the VDD and VSS pins on M9,
       and obstructions over every layer that the block uses
     - ``tsu.lef``
   * - Liberty
     - timing model of the ports in the ``func`` mode at SS, TT and FF. The SRAMs have
       only the kit's typical model, so arcs through them are the same estimate in every
       corner. The model carries no OCV derate on its clock-to-output arcs. Each clock
       pin has ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which span the
       clock insertion to every register and SRAM clock pin. The opening comment gives
       the minimum, mean and maximum insertion of each clock, for the registers and the
       SRAMs apart and without OCV derate like the arcs
     - ``tsu_ss.lib``, ``tsu_tt.lib``, ``tsu_ff.lib``
   * - pin order
     - every signal pin in the order of section Pins, with its direction, edge, layer,
       centre and width
     - ``tsu_pins.csv``

``flow/check_views.py`` checks the views against each other on every build: pin edges,
the netlist's ports, every port in every Liberty file, setup, hold and clock-tree arcs for
both clocks, the clock insertion against those arcs, the corner order of the
clock-to-output delays, and the pin order against the LEF and against section Pins.

Every text view opens with a line that names the script that wrote it. The LEF, Liberty,
SDC and pin order files are kept in ``views/`` of the repository. ``make views-commit``
copies them there from a build whose views pass the check, and the sign-off command fails
when they differ from the views that it finds built. Written twice from one routed
database, the views are the same byte for byte.

Pins
====

Unit pins are on M5 and M7 on the long edges, and the west edge pins are on M4 and M6.
In run signoff-sampler the units of columns 0 to 3 came out on M7 and those of columns 4 to
7 on M5, and the west edge had 159 pins on M4 and 114 on M6. Unit N of the north row and
unit N + 8 of the south row share unit column N, 54.16 um wide and counted from the west.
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
the west edge, where the clock trunk starts. The pin placer orders the other 271 pins for
wire length, so their order is not fixed and can change with any new layout. The east edge
has no pins.

``tsu_pins.csv`` gives every signal pin of the routed block in its order, the north edge
first, then the south and west edges, each from west to east or from south to north. A row
holds the pin's name, direction, edge, layer, centre (x and y) and width along the edge, in
um. The LEF gives the same pins with their shapes.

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

VDD and VSS are the block's M9 straps, which run across the strip, 1.6 um wide, with one
VDD and VSS pair every 25 um (19 straps of each net in the abstract). They belong to the
block's M8 and M9 mesh, and M8 and M9 carry no signals. The block's static IR drop is
judged with ideal sources where the cluster's bumps would land, on the grid assumed in
*Jarafuel-TSU specification*, section Power grid, which also gives the limit, the macro powers and the
block's estimated power. The cluster's grid must feed the M9 straps at those sites. If
the cluster's own grid drops part of the supply before it reaches them, the limit has to
be shared between the two levels, and the block then needs a smaller one.

Timing at the ports
===================

The outside delays and the budgets that they leave inside are derived in *Jarafuel-TSU
specification*, section Timing budgets at the ports. The SDC models every input as driven
by a ``BUFx4_ASAP7_75t_L`` and every output as loading 5 fF. In the ``shift`` mode every
port has half the shift period outside. Unit and AXI ports are registered at the pins.
