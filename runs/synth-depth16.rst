synth-depth16: first synthesis of the whole block
=================================================

The first synthesis of the complete RTL, at the planned ``READY_DEPTH`` of 16, counted the
cells so that the ready-queue depth could be set. The run synthesized at SS with LVT flops,
LVT and SLVT logic, every register kept, and a late derate of 10% (5% over sign-off's).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (macros included)
     - 41,535
   * - flops
     - 12,446
   * - clock gates
     - 182
   * - standard-cell area
     - 6,341 um2
   * - macro area (Liberty)
     - 8,256 um2
   * - SLVT share
     - 0.7%
   * - worst slack at the 5% derate
     - -21 ps

The worst paths ran from the record stores through the ready-queue bypass and the
injector's take into the ready-queue ``full`` flags. The count lies 13% under the planned
48,000, so the depth went to the top of its range (run synth-depth24).
