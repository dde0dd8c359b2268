Run 8: setup repair at placement and fanout trees without weak buffers
======================================================================

RTL of 0bc1128 (registered same-pattern match in both accumulate loops, EST
from pre-negated products), flow of 47dd151 without its SDC and clock-tree
changes. Three causes of run 7's placed -5.6 ns were removed:

- Placement ran no setup repair. It now runs ``repair_timing -setup`` on the
  legalized cells, as the clock-tree stage does.
- ``repair_design`` built the fanout trees, the reset trees among them, from
  ``sg13g2_buf_1``. With the weak buffers held back it first picked
  ``sg13g2_dlygate4sd3_1``, which is also a buffer, and the reset path read
  -6.3 ns; the delay cells are now held back with them until hold repair.
- The accumulate loops started at the write address and ran through an 8-bit
  compare fanned out over the select (the RTL change above).

Placement, against run 7::

   run 7  place slow: setup WNS -5.584 TNS -2623.10 ns
   run 8  place slow: setup WNS -0.659 TNS  -119.79, hold WNS -0.495 TNS -80.74 ns
   run 8  place fast: setup WNS  2.948 TNS     0.00, hold WNS -0.197 TNS -38.37 ns

The same flow on the RTL before 0bc1128 gave -0.966 ns, so the RTL change
is worth about 0.3 ns. Recovery and the reset paths now pass with 0.5 ns
and more. The worst paths are spread over every pipeline stage of the lane,
not one loop. After the clock tree and its repair, by stage (worst
endpoint, slow)::

   MUL  product_est       -1.070     COR  correlation_step  -1.198
   EST  err               -0.663     STEP delta_s_acc       -0.854
   ACC  coef_write_data   -0.648     ERR  square_cor        -0.785

At the synthesis netlist, without wires, the same stages have 1.2 to 2.4 ns
of slack, so placement costs about 2 ns everywhere. Two causes showed in
the paths. The lane trees were 10 to 11 buffers deep (3.6 ns at slow), and
err and square_cor of one lane were clocked 0.40 ns apart. And each
lane's error register sat toward the lanes that read it, 1.7 ns of wire
from its own statistics. 47dd151 gives each lane its own and a peer copy of
the error, and a tree of ``sg13g2_buf_16`` and ``sg13g2_buf_8`` every
300 um, which is 5 to 6 buffers deep with 2.7 ns of insertion.

Hold repair after the tree inserted 987 buffers, most of them on scan
inputs between branches of the deep tree, and took 0.27 ns of setup
(-0.928 before it, -1.198 after). Not run: global route. The run was
stopped after the clock tree.
