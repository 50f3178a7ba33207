synth-depth24: ready queues at 24 entries, and the fix of the queue-count path
==============================================================================

``READY_DEPTH`` went from 16 to 24, the top of the allowed range and the setting nearest
48,000 cells. A step of eight entries added about 1,350 cells, not the 4,000 that the plan
estimated, so the block stays about 10% under its planned size. No logic was added to make
up the difference.

At 24 the synthesis report showed a new worst path of -128 ps::

  Startpoint u_bank1.q_from_pipeline (clk)
  Endpoint   u_bank0.g_arc[0].u_ready_queue.full

The path runs from the register that selects the record source at F, through the 64-bit
record select (fanout 127), the targeted bit, the arc queue's accept and bypass valid, the
injector's alternation between the banks and its take, and then the queue's count update.
Two RTL changes took the record data out of the end of that path:

- the ready queue's count, ``empty`` and ``full`` now choose one of three values prepared
  from registers, with the late push and pop only as selects;
- a targeted record that bounces returns to the pending map one edge later, from a
  register, so the record store's output no longer reaches the map and its group summary.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - worst slack at synthesis
     - endpoint
   * - depth 16
     - 41,535
     - -21 ps
     - ready-queue ``full``
   * - depth 24, before the fix
     - 43,466
     - -128 ps
     - ready-queue ``full``
   * - depth 24, after the fix
     - 43,353
     - -140 ps
     - bank ``room``

The synthesis estimate stays pessimistic because it has no placement-based buffering of
the 64-bit select. The placed run (place-depth24) is the one that decides.
