route-depth24: first pass through stitching, clock trees and routing
====================================================================

The placed ``READY_DEPTH`` 24 design (43,379 synthesized cells, 13,586 flops) went through
scan stitching, clock trees, repair at both corners, global and detailed routing, fill and
the GDS merge. Setup is at SS and hold at FF unless the table says otherwise, in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold SS
     - hold FF
     - other
   * - clock trees and repair
     - +64.3 / 0
     - +13.6
     - +5.0
     - 2,656 hold buffers; clk insertion 322 to 349, skew 27
   * - global route, before repair
     - +43.8 / 0
     - +3.1
     - -23.5 / -110
     - overflow 0; 12% of the die over 115% demand
   * - global route, after repair
     - +78.5 / 0
     - +23.7
     - +8.6
     - overflow 0
   * - detailed route and repair
     - +93.6 / 0
     - +18.4
     - +6.2
     - 0 router violations
   * - sign-off slack check (extracted)
     - +109
     - +14.6
     - +5.9
     - 53,862 cells, 57.0% utilization

Sign-off's ``slack``, ``electrical``, ``placement`` and ``routing`` groups passed on this
database (``--only``), and a separate ``--only clocks`` run passed: clk mean arrival 329 ps
and aclk 334 ps at SS, skew 56 ps, port skew 19 ps, clock slew 30 ps. DRC, LVS, power and
IR were not run here.

Several problems were found and fixed on the way:

.. list-table::
   :header-rows: 1

   * - problem
     - fix
     - before, after
   * - ``scan_en`` held at 0 in the functional constraints left the shift paths into SI
       without hold repair; freeing it timed ``scan_en`` at 850 MHz (setup -1,032 ps)
     - the flow frees ``scan_en`` for hold and takes its setup out of repair, since the
       shift mode times it at 10 ns
     - 16,745 cells resized, then 4,400
   * - the aclk tree came out at 88 ps against about 305 ps for clk, though the clocks
       exchange data directly
     - buffers at the aclk root until its mean insertion matches clk's
     - matched within 5 ps
   * - hold repair inserted 10,439 buffers after the tree, most on shift paths and SRAM
       inputs
     - delay cells allowed in hold repair only, chains reordered by leaf cluster after the
       tree, SRAM clock pins two levels up the register tree
     - about 3,600 hold buffers
   * - 310 ports drove or received logic with no buffer
     - port buffers at the start of the clock-tree stage
     - electrical group passes
   * - the flow's extracted FF hold read -0.9 ps
     - one round of post-route repair
     - +7.6 ps

The whole chain takes about 7.5 minutes on eight threads: stitching 1 s, clock trees 64 s,
routing 279 s, GDS 89 s. The cell count after layout (53,862) is above the synthesized
43,379 because of about 3,600 hold buffers and 1,800 port buffers.
