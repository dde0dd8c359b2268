Run 11: designed clock tree, fixed outline, sign-off's Liberty
==============================================================

Flow at commit 8522fe8 on the RTL of a589ed7, built from an empty folder
(``build/a0r7``, 8 threads).

Cause
-----

In run 9 the stock tree builder hung every ungated sink (the enable register,
run tracking, the contexts, the lanes' configuration copies, the register
block) on one tree across the whole die, 6 to 7 buffers deep, while each lane
gate sat by the east edge near its enable register. The ungated sinks came out
0.7 to 1.1 ns after the gated ones, so every path from a configuration copy
into a product lost that much, hold repair needed 788 delay cells, and the port
registers stood 0.69 ns from the mean arrival. The estimate of the stock tree on
run 10's placement, by source::

   gated lane sinks      2.22 to 2.44 ns
   alignment buffer      2.59 to 2.60 ns
   ungated sinks         2.49 to 3.01 ns

Fix
---

``flow/wpc/clock.tcl`` now builds the tree to one structure (doc/plan.rst,
Clock tree): port buffer, a trunk H-tree over about a hundred heads, a copy of
the lane's gate or a buffer of the same drive at the centroid of each group of
up to 64 sinks, and a local tree below each head. The same script on run 10's
placement read insertion 2.13 ns and skew 0.34 ns at slow before any other
change. The die and core are now the outline declared at freeze, the flow
times with the Liberty revision that sign-off reads, and electrical repair aims
25% under the slew limit and 20% under capacitance limits.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run 9 setup WNS / TNS (ns)
     - run 11 setup WNS / TNS (ns)
     - run 11 hold WNS (ns)
   * - placement (ideal clocks)
     - -0.549 / -11.94
     - -0.073 / -0.09
     - -0.497 (repaired after the tree)
   * - clock tree, after hold repair
     - -0.769 / -58.45
     - -0.135 / -2.66
     - +0.048 slow, +0.022 fast
   * - global route
     - -1.923 / -524.2
     - -0.998 / -187.4
     - -0.189 slow, -0.089 fast

The floorplan reads 52.5% at the fixed outline (708,861 um2 of cells), 59% after
placement repair. Hold repair after the tree needed 403 delay cells (788 in
run 9). Global route has no overflow; detailed routing ended with 0
violations in 2043 s.

The project's clock check on the clock-tree database (placement estimate)::

   func   slow   clk        5370     1.837    2.158   0.320
   func   typ    clk        5370     1.198    1.396   0.198
   func   fast   clk        5370     0.831    0.970   0.139
   func   slow   reg_clk      90     1.039    1.147   0.108
   check_clock PASS: insertion under 3 ns, skew under 0.7 ns

The worst clock slew at typical, 175 ps, is on the inputs of the leaf buffers
of one local tree in lane 0; every register clock pin is under 150 ps.

Closing, fix and trim rounds
----------------------------

The closing round repaired setup and hold on the routed database's
extraction, but its electrical repair stopped at once::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_lane\[2\].u_lane/u_gate.u_cell/GATE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net47896

The gate copies are held with the tree, and a lane's enable now drives 20 to
22 of them. Sign-off's timing on the closed database then found 78 local-tree
roots driving 16 leaf buffers (fanout limit 8) and 4 setup misses. Two ECO
stages on the routed database followed, each a script of its own:

* ``make fix`` splits every clock driver over a fanout of 8 into copies on
  the same input (78 copies), lets the clock gates go for repair (they come in
  one size and drive held nets), buffers the SRAM outputs that load over
  51 fF at their pins, repairs slew, capacitance, fanout, setup and hold, and
  routes the changed nets.
* ``make trim`` unroutes the data nets of the paths under 0.02 ns of setup
  slack, repairs setup and hold once more and routes them again. On a fully
  routed database the resizer builds changed nets from global routes and
  stopped (``RSZ-0074``) or crashed in pin swapping, so the failing nets are
  left to the placement estimate.

The flow's figure at the start of each round is taken on the database's own
extraction, one session with slow and fast loaded; sign-off's is its own
timing check on the same database:

.. list-table::
   :header-rows: 1

   * - database
     - flow setup WNS (ns)
     - sign-off setup WNS (ns)
     - sign-off hold WNS (ns)
   * - closed (``close.odb``)
     - -0.139 (first fix round, before the split)
     - -0.139, 4 endpoints
     - +0.015
   * - fixed (``fix.odb``)
     - -0.072 (trim start)
     - -0.072, 2 endpoints
     - +0.004
   * - trimmed (``final.odb``)
     - +0.028 (trim, after repair)
     - +0.028
     - +0.035

The flow now reads the Liberty revision that sign-off reads, and the two
timers agree to the picosecond on extracted databases. In run 9 the flow read
-0.983 ns where sign-off read -0.679 ns on the same database.

Sign-off
--------

``signoff run signoff/wpc.toml -D layout=a0r7 --record`` at 343bcdd, on the
trimmed database::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4808 s
   PASS  goals        7 of 7 items passed
   figures: ... cell_area_um2=1.0216e+06 power_mw=29.982 period_ns=7.3 setup_slack_ns=0.027572 hold_slack_ns=0.035205
   SIGNOFF PASS wpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its other figures: clock latency 2.191 ns (mean at slow), clock skew 0.440 ns,
port registers at most 0.199 ns from the mean, clock-pin slew 61 ps at
typical, IR drop 0.15% (VSS), 420,012 vias and 3,993 mm of wire. DRC left out
density, and the SRAMs are black boxes to it.

The own checks on the same database (``scripts/run_checks.sh``, 6 passed)::

   check_fourstate PASS: RTL; check_fourstate PASS: build/a0r7/synth.v
   check_macro_resets: PASS, 22 reset flops behind 1888 macro and gate pins
   check_scan PASS: 9 chains, 5436 flops
   func   slow   clk        5370     2.011    2.518   0.507     (extracted)
   func   typ    clk        5370     1.326    1.648   0.322
   func   fast   clk        5370     0.927    1.152   0.224
   check_clock PASS: insertion under 3 ns, skew under 0.7 ns
   check_hold_cells PASS: 0.80% under 8%
   check_topmetal2 PASS: no TopMetal2 shape

Mutants: 26 of 30 caught. The survivors are 0 (``in_gate`` never reset), 12
(the request synchronizer's first stage never reset) and 104 of the control
draw (``update_acc`` never reset), whose values the logic reloads before any
port can see them; 1 (a lane's statistics reset synchronizer stuck released)
keeps a statistics write that a reset would cut off, which the interface
allows; and 13 (lane 2's clock gate enable stuck at 1), which clocks idle
flops only. A check at the gate cell caught 13 in a prototype bench, but
sign-off's bench may not reach inside the design, and the gate cell has other
names in the two netlists that gate-level simulation runs, so it was not
adopted.
