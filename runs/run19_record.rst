Run 19: make signoff from a clean checkout of 914f363 and 4808fc7
=================================================================

``make signoff SIGNOFF_FLAGS=--record NUM=8`` in a fresh clone with an empty
build folder, the first whole build with the closing and trim rounds of runs
16 and 18 and with the antenna diodes placed in the closing round (914f363).
The closing stage of 914f363 stopped when the resizer found the parasitics in
an inconsistent state (EST-0104) after the diodes; 4808fc7 places them before
the parasitics are set up. The clone was moved to 4808fc7 and ``make signoff``
was started again: the stages up to detailed routing had the same inputs and
were kept, and the run went on from the closing stage. The B0 trials of run 20
ran beside it at 6 threads.

A0 flow
-------

Stage times (``build/wpc/logs/runtimes.txt``), 7,428 s to GDS (run 17:
8,136 s with the antenna stage and one closing round)::

   synth 71 s, floorplan to grid 17 s, gplace 260 s, place 1027 s, cts 410 s,
   groute 244 s, route 1751 s, close 2203 s, trim 1389 s, fill 35 s, gds 21 s

Setup at slow (and hold where it moved), flow timer, each stage on its own
parasitics, beside sign-off on the final database:

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS / TNS (ns)
     - hold WNS at slow (ns)
   * - place
     - placement estimate
     - -0.195 / -0.81
     - -0.514 (before the tree)
   * - cts
     - placement estimate
     - -0.197 / -3.20
     - +0.049
   * - groute, before repair
     - global-route estimate
     - -0.347 / -5.53
     - -0.162
   * - groute
     - global-route estimate
     - -0.119 / -0.44
     - -0.161
   * - close, start
     - extraction of the routed database
     - -0.222 / -1.56
     - -0.114
   * - close, repaired
     - extraction, changed nets estimated
     - -0.001 / 0
     - +0.113
   * - trim, start
     - extraction of the closed database
     - -0.070 / -0.11
     - +0.101
   * - trim, repaired
     - extraction, changed nets estimated
     - +0.025 / 0
     - +0.153
   * - final
     - sign-off
     - +0.005 / 0
     - +0.043 at fast

The closing round found 15 nets over the antenna ratio on the routed database
and placed 31 diodes before its repair; its routing pass then left 9 nets for
one more round of diodes. Global route started detailed routing at -0.119 ns
with no overflow.

A0 sign-off
-----------

``SIGNOFF FAIL wpc: 27 passed; failed: slack``. The one failing check is the
two pending rows of run 16's hold endpoint, which no longer fails (``nothing
fails under the pending row ...: remove the row``); every timing item passed::

   setup  +0.005171 ns at slow (sign-off's setup_slack_ns)
   hold   +0.04274 ns at fast
   figures: cell_area_um2=9.0141e+05 power_mw=22.794 wire_length_um=3.904e+06
   PASS drc (4332 s), lvs, routing, antenna, electrical (worst core transition
        1.041 ns at slow), ir, power, equiv, gatesim, rtl, mutants, bench,
        coverage, clocks, goals and the rest

The rows were removed from ``signoff/pending`` after the run. ``--record``
wrote A0's row of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (release 1.0)
     - run 19
   * - standard-cell area (um2)
     - 1,021,551
     - 901,407
   * - power on the workload, typical (mW)
     - 29.99
     - 22.79
   * - clock network / registers / combinational / macros (mW)
     - 14.23 / 11.12 / 4.16 / 0.48
     - 7.26 / 11.06 / 4.00 / 0.47
   * - clock latency, mean at slow; sign-off skew (ns)
     - 2.19; 0.430
     - 2.09; 0.385
   * - clock-pin slew, typical (ps)
     - 61
     - 74
   * - port registers from the clk mean, slow (ns)
     - 0.187
     - 0.140
   * - static IR drop, worst rail
     - 0.15%
     - 0.09%
   * - mutants, all / control
     - 87% / 95%
     - 87% / 95% (survivors 0, 1, 12, 13 and 104, as in release 1.0)
   * - RTL compare points on random cycles
     - 425 of 20,176
     - 422 of 20,176

Own checks on the same database (``make signoff``'s own-check group, all
passed): the clock check on the extraction (latest sink 2.424 ns, skew
0.484 ns at slow; the clock-tree stage's estimate passed it at three corners
in both modes), scan chains, hold cells 520 (0.94% of the cell area),
TopMetal2 free, macro-pin resets, the four-state check, and the views of both
revisions.

Area by class
-------------

``scripts/area_by_class.py`` on ``build/wpc/final.odb``:

.. list-table::
   :header-rows: 1

   * - class
     - run 13, um2
     - run 19, um2
   * - synthesized logic
     - 653,777
     - 654,365
   * - scan
     - 78,905
     - 78,905
   * - tie cells
     - 59,295 (8,170 cells)
     - 8,295 (1,143 cells)
   * - electrical repair
     - 131,593
     - 107,723
   * - setup repair
     - 10,380
     - 11,866
   * - clock network
     - 78,337
     - 30,623
   * - hold cells
     - 8,165
     - 8,491
   * - antenna diodes
     - 1,100
     - 1,138
   * - total (sign-off's cell_area_um2)
     - 1,021,551
     - 901,407

B0 on run 19's A0
-----------------

``make -j 2 b0`` beside A0's sign-off: start extraction 34 s, ECO 1,752 s,
one trim round 1,601 s, GDS and extraction 55 s. The ECO read +0.005 ns at
slow on its estimate and routed to -0.571 ns (the rebuilt broadcast nets of
run 20); the trim round repaired to +0.022 ns and routed to -0.018 ns.
``scripts/eco_report.py``: 119 cells added (0.20%, limit 3%), 26 moved
(0.04%, limit 2%), hold cells within 8%.

``SIGNOFF FAIL wpc_b0: 28 passed; failed: slack, record``::

   fail setup/func/slow_1p08V_125C: -0.017534 ns (at least 0),
        g_lane[3].u_lane/shift_copy[19]$_DFF_P_/Q to
        g_lane[3].u_lane/u_update.correlation_step[16]$_DFF_P_/D; 2 of 11579 endpoints miss
   fail pending/*: nothing fails under the pending row wpc_b0:record: remove the row

Hold +0.059 ns at fast (60 ps uncertainty), no transition over 0.9 ns (worst
0.764 ns), frozen items unchanged, DRC clean (3,536 s), 903,901 um2 and
22.81 mW; every other check passed, and so did B0's own checks and the views
of both revisions. ``make signoff`` ended ``A0 FAILED, B0 build passed, B0
FAILED, own checks and views passed``.

Machine time
------------

The run started at 13:27 and stopped in the closing stage at 14:33 (64 minutes
to the end of detailed routing); started again at 14:43, it ended at 17:43
(10,842 s), with A0's sign-off done at 16:56 and B0's at 17:43. Without the
stop that is about 4.1 hours at 8 threads, with the trials of run 20 using
6 more threads beside it for most of that time. The B0 of release 1.1 adds a
second trim round (run 21: 1,257 s), about 4.5 hours in all.
