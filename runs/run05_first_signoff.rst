Run 5: first sign-off of the routed A0 database
===============================================

The routed A0 database of run 4 (detailed route and antenna repair to zero
violations, fill, GDS; flow of commit 10f02c7) was frozen in a copy and
signed off whole: ``signoff run signoff/wpc.toml -D layout=a0snap -j 10
--record``. Every class of violation is listed below with the tool's line.

Passed: lock, design, size, structure, bench, coverage, equiv, rtl, crossings,
gatesim, placement, macros, grid, antenna, corners, constrained, exceptions,
sdc, power, ir and goals. Mutants stayed open at 25 of 30. Static drop from the workload's power::

   VDD   Percentage drop  : 0.18 %
   VSS   Percentage drop  : 0.11 %

Failed:

* parasitics and lvs: the clock port nets are open. ::

     fail opens: 2 opens: clk is in 2 pieces, the smallest with clkbuf_0_clk/A (724.08, 784.35),
     reg_clk is in 2 pieces, the smallest with clkbuf_0_reg_clk/A (1624.08, 1290.87)

  The extracted RC network of ``clk`` falls into two parts that meet nowhere.
  Both nets carried the trunk rule of double width and spacing that the flow
  put on the port nets; ``rst_n``, beside ``clk`` on the same edge without the
  rule, is whole. The router's own check had reported no violation.
* electrical: 4,610 pins over their slew limit and 284 over capacitance at
  slow. ::

     worst g_lane[0].u_lane/u_coef.u_mem/A_ADDR[1] 9.914 ns (at most 0.5952)
     worst fanout24361/X 1014 fF (at most 300)

  A lane's read address drives the same pin of its three macros, which span
  the whole row, through one ``o21ai_1`` (502 fF). The flow's wire RC, derived
  from the technology LEF, put a fraction of that load on the net, so repair
  left it alone.
* slack: setup -14.338 ns at slow on the same address nets, recovery
  -3.318 ns on the reset tree, output setup -1.172 ns on ``reg_rdata``, and
  hold -0.283 ns on scan-path ``SCD`` pins from gated to ungated flops at
  every corner (48 endpoints at fast).
* clocks: the lane gate-enable flops sit on port paths (their D came from
  ``rb_valid`` and ``rb_gate``) and were clocked 0.698 ns from the ports'
  mean, against 0.5 ns; 40 clock pins showed 179 ps of slew at typical,
  against 150 ps, behind ``sg13g2_buf_2`` leaves.

* routing and drc: the same two nets. ::

     fail opens: 2 of 61208 signal nets open: clk (clkbuf_0_clk/A on Metal1 at 728.930 784.145 um
     does not reach port clk), reg_clk (clkbuf_0_reg_clk/A on Metal1 at 1628.930 1290.665 um does not
     reach port reg_clk)
     fail rules/Min_Area/Metal3: 2 ... clk at 2194.080 414.120 um, reg_clk at 1628.640 1407.000 um
     fail rule/M3.d: 2 of 'Min. Metal3 area (um2) = 0.144' at (1628.64, 1407.00) in wpc, (2194.08, 414.12) in wpc

  The KLayout deck, main and extra rules, found nothing else (70 minutes).

The verdict line::

   SIGNOFF FAIL wpc (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, slack, clocks, electrical; open: mutants

The run recorded its figures in ``runs/signoff.csv`` (``--record``), among
them ``power_mw=19.958`` on the workload and ``setup_slack_ns=-14.338``.

The project's own checks on the same database (``make check-scan check-hold
check-tm2 check-macro-resets check-clock check-fourstate-netlist
CHECK_STAGE=final``)::

   check_scan PASS: 9 chains, 5244 flops, on build/wpc/final.odb
   check_hold_cells PASS: 2.02% under 8% on build/wpc/final.odb
   check_topmetal2 PASS: no TopMetal2 shape
   check_macro_resets: PASS, 22 reset flops behind 1805 macro and gate pins, all reset by u_reset.released_late
   check_clock PASS: insertion under 3 ns, skew under 0.7 ns on build/wpc/final.odb, parasitics estimated from placement
   check_fourstate PASS: build/wpc/synth.v

The database was built stage by stage while the flow changed, not from a
clean checkout, and the clock figures rest on the flow's placement estimate.

Fixes that followed (commit 6e1e0ee): the flow takes its wire RC from the kit
platform's extraction correlation, with 1.12 and 0.88 of the capacitance at
slow and fast as sign-off uses; the trunk rule is off the port nets; the tree
uses ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only; the gate enables come from the
input register.

The next placement with the corrected RC (run 6) shows what the old estimate
hid: setup at slow is -6.2 ns, on the path from the derivative-response
configuration in band B to the products in band A. That path and the macro
address fanout are the next work.
