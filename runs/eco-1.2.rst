Run eco-1.2: STEER_MASK in the metal layers of release 1.1
==========================================================

Release 1.2 adds STEER_MASK to release 1.1 without touching its base layers. ``make base``
rebuilds release 1.1's routed block from commit 4edad3b, and the ECO stages of
``tools/backend.mk`` turn it into the release 1.2 block: ``flow/steer_eco.py`` writes the patch
at named nets of the base netlist and maps it onto the spare cells, ``flow/steer_eco.tcl``
makes the connections, ``flow/held_route.py`` and ``flow/held_route.tcl`` route the changed nets
with every other net held as special wiring and splice their wiring back, and
``flow/steer_final.tcl`` writes the database, netlist and parasitics. The figures below are
those of the build of commit 1038b8a, whose stages took 2.8 s (connections), 20 s (held
route, 4 threads) and 7.5 s (database and extraction). Timing figures marked "layout timer"
are the layout tool's own, with the routed parasitics (``make eco-report`` and the session
scripts of the trials); sign-off's figures are those of run signoff-1.2 and, for the trials,
of ``signoff run --only timing`` on the build named.

How the nets were found
-----------------------

Only register names survive synthesis, so the patch's nets were found by their logic
function. ``flow/eco_netlist.py`` reads the base netlist with the kit's Liberty functions and
evaluates it over random register and port values, 512 at a time. A net whose values equal
those of a function written over the same registers is that function. The allowance gate of
each unit is the AND of the load edge with ``snapshot <= THRESHOLD`` (16 nets, an AND2 for 13
units, an OR2 or AO221 of the complements for units 2, 5 and 7). Three units' bit 6 takes the
edge through an AND4 or OR4 of its own, found when the equivalence check first failed on
``u_sampler.allowance[13]``, ``[62]`` and ``[104]``. The read mux's default arm, ``_019901_``,
also covers words 7, 11 and 15, whose bits 5 and 4 pick among them in the mux. It matched
word 3 under the first, correlated address values, and failed the equivalence check on all 16
read-data bits. The patch now qualifies it with those two bits, and the search draws every
address bit on its own.

Three ways to the function
--------------------------

The specification's first form of the function was per unit: the fallback and the retarget
looked at the mask bit of the offered unit. Three layouts were built before the function
took its final, per-arc form.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - attempt
     - patch
     - outcome (setup at SS, layout timer)
   * - 1, per unit
     - four eight-way multiplexers of mask bits on the offer registers (28 AOI22 and OAI22
       cells), a multiplexer for the retarget, four slot-bit corrections
     - -1,947.8 ps. Only 10 of the 96 AOI22 and OAI22 spares lie within 30 um of the
       sampler, so multiplexer cells went up to 150 um away, and the loads on the offer
       registers put 730 ps slews into the sampler's offer loop.
   * - 2, per arc, unregistered
     - the OR of each arc's eight mask bits gating the fallback terms and
       ``retarget_now``, then (second build) the slot's unit bits instead of ``retarget_now``
     - -513 ps, then -325 ps. The OR of bits spread over 150 um arrives some 700 ps after the
       clock, and ``retarget_now`` has 108 ps of slack in release 1.1. The slot correction
       added 95 to 130 ps to the insertion path instead.
   * - 3, per arc, registered
     - each arc's OR into a spare flop on ``clk`` beside its injector (clusters 6 and 7);
       the flags gate ``retarget_now`` at its source and the banks' usable flags
     - +24.2 ps after placement work (below)

The per-arc function keeps the invariant: no untargeted task goes to a masked unit after the
allowance load. It costs an arc with a masked unit its fallback, so untargeted work reaches
that arc's unmasked units only by allowance until the next snapshot. *Jarafuel-TSU
specification*, section Steering, states this.

Spare cells
-----------

The patch takes 214 of the 768 spares, in 21 of the 48 clusters. The other 554 stay tied,
and the committed spare map lists them; every standard cell still lies within 22.7 um of a
cluster (``make check-spares``).

.. list-table:: Spares by type
   :header-rows: 1

   * - type
     - spares
     - used
     - left
   * - SDFHx1
     - 48
     - 18
     - 30
   * - AOI22x1
     - 48
     - 16
     - 32
   * - OAI22x1
     - 48
     - 10
     - 38
   * - AOI21x1
     - 48
     - 16
     - 32
   * - OAI21x1
     - 48
     - 12
     - 36
   * - NAND2x1
     - 96
     - 27
     - 69
   * - NOR2x1
     - 96
     - 29
     - 67
   * - INVx1
     - 96
     - 27
     - 69
   * - BUFx2
     - 48
     - 21
     - 27
   * - XOR2x2
     - 48
     - 19
     - 29
   * - XNOR2x2
     - 48
     - 19
     - 29
   * - TIEHIx1, TIELOx1
     - 96
     - 0
     - 96
   * - all
     - 768
     - 214
     - 554

By cluster (cluster: cells used): 0: 14, 1: 14, 2: 14, 3: 14, 4: 14, 5: 13, 6: 11, 7: 7,
8: 8, 9: 8, 24: 14, 25: 14, 26: 14, 27: 14, 28: 11, 29: 11, 30: 9, 31: 5, 32: 3, 33: 1,
34: 1. ``build/eco/patch_cells.csv`` lists every cell with its spare, and
``flow/steer_eco.py`` stops with an error when a kind has no free spare left, before
anything is routed.

By function: mask register 51 (16 flops, 16 AOI22, 16 buffers on the flops' outputs and 3
repeaters for the far flops); write data path 26 (9 port buffers, a buffer after release
1.1's weak port buffer of bit 5, and 16 inverting delay stages); write decode and response
26; read-back and read response 46; allowance gates 20; arc flags 19 (two flops); fallback
gates 11; retarget gates 4; clock branch 9 buffers; scan links 2 inverters. NAND2, NOR2 and
INV roles also take AOI21, OAI21, OAI22 and NAND2 spares with inputs tied or joined, and
buffers take XOR2 and XNOR2 spares with one input tied. A port's buffer is always a BUFx2:
sign-off's electrical check wants a buffer between a port and logic, and an XOR2 there failed
it (below).

The spares beside the AXI slave are used up: clusters 0 to 4 and 24 to 27, beside the AXI
pins, the read data register and the sampler, have all 14 of their logic spares in use, and
only their TIEHI and TIELO cells are left; clusters 5, 28 and 29 have 1 to 3 left.

Placing the patch on the spares
-------------------------------

Sign-off's electrical check on the first complete build (run signoff-eco2 below) failed on
20 pins of the patch at SS, up to 446 ps against the 320 ps limit, and 3 at TT: x1 and x2
spares drove 110 to 220 um of wire. The greedy assignment, nearest free spare first, had
used up the spares around the AXI slave early and sent later cells across the die: a
write-enable buffer 100 um from its flops, hold delay cells 155 um from theirs, the
strobe's port buffer at x = 194 um for a pin at x = 0. ``flow/steer_eco.py`` now places the
patch in four steps, each checked with the layout timer's slews on a rebuild:

1. Each mask flop takes the spare flop nearest a point two thirds of the way to its unit's
   allowance gate from its read data register, one flop a cluster, with exchanges of two
   flops' spares while the sum of distances falls. The assignment by name order had put
   unit 8's flop at x = 163 um, its allowance gate near x = 36 um, and that path was the
   worst (-1.0 ps at SS).
2. The greedy assignment follows, then a local search in a fixed order: a cell moves to a
   free spare, or swaps with another cell whose spare its kind can use, wherever that lowers
   the sum over the patch's nets of the net's bounding box plus 20 times the part of it
   beyond the driver's wire budget (60 um for x1 drivers, 95 um for x2, 150 um for ports
   and stronger cells; a net of release 1.1 that gains a load counts its old loads too).
   Flops and the cells held to a flop's cluster stay, and so do the cells on ``clk`` paths
   that one instance places (allowance, fallback and retarget gates): letting them move took
   setup at SS to -58.5 ps. The aclk cells that one instance places keep a pull towards it.
3. Drivers for the long nets that remain: a second buffer on a mask flop's far loads where the
   flop lies more than 90 um from its allowance gate (units 10, 12 and 13); a buffer after
   ``u_sampler.first_ok[0]``, an x1 register 90 um from bank 0's gate; an x2 inverter (an
   XNOR2 with one input tied) for the read word decode's four quarters, with an INVx1 for the
   read response beside it.
4. Hold delays for the write data are inverting stages beside the flop (OAI22 with inputs
   tied first, then INV), four for the flops of the latest leaf (two left hold at -4.1 ps at
   SS) and two for units 0 and 1, where a delay cell of its own had lain 155 um away.

A price of this placement stays with the integrator: the write-data port buffers sit where
the search found BUFx2 spares, 28 to 210 um from their pins, so the pins present up to 43.5
fF in the SS Liberty model (*Jarafuel-TSU integration notes*, section Release 1.2). Their
paths meet the port budgets with the specification's driving cell.

The assignment draws nothing at random and runs in a fixed order: builds with
``PYTHONHASHSEED`` 1 and 2 wrote the same patch byte for byte.

.. list-table:: Builds on the way to the slew limit
   :header-rows: 1
   :widths: 36 16 16 32

   * - build
     - setup at SS
     - hold at SS / FF
     - patch pins over 300 ps at SS (worst)
   * - first complete build, greedy assignment (signoff-eco2: 20 pins over 320 ps)
     - +30.7 ps
     - +15.2 / +8.2 ps
     - not counted (461 ps)
   * - local search, cells that one instance places fixed
     - -1.0 ps
     - +21.3 / +7.5 ps
     - 25 (385 ps)
   * - same, every such cell free to move
     - -58.5 ps
     - +18.2 / +8.0 ps
     - 18 (373 ps)
   * - flops by their loads, repeaters for far flops, clk-path cells fixed
     - +34.9 ps
     - +2.6 / +7.7 ps
     - 2 (349 ps)
   * - buffer after ``first_ok[0]``, port buffers also on XOR2 and XNOR2
     - +11.6 ps
     - +3.5 / +8.6 ps
     - 4 (337 ps)
   * - x2 inverter for the read word decode, four hold stages (signoff-eco3)
     - +12.8 ps
     - +2.2 / +8.6 ps
     - 0
   * - port buffers on BUFx2 alone again (signoff-eco4, commit 1038b8a)
     - +20.7 ps
     - +3.8 / +8.6 ps
     - 0

Setup, hold and slews in this table are the layout timer's, in the functional mode; the
slews count the patch's pins and the pins on its nets. Six more builds between these rows are not
listed: the first, with the write-enable buffers ranked ahead in the greedy assignment, read
464 ps at worst; the first local search read 457 ps; the search with every such cell free, before it
counted the old loads of release 1.1's nets, read -74.4 ps of setup; the flops placed by their loads before the repeaters read 485 ps and hold
-8.1 ps at SS; an x2 inverter for each half of the read word decode read 387 ps; and the x2
inverter for all four quarters with two hold stages read hold -4.1 ps at SS. Run
signoff-eco3 passed the slew limits and failed the electrical check's port buffers item
(``6 ports meet logic with no buffer or pad between: axi_awaddr[3], axi_wdata[10], ...``),
since an XOR2 with one input tied is logic to sign-off; the port buffers went back to BUFx2
alone. Run signoff-eco4 (``signoff run signoff/tsu.toml --only timing`` on that build)
passed parasitics, electrical (13 of 13), slack (36 of 36), corners, exceptions,
constrained, clocks (16 of 16) and sdc, with setup +40.0 ps and hold +7.2 ps.

Clock branch of the mask flops
------------------------------

The 16 mask flops take one spare flop a cluster, in clusters 0 to 5, 8, 9 and 24 to 31,
from x = 8 to 163 um. Their clock is a branch of spare buffers tapped on ``aclk_delay7129``,
after the second of the nine ``aclk`` delay buffers: one root buffer beside the chain
(cluster 0), one buffer a row, and six leaf buffers, a west, middle and east third of each
row. No release 1.1 leaf is loaded. ``make eco-report`` gives each flop's clock arrival and
slew against the mean of release 1.1's ``aclk`` registers, at each corner:

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 24 10 24

   * - bit
     - cluster
     - leaf
     - SS arrival (vs mean), slew
     - TT slew
     - FF arrival (vs mean), slew
   * - mean
     -
     -
     - 335.8 ps
     -
     - 194.1 ps
   * - 0
     - 26
     - top west
     - 326.3 (-9.5), 56.6
     - 37.2
     - 169.1 (-25.0), 27.4
   * - 1
     - 24
     - top west
     - 327.5 (-8.3), 56.7
     - 37.5
     - 170.4 (-23.7), 27.8
   * - 2
     - 0
     - bottom west
     - 357.6 (+21.8), 63.1
     - 41.7
     - 182.0 (-12.1), 31.0
   * - 3
     - 25
     - top west
     - 326.5 (-9.3), 56.6
     - 37.2
     - 169.3 (-24.8), 27.4
   * - 4
     - 28
     - top middle
     - 319.7 (-16.1), 59.5
     - 39.4
     - 162.0 (-32.1), 29.1
   * - 5
     - 4
     - bottom middle
     - 349.2 (+13.4), 72.9
     - 48.3
     - 171.5 (-22.6), 35.8
   * - 6
     - 3
     - bottom middle
     - 352.1 (+16.3), 73.9
     - 50.0
     - 174.4 (-19.7), 38.0
   * - 7
     - 29
     - top middle
     - 319.1 (-16.7), 59.4
     - 39.2
     - 161.4 (-32.7), 28.9
   * - 8
     - 1
     - bottom west
     - 356.0 (+20.2), 62.8
     - 41.2
     - 180.4 (-13.7), 30.3
   * - 9
     - 2
     - bottom west
     - 355.8 (+20.0), 62.8
     - 41.2
     - 180.2 (-13.9), 30.3
   * - 10
     - 9
     - bottom east
     - 347.7 (+12.0), 32.3
     - 21.0
     - 179.8 (-14.3), 15.6
   * - 11
     - 27
     - top middle
     - 322.0 (-13.8), 60.1
     - 40.3
     - 164.3 (-29.9), 30.4
   * - 12
     - 31
     - top east
     - 330.9 (-4.9), 71.7
     - 47.4
     - 170.0 (-24.1), 35.0
   * - 13
     - 8
     - bottom east
     - 347.8 (+12.0), 32.3
     - 21.0
     - 179.9 (-14.2), 15.6
   * - 14
     - 30
     - top east
     - 328.7 (-7.1), 71.4
     - 46.9
     - 167.9 (-26.2), 34.2
   * - 15
     - 5
     - bottom middle
     - 348.0 (+12.2), 72.7
     - 48.0
     - 170.4 (-23.7), 35.3

At SS the flops lie 16.7 ps early to 21.8 ps late against the mean, at FF 12.1 to 32.7 ps
early, and their clock pins' slew is at most 50.0 ps at TT (sign-off's clock slew limit is
60 ps). The tap moves the mean of release 1.1's 19 ``aclk`` registers from 325.5 to 335.8 ps
at SS and from 189.3 to 194.1 ps at FF (layout timer).

The near leaves' delay is mostly cell delay and scales with the corner like the delay chain,
while the far leaves' wire delay does not, so one tap cannot match both corners: the flops
are early at FF, where an early capture clock costs setup margin that the AXI paths have
(they are timed over a full ``aclk`` period), rather than hold. The two arc flags take the
``clk`` leaf nearest to them. Sign-off's clocks check, which holds the registers at ports near
their mean arrival, passed (16 of 16 items, run signoff-1.2).

Clock branch trials, on the way: one root in the middle of the row with four leaves left
leaf slews of 220 ps; three roots on three chain taps loaded the chain with 75 um of stubs and
moved the release 1.1 ``aclk`` mean by +69 ps; a root 36 um from the chain moved it by +19 ps.

THRESHOLD[0] and the worst setup path
-------------------------------------

The 87 ps hold cell ``hold8412`` on ``u_axi.threshold[0]``'s output now drives only the
read-back term of ``axi_rdata[0]`` (through one spare inverter). The sampler's inverter
``_050443_`` and buffer ``rebuffer1013`` take the register output directly, and release 1.1's
worst path, from that register into the allowances, no longer sets the slack.

The new worst setup path at SS (+40.0 ps in run signoff-eco4) starts at arc 0's flag
register (``spare_06_SDFHx1_0``, on ``clk`` leaf 169), passes the two spare gates that
qualify injector 0's ``retarget_now`` (a NOR2 and an inverter, 68 ps with the flag's own
118 ps clock-to-output into them) and the injector's retarget buffer ``rebuffer3997``, and
ends in the sampler's ``u_sampler.second_position[1]``. Its cause is those two spare stages at
the head of release 1.1's injector-to-sampler path, which had 108 ps of slack.

Routing of the changed nets
---------------------------

The patch connects 765 pins and creates 214 nets. 353 nets change: the new ones, the
existing nets that gain or lose a pin, and the tie nets of the used spares. 340 of them have
two pins or more and were routed, with no violation on a routed net and every pin joined,
while 55,053 nets were held. The splice found every other net's wiring equal to the patched
DEF's.

A held net is special wiring and has no non-default rule, so in the first complete build
the router laid new wires at minimum spacing beside the clock wires, whose rule (CTS_NDR_0)
asks 42 to 64 nm: ``axi_wdata[15]`` ran 35 um along the ``clk`` port net at 32 nm on M6, and 251
clock nets gained a new neighbour. The coupling raised every ``clk`` buffer's arrival by a
median 10.5 ps at SS and the ``clk`` registers' mean from 314.8 to 327.2 ps, and the views
check failed: ``no reference register of clk lies within 5.0 ps of the mean``.
``flow/held_route.py`` now widens the clock nets' wires on M4 to M7 in the scratch DEF alone,
by 1 nm a side on M4 and M5 and 40 nm on M6 and M7, which brings the technology's wide-metal
spacing (72 nm) to bear and keeps the two tracks beside each clock wire free. The router then
marks the widened held shapes against each other (56,376 markers, none of them naming a
routed net); ``flow/held_route.tcl`` counts only violations that name a routed net or no net,
and the splice compares the held nets in the same widened form. With it the ``clk`` buffers'
arrivals move by a median 0.3 ps against release 1.1, and the hand-off Liberty's ``clk``
insertion by 0.15 ps at SS, 0.12 ps at TT and 0.10 ps at FF.

Both checks of the held route were seen to fail on a bad input. ``make
check-held-route-cases`` runs the count of ``flow/held_route_drc.tcl`` on three reports: one
with violations between held nets alone (none counted), one with a routed net among the
sources and one naming no net (each counted); with the count broken to ignore every source,
the two last cases failed (``held_route_cases: 3 cases, 2 failed``). And a copy of the
router's scratch DEF with one held net's wire lengthened by 0.2 um (``net7210`` on M5) made the
splice stop: ``held_route splice: 1 unlisted nets differ from build/eco/patched.def:
net7210``.

The changed nets' new wires lie on M2 (2,196 segments), M3 (2,560), M4 (1,649), M5 (2,150),
M6 (693) and M7 (191), with vias V1 (1,059), V2 (2,636), V3 (1,578), V4 (1,356), V5 (963) and
V6 (378); M1 changes under the V1 landing pads and where the old wiring of the changed nets
is removed. M8, V8 and M9, which carry the supply straps, are held by sign-off's frozen
check, and V7 holds only supply vias. The masks that change are therefore M1 to M7 and V1
to V6.

Frozen check, bad case
----------------------

``layers = ["M8", "V8", "M9"]`` in ``[frozen]`` compares wires, vias and fill on those layers
with the start DEF. A copy of the patched DEF with one VDD strap on M9 moved by 0.2 um
(``build/frozen-bad``) failed it: ``fail layer/M9: 1 changes: VDD (wire 1920 new at 430.28
1.071)``, with the other six items passing. The setting therefore holds special wiring too.
