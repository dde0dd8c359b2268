Run 12: B0 ECO on run 11's A0
==============================

Flow at commit 343bcdd, started from ``build/a0r7/final.odb`` (run 11, 65,440
instances without fill), ``make b0`` at 6 threads.

Before the ECO
--------------

``flow/eco.tcl`` timed the A0 database with its own extraction at the B0
limits (60 ps of hold uncertainty, 0.9 ns core transition), one mode and
corner per session:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ns)
     - hold WNS (ns)
     - hold misses
     - transition misses (pins)
     - capacitance misses
   * - func slow
     - +0.028
     - +0.089
     - 0
     - 4 (0.96 ns)
     - 0
   * - func typical
     - +2.665
     - +0.044
     - 0
     - 0
     - 0
   * - func fast
     - +3.562
     - +0.015
     - 0
     - 0
     - 0
   * - shift slow
     - +31.730
     - +0.089
     - 0
     - 4 (0.96 ns)
     - 0
   * - shift typical
     - +32.978
     - +0.044
     - 0
     - 0
     - 0
   * - shift fast
     - +33.681
     - +0.015
     - 0
     - 0
     - 0

The four transition misses are one net, ``g_lane[1].u_lane/stat1_read[21]``
and its three loads. A0 was built with room for B0 (doc/plan.rst, Room for
B0), and more than the plan estimated: the closing rounds repaired hold with
30 ps over A0's 40 ps of uncertainty and transitions to 25% under 1.2 ns, so
the B0 hold margin is already met at every corner and mode. The ECO's work is
the transition repair.

First round
-----------

The ECO repaired transitions to 15% under 0.9 ns. It resized 24 cells and
added 17 buffers, among them a fanout tree on the coefficient broadcast from
lane 3 into lane 0's products. Its estimate read setup +0.027 ns, but once
routed the broadcast had lost 0.33 ns::

   eco_final func slow: setup_wns_ns -0.330, 6 setup violations, 0 hold, 0 slew, 0 capacitance
   g_lane[3].u_lane/coef_read[15] -> g_lane[0].u_lane/u_estimate.g_tap[1].product_est[22]   -0.330

The ECO's result is now trimmed like A0 (``flow/trim.tcl`` with the B0
constraints): the failing paths' nets are unrouted and repaired on the
extraction, routed again and filled::

   trim_start slow: setup WNS -0.330 TNS -1.25, hold WNS 0.088 TNS 0.00 ns
   trim_repaired slow: setup WNS 0.027 TNS 0.00, hold WNS 0.126 TNS 0.00 ns

After the ECO
-------------

The trimmed B0 database at the B0 limits, one mode and corner per session:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ns)
     - hold WNS (ns)
     - hold misses
     - transition misses
     - capacitance misses
   * - func slow
     - +0.025
     - +0.126
     - 0
     - 0
     - 0
   * - func typical
     - +2.679
     - +0.073
     - 0
     - 0
     - 0
   * - func fast
     - +3.560
     - +0.029
     - 0
     - 0
     - 0
   * - shift slow
     - +31.729
     - +0.126
     - 0
     - 0
     - 0
   * - shift typical
     - +32.978
     - +0.073
     - 0
     - 0
     - 0
   * - shift fast
     - +33.681
     - +0.029
     - 0
     - 0
     - 0

``scripts/eco_report.py`` (``build/b0/reports/eco.rpt``)::

   cells        count    share    limit
   start        65447
   added           38    0.06%    3.00%
   removed          0    0.00%
   resized         25    0.04%
   moved           20    0.03%    2.00%
   macros          12 kept, 0 moved, turned or removed
   hold cells     506    0.81%    8.00% of 1022291 um2 standard-cell area
   added by cell: 11 sg13g2_antennanp, 6 sg13g2_buf_16, 6 sg13g2_dlygate4sd3_1,
   5 sg13g2_buf_4, 5 sg13g2_buf_8, 4 sg13g2_buf_1, ...
   eco_report PASS: build/b0/final.odb against build/b0/start.odb

With both budgets at 0 it fails, as it must::

   eco_report FAIL: 38 cells added, 0.06% of 65447 (limit 0%)
   eco_report FAIL: 20 cells moved, 0.03% of 65447 (limit 0%)

The own checks on the B0 database (6 passed): the ECO report and its bad
input, hold cells 0.81%, the clock check with the B0 constraints at slow,
typical and fast in both modes, scan shift through all nine chains, and
TopMetal2.

Sign-off
--------

``signoff run signoff/wpc_b0.toml -D layout=a0r7`` at 8b5b990::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 5168 s
   PASS  goals        9 of 9 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for wpc_b0: run once with --record, and commit it
   figures: ... cell_area_um2=1.0223e+06 power_mw=29.994 setup_slack_ns=0.024976 hold_slack_ns=0.029105
   SIGNOFF FAIL wpc_b0 (not signed off): 30 passed; failed: record

Every check of the design passed; the run failed only because the figures file
had no B0 row. The row was then written by ``--only
bench,size,placement,routing,power,slack,sdc,exceptions,constrained,record
--record``. A whole B0 run with the row in place has not been run.
