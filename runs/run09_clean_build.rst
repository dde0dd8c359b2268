Run 9: A0 from a clean build, signed off whole
==============================================

Commit 14afb96, built by ``make gds BUILD=build/a0r5`` from an empty folder
(RTL of 47dd151, flow of 14afb96). Three stages were restarted on the way, each
after a fix that is in 14afb96: global-route setup repair ran 45 minutes
without finishing its first pass and hold repair 20 more, so that stage now
repairs slew and capacitance only; its incremental route started after
legalization and the antenna repair stopped on congestion (GRT-0232); and the
first closing round stopped on a wrong diode name (GRT-0069).

Flow figures at slow (fast for hold where it is the worse)::

   place    setup WNS -0.549 TNS  -11.94
   cts      setup WNS -0.769 TNS  -58.45, hold -0.055 (fast), 786 hold buffers
   groute   setup WNS -1.923 TNS -524.18 (global-route estimate), 0 overflow
   route    0 violations after 29 minutes; antenna 0 after repair
   extract  setup WNS -1.058 TNS  -99.72, hold -0.425 (slow)   close_start
   close    setup WNS -0.983 TNS  -62.49, hold +0.031 (fast)   close_repaired

The sign-off run below was made on the routed database before the closing
round (``antenna.odb`` with fill and GDS as ``make fill gds`` make them),
because the closing round was still rerouting:
``signoff run signoff/wpc.toml -D layout=a0r5pre -j 10``. Once it had
finished, sign-off's layout-timing checks ran on the closed database
(``-D layout=a0r5 --only corners,parasitics,slack,clocks,electrical,routing,antenna``).

Verdict ``SIGNOFF FAIL wpc (not signed off): 20 passed; failed: routing,
drc, lvs, parasitics, record; open: mutants, slack, clocks, electrical``.
Passed: design, size, structure, bench, coverage, equiv, rtl, crossings,
gatesim, placement, macros, grid, antenna, corners, constrained, exceptions,
sdc, power, ir and goals. Routing, DRC (every deck but density, 75 minutes),
LVS and parasitics are clean; they failed only on their pending rows of run
5, which are now removed. Record failed because ``runs/signoff.csv`` still
holds run 5's figures (the run was made without ``--record``). Power on the
workload is 28.55 mW at typical, static drop 0.08% on VDD and 0.07% on VSS.
Against run 5:

.. list-table::
   :header-rows: 1

   * - class
     - run 5
     - run 9
   * - setup, slow
     - -14.338 ns
     - -0.740 ns, 163 endpoints, -30.05 ns in all
   * - hold
     - -0.283 ns slow, -0.249 ns fast
     - -0.368 ns slow, -0.278 ns typical, -0.264 ns fast (scan paths)
   * - recovery, output setup
     - -3.318 ns, -1.172 ns
     - met
   * - slew, slow
     - 4,610 pins, worst 9.914 ns
     - 48 pins, worst 1.687 ns
   * - capacitance
     - 284 pins, worst 1014 fF
     - 7 pins, SRAM ``A_DOUT`` at 83.9 fF against 64
   * - fanout
     - 
     - 1 pin, ``clkbuf_0_reg_clk`` drives 16
   * - port registers from the clk mean
     - 0.698 ns
     - 0.691 ns (39 of 54, on the ungated tree)
   * - clock-pin slew, typical
     - 179 ps at 40 pins
     - 342 ps at one pin (``u_reset`` first stage)
   * - routing, LVS, parasitics
     - clk and reg_clk open
     - clean

The worst setup paths start at the lanes' configuration copies and end in
the MUL products. The worst hold paths are scan shifts into ``SCD`` pins
from branches of the gated trees, and ``scan_in`` into the first flop of a
chain; the closing round repairs them (+0.031 ns in the flow), which this
run did not include. On the closed database::

   fail setup/func/slow_1p08V_125C: -0.67877 ns, g_lane[0].u_lane/shift_copy[1]$_DFF_P_/Q
        to g_lane[0].u_lane/u_estimate.g_tap[2].product_est[19]$_SDFF_PN0_/D; 86 of 11512 endpoints miss
   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_bank/wire53347/A 1.319 ns

and every hold, recovery and output check passes at every corner. The
capacitance, fanout, port-register and clock-pin slew items are as above.

The project's own checks on the same database: four-state on RTL and
netlist, scan shift through all nine chains (5,444 flops), hold cells
(1.28% of cell area), TopMetal2 empty and macro-pin resets (22 flops) pass.
The clock check fails: insertion 3.261 ns at slow (limit 3.0) at
``run_beats[1]``, and skew 1.098 ns (limit 0.7) between the lanes' gated
trees and the ungated tree, which the tree builder balanced with delay
buffers on the estimate that the extraction does not follow.

The layout picture ``runs/final.png`` is this database (band B orange, band
A blue, macros grey, clock and repair cells green).

The die came out at 2336.16 x 1564.92 um, 0.6% above the outline fixed at
freeze, because the floorplan derives it from the synthesized area and the
RTL changes after freeze added cells.

Not run on this database: B0, the hand-off views.
