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
