Run 4: clock tree and global route without overflow
===================================================

The placed database of run 3 went through the clock tree, hold and setup
repair at slow and fast, and global routing with antenna repair. With the
lanes kept in their bands the global router finished with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          376276        148530           39.47%             0 /  0 /  0
   Metal3          383129        188537           49.21%             0 /  0 /  0
   Metal4          510081         51573           10.11%             0 /  0 /  0
   Metal5          671402        152370           22.69%             0 /  0 /  0
   Total          1940888        541010           27.87%             0 /  0 /  0

against 15,233 in run 2. Timing from the flow's estimate after repair::

   cts slow: setup WNS 0.015 TNS 0.00, hold WNS 0.114 TNS 0.00 ns
   cts fast: setup WNS 3.419 TNS 0.00, hold WNS 0.031 TNS 0.00 ns
   groute slow: setup WNS 0.019 TNS 0.00, hold WNS 0.133 TNS 0.00 ns
   groute fast: setup WNS 3.392 TNS 0.00, hold WNS 0.030 TNS 0.00 ns

``scripts/check_clock.py`` on the tree (estimated parasitics, both modes)::

   func   slow   clk        5178     1.950    2.138   0.188
   func   fast   clk        5178     0.865    0.954   0.089
   check_clock PASS: insertion under 3 ns, skew under 0.7 ns

and ``scripts/check_hold_cells.py``::

   hold cells 989, 16150.0 um2 of 839635.4 um2 standard-cell area (1.92%)

The flow's own ``report_clock_skew`` prints 1.4 ns, because with both corners
loaded it pairs the fast corner's earliest arrival with the slow corner's
latest; the figures above are per corner.

Not run on this database: sign-off extraction. The setup margin of 19 ps at
slow rests on the flow's wire estimate.
