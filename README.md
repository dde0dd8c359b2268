# WPC engine

The write precompensation and nonlinearity measurement engine of a disk drive
SoC. During measurement sectors it fits a per-pattern readback model by LMS
from four equalized samples and four detector decisions per cycle, and keeps
per-pattern error statistics, so that firmware can set write precompensation
per bit pattern. It is one flat block in IHP SG13G2 with twelve two-port
256x32 SRAMs, at 137 MHz (7.30 ns) at the slow corner, about 50,000 synthesized cells at
DERIV_TAPS 3.

![routed A0 block: macros grey, band A blue, band B orange](runs/final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), integration notes are in
[doc/integration.rst](doc/integration.rst) and the run records are in
[runs/](runs/runs.rst).

## Status

**Release 1.0 is commit b328bdf.** Run 13 ran `make signoff
SIGNOFF_RECORD=--record` at that commit in a fresh clone with an empty build
folder: one make call built A0 from the RTL to GDS (3.3 hours at 8 threads),
signed it off beside the B0 ECO, signed off B0 beside the project's own checks,
and built the hand-off views of both revisions (`build/views/`, not
committed).

**A0 is signed off**: `SIGNOFF PASS wpc: 29 passed` (setup +0.031 ns at slow
with 220 ps uncertainty, hold +0.041 ns at fast), and `runs/signoff.csv` holds
that run's figures. Every own check passes on it: four-state, macro-pin
resets, scan shift through all nine chains, hold cells, TopMetal2 and the
clock check. The clock check failed in the make run itself for a defect of the
`signoff` target, which passed it an empty extraction path (`:=` read B0's
folder before it was set); 24df3ea fixes the target, and the check, run on the
same database with the extraction it names, passes (insertion 2.505 ns, skew
0.494 ns at slow). Only the Makefile's `signoff` and `ci` targets and the CI's
stitch script differ between b328bdf and the commits after it, besides
documents and records.

**B0 is signed off**: the same run's `signoff run signoff/wpc_b0.toml` gave
`SIGNOFF PASS wpc_b0: 31 passed` (setup +0.033 ns at slow, hold +0.031 ns at
fast with 60 ps uncertainty, no core transition over 0.9 ns, clock tree,
logic, ports, pins and outline frozen, equivalence with A0's synthesized
netlist, and `record` within 2% of the B0 row of run 12). The ECO added 35
cells, moved 20 and resized 27, within its budgets (ECO report), and B0's own
checks pass: ECO report and its bad input, clock, scan, hold cells,
TopMetal2.

The make call itself ended with an error: the target's shell stops at the
first failing command, so after the clock check's failure it left without
waiting, and B0's sign-off went on alone to the PASS above
(`build/checks/signoff_b0.log`). a997067 makes the target wait for both runs
and report each. `make signoff` has not been run whole since those two fixes.

| target | limit | A0 measured | B0 measured | commit, run |
|---|---|---|---|---|
| throughput | 547.9 Msample/s | 547.95 Msample/s (bench, RTL and netlist) |  | b328bdf, run 13 |
| setup WNS, slow, 220 ps uncertainty | >= 0 | +0.031 ns (sign-off) | +0.033 ns (sign-off) | b328bdf, run 13 |
| hold WNS, 40 ps (A0) and 60 ps (B0) uncertainty | >= 0 | +0.041 ns fast, +0.073 typical, +0.124 slow (sign-off) | +0.031 ns fast, +0.073 typical, +0.126 slow (sign-off) | b328bdf, run 13 |
| max transition, core | 1.2 ns (A0), 0.9 ns (B0) | met (sign-off) | met at 0.9 ns (sign-off); 8 pins over it before the ECO (ECO report) | b328bdf, run 13 |
| capacitance, fanout (8, clocks too) | Liberty, SDC | met (sign-off) | met (sign-off) | b328bdf, run 13 |
| clock insertion delay | <= 3.0 ns | 2.505 ns slow, latest sink (own check, extracted); 2.192 ns mean (sign-off) | frozen tree; 2.505 ns (own check) | b328bdf, run 13 |
| clock skew | <= 0.7 ns | 0.494 ns slow, 0.322 typical, 0.225 fast (own check); 0.430 ns (sign-off) | frozen tree; 0.493 ns slow (own check) | b328bdf, run 13 |
| clock-pin slew, typical; port registers from the clk mean | <= 150 ps; <= 0.5 ns | 61 ps; 0.187 ns (sign-off) | 66 ps; 0.186 ns (sign-off) | b328bdf, run 13 |
| hold cells | < 8% of cell area | 0.80% (own check) | 0.81% (ECO report, own check) | b328bdf, run 13 |
| static IR drop | <= 3% per rail | 0.15% (sign-off, worst rail) | 0.15% (sign-off) | b328bdf, run 13 |
| power on the workload |  | 29.99 mW at typical, 14.23 mW of it in the clock network (sign-off) | 29.99 mW (sign-off) | b328bdf, run 13 |
| DRC | clean | clean, every deck but density (sign-off, 4778 s) | clean (sign-off) | b328bdf, run 13 |
| LVS, routing, antenna, parasitics | clean | clean, 0 router violations (sign-off) | clean (sign-off) | b328bdf, run 13 |
| equivalence, gate-level simulation, RTL | pass | pass (sign-off) | pass, against A0's synthesized netlist (sign-off) | b328bdf, run 13 |
| mutants | 85% of 30, 70% of 20 | 87% (26 of 30), 95% (19 of 20) (sign-off) |  | b328bdf, run 13 |
| scan shift, nine chains | pass | pass, 5,436 flops (own check) | pass (own check) | b328bdf, run 13 |
| TopMetal2 free, macro-pin resets | pass | pass (own checks) | TopMetal2 free (own check) | b328bdf, run 13 |
| outline | die 2328.00 x 1561.14 um | as declared (sign-off goals) | frozen (sign-off) | b328bdf, run 13 |
| cells added, moved by the ECO | <= 1,963, <= 1,308 |  | 35 added, 20 moved, 27 resized (ECO report); goals met (sign-off) | b328bdf, run 13 |
| cells (DERIV_TAPS 3) | plan 32,000, ceiling 64,000 | 47,298 logic cells of 50,331 synthesized; 65,435 placed (sign-off) |  | b328bdf, run 13 |

The outline is the one declared at RTL freeze, core 2307.84 x 1538.46 um and
die 2328.00 x 1561.14 um (3,634,334 um2); the RTL changes after freeze start
the floorplan at 52.5% utilization instead of 52%.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. The sign-off is
the installed `signoff` command, which the project needs and does not contain;
only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, bench, coverage, mutants and the four-state check beside the flow through global placement with the scan chains stitched (`make stitch`), the floorplan and macro-reset checks and early sign-off (`.ci/run` with an empty HOME passed in 413 s at a997067, 8 flow threads and 6 sign-off jobs; with the place stage's repair it took 30 minutes) |
| `make place`, `make route`, `make close`, `make gds` | the flow up to a stage; each stage saves `build/wpc/STAGE.odb`; `close`, `fix` and `trim` are the repair rounds on the routed database's extraction |
| `make signoff` | the whole flow to GDS; A0's sign-off beside the B0 ECO, B0's sign-off beside the project's own checks and the views of both revisions (`SIGNOFF_RECORD=--record` writes A0's row of `runs/signoff.csv`; about 6 hours at 8 threads, run 13) |
| `make b0`, `make signoff-b0`, `make views` | the B0 ECO on the A0 database, its sign-off with the ECO report, and the hand-off views of both revisions in `build/views/` |
| `make cases` | regenerates the bench cases from the reference model |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. `NUM` sets the thread count (default 8).
