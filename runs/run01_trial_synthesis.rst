Run 1: trial synthesis and the tap count
========================================

The first full synthesis ran on the complete RTL (all four lanes, shell and
twelve macros) with flat Yosys synthesis and ABC mapped for speed. Counts
leave out the synthesis buffers and ties, as the size limit does.

.. list-table::
   :header-rows: 1

   * - DERIV_TAPS
     - cells
     - source
   * - 3
     - 43,845
     - full synthesis (run 2)
   * - 4
     - 47,892
     - full synthesis
   * - 5
     - about 54,100
     - estimate: 4 plus the per-lane step between 4 and 5 from lane-level synthesis

Each tap adds one 8x16 product per lane and widens the window correlation,
about 1,550 cells per lane. The requirement asks for the value nearest the
planned 32,000 cells within 3 to 5, so the RTL is built at 3. The design
remains about 37% above the plan. Most of the excess is the forwarding
storage (about 540 flops per lane for the carried bases and write copies) and
multipliers that are larger than the plan assumed. No function was added or
removed to move the count, and the count stays under the limit of 64,000.

What was not run: a full synthesis at DERIV_TAPS 5.
