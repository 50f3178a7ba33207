place-depth24: placement at READY_DEPTH 24
==========================================

The same floorplan and placement scripts ran on the 43,353-cell netlist. Setup met at SS
with ideal clocks: the worst clk path had +103.7 ps (endpoint ``u_bank1.room``), and the
worst aclk path +545 ps (``axi_araddr`` into the read-data register). Global placement
ended at an overflow of 0.0999. The bank band was 48.2% dense, and the unit columns
between 38.8% and 53.4%. The design's area after placement was 16,764 um2, 55% of the
core, taps and buffers included.

Placement took 52 s on six threads. This run decided the depth: 24 entries meet timing
at placement, within the period with margin, so the setting stands.
