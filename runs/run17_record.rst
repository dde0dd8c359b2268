Run 17: make signoff from a clean checkout of 45959b7
====================================================

``make signoff SIGNOFF_FLAGS=--record NUM=8`` in a fresh clone of 45959b7
with an empty build folder: the first whole build with the area and power
work of runs 14 and 16 (shared tie cells, sized local clock trees, estimates
fitted to the extraction, setup repaired at global route) and with one closing
round on the routed database in place of release 1.0's three.

A0 flow
-------

Stage times (``build/wpc/logs/runtimes.txt``), 8,136 s to GDS against
release 1.0's 11,760 s::

   synth 67 s, floorplan to grid 15 s, gplace 296 s, place 997 s, cts 449 s,
   groute 273 s, route 1870 s, antenna 1502 s, close 2615 s, fill 33 s,
   gds 21 s

Synthesis, placement, the tree and global routing repeat run 16 to the line.
Setup at slow, flow timer, each stage on its own parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - run 17 WNS / TNS (ns)
     - run 13 WNS / TNS (ns)
   * - place
     - placement estimate
     - -0.195 / -0.81
     - -0.073 / -0.09
   * - cts
     - placement estimate
     - -0.197 / -3.20
     - -0.135 / -2.66
   * - groute, before repair
     - global-route estimate
     - -0.347 / -5.53
     - -1.004 / -187.71
   * - groute
     - global-route estimate
     - -0.119 / -0.44
     - -0.998 / -187.37
   * - close, start
     - extraction of the routed database
     - -0.235 / -1.55
     - -0.412 / -3.54
   * - close, repaired
     - extraction, changed nets estimated
     - -0.099 / -0.10
     - +0.001 / 0
   * - final
     - sign-off
     - -0.069 / -0.145
     - +0.031 / 0 (after two more rounds)

Global route now reads within 0.12 ns of the extraction at the worst endpoint,
against 0.59 ns before, and detailed routing started at -0.119 ns with no
overflow (the target was -0.1 ns). The closing round stopped at -0.099 ns:
``repair_timing`` resized and swapped pins but could buffer almost nothing on
routed nets (RSZ-0062, 8 buffers), and the 346 nets that it changed routed
longer than their estimate.

A0 sign-off
-----------

``SIGNOFF FAIL wpc``. Every check but two passed, with cell area 899,895 um2
(goal 920,000) and power 22.78 mW on the workload (goal 28.5). The two misses
are what the closing round's reroute changed::

   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 16 pins over; worst g_lane[2].u_lane/_16131_/A 1.296 ns (at most 1.2)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane/u_stat0.u_mem/A_DOUT[3] 72.01 fF (at most 64)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.069031 ns (at least 0), g_lane[0].u_lane/shift_copy[11]$_DFF_P_/Q
              to g_lane[0].u_lane/u_update.correlation_step[12]$_DFF_P_/D; 3 of 11579 endpoints miss, by 0.145 ns in all

The failing path launches from a lane's configuration copy on an ungated
local tree and captures in the correlation sum on a gated one, 0.18 ns
earlier. The ``A_DOUT[3]`` net had read under 49 fF at placement and was not
buffered there.

The rest of the run's figures, with release 1.0's (run 13) beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 17
   * - power on the workload, typical (mW)
     - 29.99
     - 22.78
   * - clock network
     - 14.23
     - 7.25
   * - registers (sequential)
     - 11.12
     - 11.06
   * - combinational
     - 4.16
     - 3.99
   * - macros
     - 0.48
     - 0.48
   * - clock latency, mean at slow (ns)
     - 2.19
     - 2.09
   * - clock skew, sign-off (ns)
     - 0.430
     - 0.380
   * - clock-pin slew, typical (ps)
     - 61
     - 74
   * - port registers from the clk mean (ns)
     - 0.187
     - 0.140
   * - hold WNS at fast (ns)
     - +0.041
     - +0.009
   * - static IR drop, worst rail
     - 0.15%
     - 0.09%
   * - DRC (s)
     - clean (4778)
     - clean (5165)
   * - RTL compare points on random cycles
     - 425 of 20,176
     - 422 of 20,176

So one round does not close A0 here. The next commit gives the closing round a
second repair on the failing paths' unrouted nets, as B0's ECO does, and
restores a trim round after it that repairs slew, SRAM outputs, setup and hold
on the closed database's extraction (run 16).

Area by class
-------------

``scripts/area_by_class.py`` on ``build/wpc/final.odb`` (fill, decap and
taps left out; a scan flop counts as its plain twin under synthesized logic,
and the difference under scan):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (run 13), um2
     - run 17, um2
   * - synthesized logic
     - 653,777
     - 654,191
   * - scan
     - 78,905
     - 78,905
   * - tie cells
     - 59,295 (8,170 cells)
     - 8,295 (1,143 cells)
   * - electrical repair
     - 131,593
     - 107,627
   * - setup repair
     - 10,380
     - 11,583
   * - clock network
     - 78,337
     - 30,623
   * - hold cells
     - 8,165
     - 7,659
   * - antenna diodes
     - 1,100
     - 1,012
   * - total (sign-off's cell_area_um2)
     - 1,021,551
     - 899,895

B0 on run 17's A0
-----------------

``make -j 2 b0`` ran beside A0's sign-off: ECO 1,877 s, trim 1,854 s. At the
B0 limits the A0 database started with 150 transition pins over 0.9 ns at
slow (release 1.0: 8), one SRAM output over its capacitance and one hold miss
at fast. ``scripts/eco_report.py``::

   cells        count    share    limit
   start        58113
   added           99    0.17%    3.00%
   removed          2    0.00%
   resized         67    0.12%
   moved           34    0.06%    2.00%
   hold cells     493    0.89%    8.00% of 902152 um2 standard-cell area

   mode/corner    figure                        start      final
   func/slow      setup WNS (ns)               -0.069      0.020
   func/slow      transition violations           150          1
   func/fast      hold WNS (ns)                -0.011      0.030

B0's trim closed the setup that A0 had missed. Its sign-off passed every check
run before the decks but one: ``electrical`` found one pin at 0.9003 ns
against 0.9 ns (``g_lane[3].u_lane/_16398_/A``), which the trim round of
8ca05d5, with slew repair in it, is there to catch. With 58,113 start
instances the 3% and 2% budgets are 1,743 and 1,162 cells.
