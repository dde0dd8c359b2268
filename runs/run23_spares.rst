Run 23: A0 with spare cells and the revision tie cells
=======================================================

A0 gets spare cells for metal fixes and an ID revision byte held on tie
cells (doc/plan.rst, Spare cells and metal fixes). This run built A0 with both
from a fresh build folder at 8 threads (e701e2c for synthesis, 828a7f9 to
global placement, 4bf245f from the place stage on) and started ``make
signoff``; the sign-off and the B0 build were stopped once the A0 figures
showed two misses, which 28d7bd9 fixes (run 24).

Spares
------

The spares stage placed 44 groups of 14 cells, 616 cells and 8,622 um2, one
at the logic centroid of each tile. From every logic cell to its nearest
group the distance is 103 um at the median, 197 um at the 99th percentile and
275 um at most (``reports/spares.rpt``). The place stage first stopped on the
spares' placement status (``setPlacementStatus FIXED``: the database's name
for a fixed cell is FIRM, 4bf245f) and was run again. The picture marks the
spares in black (``runs/final.png``, from run 24's final A0 database; the
spares are fixed, so they stand where this run put them).

Synthesis counted 50,338 cells (47,288 without buffers and ties), against
50,343 for release 1.1: the revision byte now reaches the read logic on eight
tie nets, one pin each, instead of folded constants.

Stages
------

Flow timer at slow, setup WNS / TNS and hold WNS (ns), against release 1.1
(run 19, whose stage reports run 22 repeated byte for byte):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1
     - run 23
   * - global placement
     - -57.12 / -31,477, -0.525
     - -57.32 / -32,035, -0.513
   * - placement
     - -0.195 / -0.81, -0.514
     - -0.087 / -0.27, -0.524
   * - clock tree
     - -0.197 / -3.20, +0.049
     - -0.216 / -3.33, +0.025
   * - global route, repaired
     - -0.119 / -0.44, -0.161
     - -0.087 / -0.38, -0.142
   * - routed, extracted
     - -0.222 / -1.56, -0.114
     - -0.134 / -0.49, -0.191
   * - closing round, repaired
     - -0.001 / 0.00, +0.113
     - -0.025 / -0.03, +0.121
   * - trim round start (extracted)
     - -0.070 / -0.11, +0.101
     - -0.112 / -0.22, +0.109
   * - trim round, repaired
     - +0.025 / 0, +0.153
     - -0.112 / -0.22, +0.128
   * - final, extracted (B0 start figures)
     - +0.005 (sign-off)
     - -0.095 / -0.18, +0.110

Global route now hands detailed routing -0.087 ns, inside the -0.1 ns aimed
at since release 1.1.

Misses
------

* Setup. The trim round found 5 endpoints under its margin and repaired none
  of the worst two (``RSZ-0062``). Both run from ``shift_copy[9]`` of lane 3
  into ``u_update.correlation_step[17:16]``; 0.61 ns of the path is one
  ``sg13g2_nand3_1`` (``_11738_``) driving 51 fF of wire to a drive-8
  buffer, at 0.705 ns of slew. The kit has no stronger NAND3, and the
  resizer's buffer move found no gain on its estimate. The final database
  read -0.095 ns at slow on its own extraction (2 endpoints).
* Supply pins. Sign-off's grid check failed on 1,176 supply pins on no net:
  the 572 spare gates and the 16 revision tie cells. ``global_connect`` skips
  a dont_touch cell (``ODB-0383``, a warning in every stage log from the
  spares on), and those cells are dont_touch.

Every other check that the stopped sign-off finished passed on this
database: lock, design, size, structure (the spares and ties need no
listing), placement, antenna, crossings, bench, equivalence with the
spares in, parasitics and electrical. The rest did not run.

Fix
---

28d7bd9 gives the trim round a step before its repair: each drive-1 gate on a
path under the margin that loads more than 30 fF gets a drive-4 buffer at its
pin. On this run's closing database that step buffered 3 gates and the round
repaired to +0.020 ns (a trial at 4 threads that stopped after the repair).
The fill stage now lets dont_touch cells go while ``global_connect`` runs.
Run 24 reran A0 from the trim round.
