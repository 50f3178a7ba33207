release-2.0: the block rebuilt from a fresh clone, its sign-off, and release 1.2 from its commit
================================================================================================

Run release-build-2.0
---------------------

A fresh clone of commit b3a1aad, with ``build/`` linked to an empty folder under ``/var/cache``,
ran ``make handoff THREADS=8`` in 11.5 minutes: synthesis, the layout to GDS with the hold ECO
stage, and the hand-off views. The views check passed (17 of 17). Its routed ``final.def``,
``final.v`` and ``final.spef`` equal those of run signoff-2.0's build byte for byte, and its
eight text views equal ``views/``.

Run release-2.0
---------------

The same clone was brought to commit 0497bd7, which adds the exact mask_single case of the
testbench, run records and the main figures in ``runs/signoff.csv``, so ``make signoff
THREADS=8`` rebuilt nothing and went on to the whole sign-off run and the project's own
checks.

The run took 30 minutes and ended:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      8 of 8 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    2 of 2 items passed
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN tsu (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, faults

``lock`` had nothing to compare in the clone's folder, which has no locked copy beside it;
CI's run compares it (``PASS lock 2 of 2``). ``record`` passed with the figures within 2% of
``runs/signoff.csv``, and the one open item is the goal on the masked workload. The project's
own checks then passed:

.. code-block:: text

   reset_sim: PASS on RTL, and on build/layout/final.v
   scan_shift: PASS, 16 chains, 13730 flops
   bus_plan: PASS, 31 segments within budget
   PASS  slvt_share: 2.9% of 55905 cells are SLVT (L 54309, SL 1596), limit 25%
   11 passed, 0 failed                        (cells and floorplan)
   verdict: EQUIVALENT (exit 0)               (event counters, 275 registers)
   verdict: NOT-EQUIVALENT (exit 1)           (its bad case, as required)
   PASS  reach: 55137 standard cells, farthest load_slew5548 at 21.4 um from one of 48 clusters

The clock-port report gave the ``clk`` port registers at most 29.3 ps from the mean at SS
(``u_station_3.read_pointer[4]``) and 17.2 ps at FF, and the ``aclk`` port registers within
0.7 ps.

``signoff run signoff/tsu.toml --release`` was not run: it cannot pass while
``signoff/pending`` lists the masked workload's goal.

Run release-1.2-rebuild-2.0
---------------------------

A fresh clone checked out at commit 9820b5b (release 1.2), with ``build/`` linked to an empty
folder, ran ``make handoff THREADS=8`` in 16.7 minutes: ``make base`` rebuilt release 1.1's
routed block from commit 4edad3b, and the ECO stages wrote the release 1.2 block. The views
check passed (17 of 17), the eight committed text views came out byte for byte equal to
``views/`` of commit 9820b5b, and the routed ``final.def`` equals that of run release-1.2's
build. Release 1.2 therefore still builds from its commit.

.. code-block:: text

   PASS  clock_insertion/ss: min/mean/max clk registers 260.8/290.6/331.4 ps; clk macros 230.4/259.1/310.3 ps; aclk registers 295.2/313.6/336.1 ps, clock-tree arcs agree
   PASS  handoff: 11 views present and not empty
   17 passed, 0 failed
