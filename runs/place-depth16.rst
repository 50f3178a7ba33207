place-depth16: first placement on the designed floorplan
========================================================

The floorplan, power grid, scan swap and timing-driven placement ran on the first
synthesized netlist (41,888 cells, ``READY_DEPTH`` 16). The die came out at
429.03 x 71.55 um (6.00:1) with a starting utilization of 0.500.

Setup met at SS with ideal clocks: the worst clk path had +36.2 ps, from
``u_station_12.slot_valid`` to ``u_bank1.g_arc[1].u_ready_queue.full``, and the worst aclk
path +595 ps. Global placement ended at an overflow of 0.0985, and ``check_placement`` was
clean. One hold path read -7.7 ps before the clock tree, which the tree and hold repair
will change.

.. list-table:: Density by region after placement
   :header-rows: 1

   * - region
     - density
   * - bank band
     - 0.457
   * - unit columns 0 to 7
     - 0.372 to 0.522
   * - west logic
     - 0.319

The bank band stayed under the 55% that finding R9 of the design review asks for.
