Run 10: collision bypass from registers
=======================================

Commit a589ed7, otherwise as run 9. In run 9 the worst placed paths ran from
a lane's collision flag (``u_forward.collision_mul``) through three levels of
fanout buffers and a 32-bit select, then over the broadcast into another
lane's products::

   run 9   collision_mul -> product_est (lane 0 to lane 1)   -0.549 ns

A read that meets a port B write now loads zero into the read data register,
and the written word comes from a register of its own, so the broadcast
word is the OR of two registers. The clear sits on the SRAM read path, which
had 0.85 ns to spare after placement (``coef_read``, run 9). Placement::

   run 9   place slow: setup WNS -0.549 TNS -11.94, hold WNS -0.507 ns
   run 10  place slow: setup WNS -0.367 TNS  -1.98, hold WNS -0.497 ns
   run 10  place fast: setup WNS  3.681 TNS  0.00, hold WNS -0.203 ns

The placed design is now within 5% of the 7.30 ns period at slow, with scan
flops, clock gates, OCV and uncertainty in and ideal clocks (the placement
hold misses are repaired after the tree). The worst path is the broadcast
itself, from lane 1's read data register across the macro rows into lane 3's
third product (-0.367 ns), and the next group runs from the configuration
copies into the correlation (-0.261 ns).
