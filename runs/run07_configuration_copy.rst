Run 7: placement with the lane-local configuration copy
=======================================================

Commit a317f6b (the RTL of 1ed1d4f), otherwise as run 6. The configuration
path is gone from the top of the list::

   place slow: setup WNS -5.584 TNS -2623.10, hold WNS -0.509 TNS -88.15 ns
   place fast: setup WNS 2.050 TNS 0.00, hold WNS -0.209 TNS -42.03 ns

against -6.232 and -3190 in run 6. The worst path is now the statistics
accumulate of lane 1, from the write-address register through the
same-pattern compare, the select and the saturating adds to the statistics
0 write data (12.1 ns at slow). Its nets carry 50 to 180 fF and are driven
through chains of ``sg13g2_buf_1`` fanout buffers, so the loop's cells sit far
apart in the band. Clustering each lane's forwarding and accumulate logic
beside its statistics macros, and stronger fanout buffers in repair, are the
next steps. After the clock tree and its repair::

   cts slow: setup WNS -1.736 TNS -830.85, hold WNS 0.063 TNS 0.00 ns
   cts fast: setup WNS 2.372 TNS 0.00, hold WNS -0.032 TNS -0.09 ns

The run was stopped there. Not run: global and detailed routing.
