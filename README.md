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

**A0 is signed off.** The A0 layout of run 11 (build folder `build/a0r7`;
flow of 8522fe8 to the closing round, a374fd0 for the fix round, 72e224a for
the trim round) gave `SIGNOFF PASS wpc: 29 passed` from `signoff run
signoff/wpc.toml --record` at 343bcdd, and every own check passes on it (four-state, macro-pin
resets, scan shift through all nine chains, clock insertion and skew, hold
cells, TopMetal2). `runs/signoff.csv` holds that run's figures.

**B0 is built and passes every check but `record`.** The ECO of run 12 on that
A0 (38 cells added, 20 moved) gave `SIGNOFF FAIL wpc_b0: 30 passed; failed:
record` from `signoff run signoff/wpc_b0.toml` at 8b5b990: setup, hold at
60 ps, the 0.9 ns transition limit, frozen clock tree, logic, pins and outline,
equivalence with A0's synthesized netlist, DRC, LVS, IR and the ECO budgets all
pass, and the only failure is that `runs/signoff.csv` had no B0 row. The row
was then written by a run of the figure-producing checks with `--record`; a
whole B0 run with the row in place has not been run, so B0 is not signed off.
Its own checks (ECO report and its bad input, clock, scan, hold cells,
TopMetal2) pass. The hand-off views of both revisions are built by `make
views` and are not committed. Release 1.0 is not named: `make signoff` from one
clean checkout has not been run in one go.

| target | limit | A0 measured | B0 measured | commit, run |
|---|---|---|---|---|
| throughput | 547.9 Msample/s | 547.95 Msample/s (bench, RTL and netlist) | | 343bcdd, run 11 |
| setup WNS, slow, 220 ps uncertainty | >= 0 | +0.028 ns (sign-off) | +0.025 ns (sign-off) | 343bcdd, runs 11 and 12 |
| hold WNS, 40 ps (A0) and 60 ps (B0) uncertainty | >= 0 | +0.035 ns fast, +0.064 typical, +0.109 slow (sign-off) | +0.029 ns (sign-off, worst corner) | 343bcdd, runs 11 and 12 |
| max transition, core | 1.2 ns (A0), 0.9 ns (B0) | met (sign-off) | met at 0.9 ns (sign-off); 4 pins at 0.96 ns before the ECO | 343bcdd, runs 11 and 12 |
| capacitance, fanout (8, clocks too) | Liberty, SDC | met (sign-off) | met (sign-off) | 343bcdd, runs 11 and 12 |
| clock insertion delay | <= 3.0 ns | 2.518 ns slow, latest sink (own check, extracted); 2.191 ns mean (sign-off) | frozen tree | 343bcdd, run 11 |
| clock skew | <= 0.7 ns | 0.507 ns slow, 0.322 typical, 0.224 fast (own check) | frozen tree | 343bcdd, run 11 |
| clock-pin slew, typical; port registers from the clk mean | <= 150 ps; <= 0.5 ns | 61 ps; 0.199 ns (sign-off) | met, frozen tree (sign-off) | 343bcdd, runs 11 and 12 |
| hold cells | < 8% of cell area | 0.80% (own check) | 0.81% (ECO report) | 343bcdd, runs 11 and 12 |
| static IR drop | <= 3% per rail | 0.10% VDD, 0.15% VSS (sign-off) | met (sign-off) | 343bcdd, runs 11 and 12 |
| power on the workload | | 29.98 mW at typical, 14.23 mW of it in the clock network (sign-off) | 29.99 mW (sign-off) | 343bcdd, runs 11 and 12 |
| DRC | clean | clean, every deck but density (sign-off, 80 minutes) | clean (sign-off, 86 minutes) | 343bcdd, runs 11 and 12 |
| LVS, routing, antenna, parasitics | clean | clean, 0 router violations (sign-off) | clean (sign-off) | 343bcdd, runs 11 and 12 |
| equivalence, gate-level simulation, RTL | pass | pass (sign-off) | pass, against A0's synthesized netlist (sign-off) | 343bcdd, runs 11 and 12 |
| mutants | 85% of 30, 70% of 20 | 87% (26 of 30), 95% (19 of 20) (sign-off) | | 343bcdd, run 11 |
| scan shift, nine chains | pass | pass, 5,436 flops (own check) | pass (own check) | 343bcdd, runs 11 and 12 |
| TopMetal2 free, macro-pin resets | pass | pass (own checks) | TopMetal2 free (own check) | 343bcdd, runs 11 and 12 |
| outline | die 2328.00 x 1561.14 um | as declared (sign-off goals) | frozen | 343bcdd, run 11 |
| cells added, moved by the ECO | <= 1,963, <= 1,308 | | 38 added, 20 moved, 25 resized (ECO report); goals met (sign-off) | 343bcdd, run 12 |
| cells (DERIV_TAPS 3) | plan 32,000, ceiling 64,000 | 47,298 logic cells of 50,331 synthesized; 65,435 placed (sign-off) | | 343bcdd, run 11 |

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
| `make ci` | the landing checks: model tests, bench, coverage, mutants and the four-state check beside the flow through placement, floorplan and macro-reset checks and early sign-off (30 minutes at 44c5e25 with other runs on the machine; the flow to placement alone took 23 minutes in run 11) |
| `make place`, `make route`, `make close`, `make gds` | the flow up to a stage; each stage saves `build/wpc/STAGE.odb`; `close`, `fix` and `trim` are the repair rounds on the routed database's extraction |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/wpc.toml` and the project's own checks, then B0 and the views of both revisions (`SIGNOFF_RECORD=--record` writes `runs/signoff.csv`) |
| `make b0`, `make signoff-b0`, `make views` | the B0 ECO on the A0 database, its sign-off with the ECO report, and the hand-off views of both revisions in `build/views/` |
| `make cases` | regenerates the bench cases from the reference model |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. `NUM` sets the thread count (default 8).
