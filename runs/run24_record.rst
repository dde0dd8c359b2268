Run 24: A0, B0 and B1 with spares, recorded
===========================================

Run 24 ran ``make signoff SIGNOFF_FLAGS=--record NUM=8`` at 28d7bd9 (B1's
routing step at d89696f) in run 23's build folder, whose stages up to the
closing round were unchanged: it ran A0 from the trim round, with the
weak-driver buffers and the supply connection of 28d7bd9, then B0 from its
start, then B1. It wrote the rows of ``runs/signoff.csv`` for ``wpc`` and
``wpc_b0``; B1's sign-off was not reached. One make call during run
23 had stamped the place stage with a trial patch in the working tree; once
the files were back, the stamp was computed again and matched the one the place
database was built with, so only that database's date was set past its stamp,
and the place stage was not run again.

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
fast on their own extraction. ``scripts/eco_report.py`` counts 138 cells
added (0.23%; 90 delay cells, 14 diodes, 34 buffers), 31 moved (0.05%) and 70
resized, and all 616 spares with their masters and places as A0 has them.
Sign-off failed two items:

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

The change script (under a minute) found the decodes by function: the
register page write, idle (and its inverse), the STEP word (and its inverse)
and the register page (and its inverse), one net each. It took 16 spares and
changed 44 nets; the two revision tie nets left without a load were removed.

.. list-table::
   :header-rows: 1

   * - use
     - spare
     - distance from its target (um)
   * - FREEZE register
     - ``spare_b1_r0_c04_sdfrbpq_1_0``
     - 172 from ``u_regs/step_s[0]``
   * - STEP write decode (NAND2, NOR2), load select (MUX2), inverted FREEZE
     - ``spare_b1_r0_c04`` group
     - 6 to 20
   * - read of bit 16 (two NOR2, AND2, OR2)
     - ``spare_b1_r0_c05`` group
     - 90 to 121 from the ``access_rdata[16]`` driver
   * - update gates of lanes 0 to 3 (AND2)
     - ``b0_r0_c01``, ``b0_r1_c05``, ``b1_r0_c01``, ``b1_r1_c08``
     - 41, 121, 84, 158 from each ``update_step``
   * - FREEZE to the lanes (BUF8), to lanes 0 and 1, to lanes 2 and 3
     - ``b1_r0_c04``, ``b0_r0_c03``, ``b1_r1_c04``
     - 16, 140, 201

Bits 0 and 1 of the revision byte moved to the other cell of their pair.

B1's routing was stopped before it saved. Pin access over the whole block,
at 8 threads beside B0's sign-off, took about 30 minutes, and the detailed
router's passes left 401, 142, 135 and then 0 violations (47 minutes); the
router moves neighbouring wires to clear them. The antenna check then found 2
nets over the ratio, which five rounds of jumpers did not mend, and the step's
second detailed route (pin access again) was stopped there. A diode would be a
new cell, so the likely mend is a spare buffer near each long net's gate; the
two nets were not named before the stop. B1's GDS, extraction, sign-off, own
checks, report of masks and views did not run.

A first way of routing, with every unchanged net held as fixed
special wires so that only Via1 to Metal3 would change, left 971 violations
after its first pass on a trial of the same change on run 23's routed A0; on
release 1.1's B0 a one-net change routed that way in two minutes and changed
only Via1, Metal2, Via2 and Metal3 (``scripts/b1_report.py``), against 40
rerouted nets and every layer from Metal1 to Metal5 without the hold.
