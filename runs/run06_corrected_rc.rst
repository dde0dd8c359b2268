Run 6: the flow with extraction-correlated wire RC
==================================================

The same RTL and floorplan as run 4, with the fixes of run 5 (commit 6e1e0ee).
With the kit platform's correlated wire RC, the flow's own timing now shows
what sign-off saw. Placement repair added about 10,300 buffers and resized
4,251 cells (+2.4% area) for slew and capacitance, and setup at slow fell::

   place slow: setup WNS -6.232 TNS -3190.38, hold WNS -0.480 TNS -73.31 ns
   cts slow: setup WNS -2.328 TNS -1229.33, hold WNS -0.181 TNS -2.59 ns
   cts fast: setup WNS 2.422 TNS 0.00, hold WNS -0.146 TNS -3.13 ns

The worst path after placement runs from the derivative-response
configuration register in band B (``u_regs/shift[21]``) through a chain of
``sg13g2_buf_1`` fanout buffers across the corridor into a lane 1 product in
band A (4.4 ns before the multiplier starts), then through the 8x16 product
(8.4 ns with the placed wires). The configuration is static while the engine
is enabled, so a lane-local copy of it removes the corridor from that path;
the product itself needs its operands and partial products kept close
together in the band. Neither is done yet.

The run was stopped after the clock tree to place run 7.
