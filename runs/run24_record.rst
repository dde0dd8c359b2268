Run 24: A0, B0 and B1 with spares, recorded
===========================================

Run 24 ran ``make signoff SIGNOFF_FLAGS=--record NUM=8`` at 28d7bd9 (B1's
routing step at d89696f) in run 23's build folder, whose stages up to the
closing round were unchanged: it ran A0 from the trim round, with the
weak-driver buffers and the supply connection of 28d7bd9, then B0 from its
start, then B1. It wrote the rows of ``runs/signoff.csv`` for ``wpc``,
``wpc_b0`` and ``wpc_b1``.

A0
--

``SIGNOFF PASS wpc: 29 passed``. The trim round buffered the three drive-1
gates on its failing paths (the ``nand3_1`` into 51.0 fF, a ``nand3_1`` into
36.3 fF and a flop's ``Q`` into 157.8 fF) and repaired to +0.020 ns; the
extracted database reads +0.014 ns.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (run 22)
     - run 24
   * - setup WNS, slow
     - +0.005 ns
     - +0.014 ns
   * - hold WNS, fast (40 ps)
     - +0.043 ns
     - +0.057 ns
   * - standard-cell area
     - 901,407 um2
     - 917,526 um2
   * - power on the workload, typical
     - 22.79 mW
     - 23.64 mW (7.80 in the clock network)
   * - clock insertion, skew (sign-off)
     - 2.09 ns mean, 0.385 ns
     - 2.16 ns mean, 0.413 ns
   * - static IR drop
     - 0.09%
     - 0.11%
   * - DRC, LVS, antenna, equivalence
     - clean, pass
     - clean, pass

The area rose by 16,119 um2: the spares 8,622, their tie cells 1,387, setup
repair 2,734, electrical repair 1,253, the clock network 841 (the spare flops
are 44 more sinks) and hold cells 507 (``scripts/area_by_class.py``). The
spares draw 263 uW on the workload, 1.1% of the block, all of it in the 44
clocked flops (sign-off's ``power/instances.tsv``).

B0
--

The ECO (1,851 s) and its two trim rounds (1,673 s and 899 s; the second
found no path under its margin) ended at setup +0.028 ns and hold +0.055 ns at
fast on their own extraction, with every spare where A0 put it. Sign-off
failed two items:

* ``electrical``: one pin over the 0.9 ns core transition limit at slow in
  both modes, ``wire37026/A`` at 0.915 ns. The trim rounds repair slew 15%
  under the limit on their estimate, and the routed net came out longer.
* ``goals``: 920,055 um2 of standard cells against 920,000. B0 adds 2,529 um2
  to A0 (90 hold cells, 1,467 um2), and A0 now leaves it 2,474.

Both stand in ``signoff/pending``. A trial of ``repair_timing
-recover_power`` on the B0 database, to win back area on paths with slack,
stopped the tool (signal 11) and was not pursued in this run.

B1
--

B1 was being built when this record was written.
