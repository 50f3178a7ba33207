release-1.0-budget: where the block of release 1.0 spends its cells, area and power
====================================================================================

The block of release 1.0 is the one that run release-build made from a fresh clone of
commit e23c56c and that run release-1.0 signed off. Layout takes its 44,241 synthesized
standard cells to 55,074, and their area from 6,838.5 to 8,788.0 um2. At FF on the workload
the block draws 153.5 mW, of which the logic outside the macros draws 15.2 mW. This record
shows where those cells, that area and that power go, so that a later block can be set
against it table by table.

``flow/block_budget.py`` reads the synthesized netlist, the routed netlist and DEF, the
kit's LEF views and, where given, the per-instance power table of a sign-off run. It
follows each clock port through buffers and clock gates to its flops and SRAM clock pins,
which gives the clock network and the gating of every flop. Tie cells are known by their
LEF class, and every other cell that layout adds by the name prefix that its stage gives
it. A cell that matches none of these is listed, and the script then exits 1, because the
causes must add up to the layout count less the synthesized one. A cell that keeps its
name under another master is a scan swap, a resize or a Vt swap. The numbers below come
from one run of it on the build of run release-build:

.. code-block:: text

   python3 flow/block_budget.py --synth build/synth/tsu.v --final build/layout/final.v \
       --def build/layout/final.def --floorplan build/layout/floorplan.def \
       --power build/signoff/tsu/power/instances.tsv --figures build/signoff/tsu/report.json \
       --stages build/layout/place.def build/layout/cts.def build/layout/groute.def \
       build/layout/routed.def --logs build/layout/logs --run release-build --json budget.json

``make budget`` runs the same on the build folder. On the 55,000 cells it takes 29 s.

.. code-block:: text

   PASS  def: 55098 netlist instances in the DEF with the same master, 5839 taps and 327747 fill cells besides
   PASS  unclassified: every added cell has a cause
   PASS  closure: layout 55074 - synthesis 44241 = 10833 cells, causes 10833, residue 0 cells and 0.00 um2
   PASS  floorplan: the routed DEF keeps the rows of the floorplan
   PASS  clocks: 13558 flops on aclk, clk, 42 SRAM clock pins, 1248 cells on the clock network
   PASS  power: 388684 instances in the table, the same names and masters as the DEF
   PASS  figures: clock 5.544 against 5.544 mW, sequential 7.754 against 7.754 mW, combinational 1.933 against 1.933 mW

The power table names the same 388,684 instances as the routed DEF, fill and taps included,
each with the same master, so it was written for this block.

Cells
-----

.. list-table:: Cells that layout adds to synthesis, run release-build
   :header-rows: 1

   * - cause
     - name
     - cells
     - area (um2)
     - stage that adds them
   * - clock tree of clk
     - ``clkbuf_*``
     - 1,008
     - 136.3
     - clock tree
   * - SRAM clock drivers (on clk)
     - ``clock_macro_driver_*``
     - 24
     - 5.3
     - clock tree
   * - clock tree of aclk
     - ``clkbuf_*``
     - 8
     - 1.3
     - clock tree
   * - aclk root delay
     - ``aclk_delay*``
     - 10
     - 1.0
     - clock tree
   * - input port buffers
     - ``input*``
     - 645
     - 50.5
     - clock tree
   * - output port buffers
     - ``output*``
     - 1,112
     - 81.1
     - clock tree
   * - hold cells
     - ``hold*``
     - 3,892
     - 246.5
     - clock tree 2,009, route 1,883
   * - repair buffers
     - ``rebuffer*``
     - 3,124
     - 273.0
     - placement 2,758, clock tree 301, route 65
   * - slew and capacitance buffers
     - ``load_slew*``
     - 137
     - 14.5
     - placement 53, clock tree 40, route 44
   * - rebuilt logic
     - ``remap*``
     - 167
     - 16.1
     - clock tree 157, route 10
   * - tie cells
     - ``<load>_<n>``
     - 1,027
     - 44.9
     - placement
   * - buffers and inverters removed
     -
     - -181
     - -16.9
     - 
   * - logic removed
     -
     - -140
     - -13.5
     - 
   * - layout less synthesis
     -
     - 10,833
     - 840.0
     - residue 0

The stage is the first of the stage DEFs that holds the cell. Most repair buffers come from
the repair that timing-driven global placement runs. Of the 181 synthesized buffers and
inverters that are gone, 113 went in placement, 62 in the clock tree stage and 6 in the
route stage. The 140 synthesized gates that are gone all went in the clock tree stage,
where 157 of the rebuilt cells appear. No ``eco_port_*`` or ``eco_hold_*`` cell is in this
block, because the ECO stage found no endpoint under its target. Placement gave each
constant pin a tie cell of its own. With one tie cell from synthesis, 1,023 of them hold
the 1,024 write-mask pins of the 16 eject queues, and the other 4 hold flop inputs of the
sampler.

.. list-table:: Synthesized cells under another master, run release-build
   :header-rows: 1

   * - change
     - cells
     - area (um2)
   * - scan swap (``DFFHQNx1`` to ``SDFHx1``)
     - 13,310
     - +970.3
   * - scan swap, then resized or Vt swapped
     - 248
     - +24.5
   * - resized, same Vt
     - 1,392
     - +74.8
   * - resized and Vt swapped
     - 367
     - +39.6
   * - Vt swap (``_L`` to ``_SL``)
     - 581
     - 0
   * - other function (``INVx4`` to ``CKINVDCx16``)
     - 1
     - +0.3

Of the 1,949.6 um2 that layout adds, the scan swap takes 994.8, the added cells 840.0 and
the resizes 114.7. Hold cells are the largest cause by count, 35% of the 11,154 cells added,
but the repair buffers take more area.

Utilization
-----------

We count utilization as the standard-cell area (no macros, taps or fill) over the rows less
their taps, which is the free area that global placement works with. The rows are cut
around each macro and its 2 um halo, so the core's 30,530.6 um2 splits into 8,426.9 um2 of
macros, 3,818.9 um2 of halos and cut row ends, and 18,284.8 um2 of rows, of which the taps
take 170.3 um2. The 8,788.0 um2 of standard cells fill 48.5% of the remaining 18,114.5 um2.
With cells, taps and macros over the whole core, as the run list counts it, the figure is
56.9%.

Hold cells
----------

Each hold cell is judged by what its chain finally drives, following the chain through
other hold cells and through plain buffers and inverters. A chain that ends on a flop's
scan input is a scan input, one that ends on a macro pin an SRAM input, and one that starts
at an input port or its buffer or ends at an output port or its buffer is a port chain. All
others (flop D and SE pins, gates) are functional. The 80 cells whose chains reach endpoints
of more than one class count under the first of these in that order.

.. list-table:: Hold cells by class, run release-build
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - power (uW)
     - endpoints
   * - scan input
     - 2,217
     - 137.6
     - 15.1
     - 1,451
   * - SRAM input
     - 729
     - 43.9
     - 65.6
     - 591
   * - port
     - 371
     - 28.4
     - 1.4
     - 443
   * - functional
     - 575
     - 36.6
     - 8.1
     - 534
   * - all
     - 3,892
     - 246.5
     - 90.3
     - 3,019

By master the 3,892 cells are ``HB1xp67`` 2,962, ``HB2xp67`` 568, ``HB3xp67`` 243,
``HB4xp67`` 71, ``BUFx2`` 39 (two of them SLVT), ``BUFx4`` 8 and ``BUFx6f`` 1, all LVT
but those two. They sit in 2,754 chains. More than half of them pad scan inputs, where a
chain link has no logic to give it delay. On the workload the scan-input cells draw 6.8 nW
each and the SRAM-input cells 90 nW each, and all hold cells together draw 0.6% of the
logic power.

Power
-----

.. list-table:: Power at FF on the workload, run release-build (mW)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock tree of clk
     - 1,008
     - 1.437
     - 3.061
     - 0.001
     - 4.500
   * - SRAM clock drivers
     - 24
     - 0.162
     - 0.544
     - 0.000
     - 0.705
   * - clock tree of aclk and its root delay
     - 18
     - 0.019
     - 0.009
     - 0.000
     - 0.028
   * - clock gates
     - 198
     - 0.261
     - 0.045
     - 0.005
     - 0.311
   * - **clock network**
     - 1,248
     - 1.879
     - 3.659
     - 0.006
     - 5.544
   * - **sequential** (flops)
     - 13,558
     - 7.519
     - 0.214
     - 0.022
     - 7.754
   * - hold cells
     - 3,892
     - 0.026
     - 0.063
     - 0.001
     - 0.090
   * - port buffers
     - 1,757
     - 0.019
     - 0.081
     - 0.001
     - 0.102
   * - other logic, ties included
     - 34,619
     - 0.373
     - 1.345
     - 0.022
     - 1.741
   * - **combinational**
     - 40,268
     - 0.419
     - 1.490
     - 0.024
     - 1.933
   * - **logic** (all but the macros)
     - 55,074
     - 9.817
     - 5.362
     - 0.053
     - 15.231
   * - macros, from their Liberty models
     - 24
     - 96.108
     - 0.020
     - 3.094
     - 99.221
   * - macros, fixed power of the limits
     - 
     - 
     - 
     - 
     - 39.000
   * - total
     - 
     - 
     - 
     - 
     - 153.452

The groups equal the clock, sequential and combinational figures of the sign-off run to the
microwatt, and the table with the fixed 39.0 mW of the macros gives its 153.452 mW. The
logic total is 15.231 mW (153.5 less 138.2 gives 15.3 from the rounded figures). Half of the
logic power is in the flops and more than a third in the clock network. The 24 SRAM clock
drivers draw 0.7 mW, as much as about 160 tree buffers of clk. Each drives the clock pins of one
macro, 25 fF each in the macros' Liberty models against 0.54 fF for a scan flop's clock pin.

Clock gating
------------

The block has 198 clock gates, none behind another. Each clocks 19 to 83 flops through the
tree buffers behind it (median 64). Of the 13,558 flops, 8,878 (65.5%) are behind a gate
and draw 0.12 uW each on the workload, 1.03 mW in all. The 4,680 free-running flops draw
1.44 uW each, 6.72 mW in all, so they take 87% of the flop power.

.. list-table:: Largest groups of free-running flops, run release-build
   :header-rows: 1

   * - register
     - flops
     - power (mW)
   * - ``u_station_*.slot_body``
     - 1,136
     - 1.708
   * - ``u_bank*.u_pending.map``
     - 1,024
     - 1.416
   * - ``u_bank*.context_valid``
     - 512
     - 0.660
   * - ``u_counters.counter_value``
     - 256
     - 0.356
   * - ``u_injector_*.slot_body``
     - 142
     - 0.220
   * - ``u_bank*.u_pending.summary``
     - 128
     - 0.177
   * - ``u_station_*.occupancy``
     - 112
     - 0.156
   * - ``u_sampler.snapshot``
     - 112
     - 0.155
   * - ``u_sampler.allowance``
     - 112
     - 0.154

The first three groups hold 2,672 flops and 3.8 mW, more than half of the free-running
flops' power.

Self-test
---------

``python3 flow/block_budget.py --self-test tests/cases/budget`` (``make
check-budget-cases``) runs four small blocks. The clean one must pass, and each of the
others must fail on the item that its netlist names.

.. code-block:: text

   PASS  clean passes, expected pass
         FAIL  def: 1 mismatches: _1_ is INVx2_ASAP7_75t_SL in the netlist, INVx1_ASAP7_75t_L in the DEF
   PASS  netlist_against_def fails on def, expected def
         FAIL  power: not the table of this block: 1 DEF instances missing, 1 others, 0 with another master (hold3, hold7)
   PASS  power_of_another_block fails on power, expected power
         FAIL  unclassified: 1 cells: spare4 (BUFx2_ASAP7_75t_L)
         FAIL  closure: layout 10 - synthesis 5 = 5 cells, causes 4, residue 1 cells and 0.07 um2
   PASS  unclassified fails on unclassified, closure, expected unclassified

Not checked
-----------

- A cell that layout adds and a later stage resizes counts under its cause with its final
  master. Its own resize is not counted among the resizes, which cover synthesized cells
  only.
- The cause of an added cell other than the clock network and the ties rests on its name.
  The stage DEFs confirm where each group first appears, but not which command placed it.
- Areas are the LEF outlines. The macros' 8,426.9 um2 is not the figure that synthesis
  reports for them.
- The power is that of the sign-off run, under the same limits as in run signoff-closure.
  Glitch power is left out, and the macros' power is their Liberty figure and a fixed amount.
