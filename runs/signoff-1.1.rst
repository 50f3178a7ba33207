signoff-1.1: the whole sign-off run of the release 1.1 block
=============================================================

The block was built from commit 1730a7c with ``make handoff`` on eight threads and judged by
``signoff run signoff/tsu.toml --record``. Against release 1.0 it carries the ring slot
gating in the RTL, chains cut again in clock-tree order, hold repaired once on global routes
with padding only under the margin, an ECO stage that aims at 10.5 ps at FF, release 1.0's
outline and pins, and 768 spare cells. The run took 35 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       3 of 3 items passed      pins, pin_order, outline: 0 changes against release 1.0
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed      VDD 1.9197 %, VSS 1.9286 % (at most 3), 14.8 mV
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tsu: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. The frozen check compares
the block with ``signoff/release-1.0.def``, the extract of release 1.0's routed DEF, and its
figures count every cell as added because the extract holds only the outline, one macro and
the pins.

Figures
-------

.. list-table:: Sign-off figures, release 1.0 (run signoff-closure) and release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack at SS, func (ps)
     - +78.8
     - +19.6
   * - hold slack at FF, func and shift (ps)
     - +6.3
     - +8.1
   * - scan shift setup at SS (ns)
     - +4.46
     - +4.42
   * - clock skew, port-register skew (ps)
     - 36, 15.9
     - 58, 22.3
   * - power at FF (mW): clock network, sequential, combinational
     - 5.54, 7.75, 1.93
     - 5.30, 6.42, 1.87
   * - logic power, all but the macros (mW)
     - 15.23
     - 13.59
   * - power at FF, whole block (mW)
     - 153.5
     - 151.8
   * - static IR at FF, worst rail
     - 1.94%
     - 1.93%, 14.8 mV
   * - static IR at TT and SS, power and IR alone
     - 2.33%, 2.88%
     - 2.33% (16.3 mV), 2.87% (18.1 mV)
   * - placed standard cells
     - 55,074
     - 53,239
   * - standard-cell area (um2), spares included
     - 8,788.0
     - 8,768.7
   * - wire length (um)
     - 606,217
     - 644,742

The TT and SS rows come from two runs of the power and IR checks alone on the same build,
with ``[power] corner`` set to TT and to SS in a copy of the configuration (runs tt-1.1 and
ss-1.1, 148.7 and 147.6 mW). The worst drop lies at the eject queues of units 3 and 5 at
every corner.

The power by group comes from the instance table of the power check, grouped by ``make
budget``; it adds up to the check's 151.8 mW with the macros' 99.2 mW from Liberty and the
fixed 39.0 mW of the limits. Logic power is 10.8% below release 1.0's. The latency runs of
gate-level simulation on the routed netlist report 9 cycles from completion to the ring,
as the RTL does.

Cells and area
--------------

``make budget`` on this block (excerpt):

.. code-block:: text

   Standard cells: synthesis 43975, layout 53239 (+9264), macros 24
     hold cells                                 1344      110.1
     hold cells, ECO stage                       183       10.7
     spare cells                                 768       86.8
   Area: standard cells 6833.5 um2 after synthesis, 8768.7 um2 placed (no macros, taps or fill)
     spare cells 86.8 um2; standard cells without them 8681.9 um2
   Hold cells: 1527 in 1107 chains, serving 1522 endpoints
     scan input       116 cells      7.5 um2   0.001 mW    110 endpoints
     SRAM input       510 cells     36.7 um2   0.035 mW    436 endpoints
     port             467 cells     42.2 um2   0.014 mW    460 endpoints
     functional       434 cells     34.4 um2   0.005 mW    516 endpoints
   Clock gating: 216 gates, 10156 of 13558 flops gated (74.9%)

Hold cells went from 3,892 to 1,527 (61% fewer), and standard-cell area without the spares
from 8,788.0 to 8,681.9 um2. Scan inputs took 2,217 cells in release 1.0 and 116 now.

Run signoff-1.1-first
---------------------

The same block before the ECO target was raised (commit e272e05, ECO target 7.5 ps) also
ended SIGNOFF PASS with 30 checks, but with hold +5.1 ps at FF, under release 1.0's +6.3 ps.
The ECO session, which times FF alone with the flow's extraction, read +8.0 ps there, so no
cell was added. The worst ends were ring slot bodies into eject queues and injector slots,
which sign-off's extraction read about 3 ps tighter. The ECO target rose by 3 ps to 10.5 ps
(commit 1730a7c), which added 183 delay cells and gave +8.1 ps in this run. Its setup slack
was +19.1 ps.

Setup margin
------------

Setup at SS fell from +78.8 to +19.6 ps. The worst path runs from the AXI register
``u_axi.threshold[0]`` (aclk) into ``u_sampler.second_position[4]`` (clk). Hold repair put an
``HB4xp67`` on the register's output, which also feeds the AXI read-back path that needed the
padding, and that cell takes 87 ps at SS on the setup path:

.. code-block:: text

   0.3238 ^ u_axi.threshold[0]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_L)
   0.3831 v u_axi.threshold[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
   0.4702 v hold8412/Y (HB4xp67_ASAP7_75t_L)
   0.5262 v rebuffer1013/Y (BUFx2_ASAP7_75t_SL)

The margin is positive in both modes at every corner, and no check fails on it. Moving that
cell to the read-back branch is left for a later release.

Not checked
-----------

As in release 1.0: the DRC deck ran on 71 of the die's 352 windows; the SRAMs have typical
timing views only, so paths through them are estimates at SS and FF; glitch power is left
out; sign-off's comparison with the RTL rests ``u_counters.eject_increment[1]`` and ``[2]`` on
20,000 random cycles, which the project's own proof of the counters covers; LVS traced metal
and vias to the cells' pins without extracting devices.
