Run 31: supplies connected where cells are made, scan_en timed in shift
=======================================================================

Two checks that the plan claimed or the requirements ask for were not made.
The CI flow could not fail on an unconnected supply, and no path from
``scan_en`` was timed in any mode. Both are flow and constraint changes, so
A0, B0, B1 and D0 were built and signed off again with
``make signoff SIGNOFF_FLAGS=--record NUM=8`` in the development build folder.

Supplies
--------

The grid stage's ``global_connect`` skips ``dont_touch`` cells (ODB-0383), so
the revision byte's 16 tie cells stayed off both supplies, and the spares stage
connected none of the cells it makes. Only the fill stage connected them, so
CI's stitched database held 720 cells with supply pins on no net and passed.
The new ``check_supplies`` procedure, run on release 1.3's own databases
(run 30, f35a399), gives::

   grid.odb:   supplies: 32 supply pins on no net, first u_regs/u_revision.g_bit[0].u_tie_high/VDD ...
   spares.odb: supplies: 1440 supply pins on no net, first u_regs/u_revision.g_bit[0].u_tie_high/VDD ...
   place.odb:  supplies: 17398 supply pins on no net, first g_lane[0].u_lane/u_coef.u_mem_38837/VDD ...

The place stage's repair buffers are not connected by the resizer either. The
grid stage now connects with ``dont_touch`` lifted, and the spares, place,
tree, global-route, closing and trim stages connect the cells they make. The
grid, spares, stitch, place, tree, global-route, closing, trim and fill stages
stop when any supply pin is on no net, so CI's stitch stage fails on it.
``make check-supplies-bad`` disconnects one spare gate of the stitched
database and must fail; CI runs it::

   supplies: disconnecting spare_b0_r0_c00_nand2_1_0
   Error: check_supplies.tcl, 22 supplies: 2 supply pins on no net, first spare_b0_r0_c00_nand2_1_0/VDD spare_b0_r0_c00_nand2_1_0/VSS
   check_supplies failed as expected

Every instance of A0's spares database stands where release 1.3 put it. The
earlier connection does change detailed routing slightly: A0's final
database has 3 more antenna diodes than release 1.3's, with the same timing
summary at every stage of the flow's own estimate.

Scan enable
-----------

The shift constraints held ``scan_en`` at 1 and the functional ones at 0, so
the enable tree (about 5,600 pins, buffered with drive 2 on the plan's claim
that it is timed at 40 ns) was never timed. The shift constraints now leave
``scan_en`` free with the scan inputs' budget (2.0 ns) against both clocks.
Sign-off then times every SCE pin of the scan flops and clock gates for setup
and hold at slow and fast, and the capture paths with ``scan_en`` low at
40 ns as well. The views carry ``scan_enable_slow.rpt`` and
``scan_enable_fast.rpt`` (``flow/scan_enable.tcl``): the endpoints by cell
and the window, against a ``clk`` edge at the pin, in which ``scan_en`` may
change. The tree needed no repair.

With ``scan_en`` free the shift mode also has the capture paths from the
resets, which reach every flop directly in test mode. The first attempt of
this run failed ``crossings`` on them::

   FAIL  crossings    8 of 9 items passed, 130 s
         fail unlisted/shift: 324 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
         u_reg_reset.u_sync_reset.first_stage (reg_clk), rst_n (asynchronous) to ...

They are now listed for the shift mode as scheme ``other`` with their reason
(the tester changes a reset only while both clocks are stopped), which the
integration notes state as a rule for the tester. Since ``scan_en`` carries an
input delay on both clocks, its paths to the other clock's flops take the
crossing bound of the interface constraints (40 ns, no hold), which is why
the excepted endpoints rise from about 1,700 to about 12,800. The shift
constraints' case analysis on ``scan_en`` is gone, so sign-off counts 11
exceptions instead of 12.

The flow reads only the functional constraints, so its stages no longer hash
the shift constraints; sign-off, the ECO reports and the views read them.

Build
-----

The first attempt was stopped. The Makefile gained ``flow/supplies.tcl`` as a
dependency of the tree, global-route and closing stages while it ran, so the
own checks' make calls, which read the new Makefile, saw changed stamps and
started to rebuild A0 from the tree stage in the same folder as the B0 build.
A0 was rebuilt from its place stage with the committed Makefile (a2f411e).
D0's databases were kept: its first make call built them from the same stage
scripts, and only the stamps of those three stages were renewed (no stage
reran, ``make BLOCK=wpc_d0 gds`` then did nothing). Release 1.3's run shared
the machine for the first three hours, so the times are not comparable.

Results
-------

Sign-off figures, release 1.3 (runs 26 and 29) against run 31:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - B1
     - D0
   * - verdict
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
   * - setup WNS, slow (ns)
     - +0.014, +0.010
     - +0.037, +0.037
     - +0.036, +0.035
     - +0.002, +0.012
   * - hold WNS, fast (ns)
     - +0.057, +0.057
     - +0.054, +0.056
     - +0.054, +0.056
     - +0.048, +0.050
   * - standard-cell area (um2)
     - 917,526, 917,508
     - 918,587, 918,408
     - 918,587, 918,408
     - 905,255, 905,291
   * - power, typical (mW)
     - 23.64, 23.64
     - 23.63, 23.64
     - 23.64, 23.65
     - 23.33, 23.34
   * - timed endpoints
     - 23,981, 29,549
     - 23,981, 29,549
     - 23,985, 29,553
     - 24,040, 29,638
   * - exceptions, excepted endpoints
     - 12 and 1,678, 11 and 12,814
     - 12 and 1,678, 11 and 12,814
     - 12 and 1,684, 11 and 12,820
     - 12 and 1,676, 11 and 12,872

Shift mode in run 31: setup WNS at slow +30.91 ns (A0), +30.47 ns (B0),
+30.46 ns (B1) and +30.59 ns (D0); hold is bound by the functional paths, as in
the functional mode. ``scan_en`` reaches 5,568 endpoints in A0, B0 and B1 (5,480 scan flops
and 88 clock gates) and 5,598 in D0 (5,505 and 93), which are all the SCE pins
of each database. The window at the pin, slow / fast: A0 0.74 to 32.28 /
0.53 to 35.81 ns, B0 and B1 0.77 to 31.83 / 0.56 to 35.71 ns, D0 0.59 to 31.69
/ 0.44 to 35.67 ns. Every own check passed, and each revision's views were
built.

Times at 8 threads (D0 at 6): A0 from the tree stage to GDS 3,867 s, its
tree, global and detailed routing still beside the release run, and B0's ECO
1,315 s with trim rounds of 489 s and 412 s, B1's routing 407 s. DRC with the
extra rules took 2,311 s (A0) and 2,375 s (B0).

Not run
-------

Release 1.4, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
with these changes, has not been made.
