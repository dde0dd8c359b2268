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

**Release 1.0 is commit b328bdf** and stays the signed-off release: run 13 ran
`make signoff` at that commit from a clean checkout, and both revisions gave
SIGNOFF PASS (`runs/run13_release.rst`).

**Release 1.1 is in progress.** It recovers area and power against two new
goals in `signoff/wpc.limits.toml` (standard cells at most 920,000 um2, power
at most 28.5 mW on the workload) and closes setup before detailed routing.
Tie cells are shared by up to 8 pins within 60 um, the local clock trees are
sized to their loads, electrical repair margins follow the measured spread of
the extraction over each estimate, the wire estimates are fitted to the
extraction, and global route repairs setup (doc/plan.rst, Cell area and
power; runs 14 and 15). Release 1.1 is not signed off yet:

* Run 17, `make signoff SIGNOFF_FLAGS=--record` at 45959b7 from a clean
  checkout, met both goals (899,895 um2 and 22.78 mW) and passed every A0
  check but two. Its single closing round left 16 slew pins over 1.2 ns, one
  SRAM output at 72 fF and setup at -0.069 ns, all on nets that the round
  rerouted (`runs/run17_record.rst`). Its B0, built on that A0, closed setup
  within the ECO budgets (99 cells added, 34 moved) and gave `SIGNOFF FAIL
  wpc_b0` on one transition pin at 0.9003 ns, every other check passing.
* 8ca05d5 and the commits after it give the closing round a second repair on
  the failing paths' unrouted nets and restore a trim round for A0, with slew
  and SRAM-output repair in it. Run 16 built A0 with these scripts on a
  routed database equal to run 17's (stage by stage, not from a clean
  checkout):
  `SIGNOFF FAIL wpc: 28 passed; failed: slack`. Setup is met (+0.021 ns at
  slow), both goals are met (900,508 um2, 22.78 mW), and DRC, LVS, IR,
  electrical, clocks, equivalence, gate-level simulation and mutants pass.
  One hold endpoint misses at fast by 16 ps, an SRAM data input whose path the
  trim round's own routing shortened; 69a6d49 raises that round's hold margin
  to 60 ps, untested. Every own check passes on the same database.
* B0 has not been built on run 16's A0, and `make signoff` has not been run on
  the current commit. The RTL check's compare points that rest on random
  cycles (425 in release 1.0, 422 in runs 16 and 17) stay open (run 15);
  equivalence of the final netlists with the synthesized one is a full proof
  in both revisions. `signoff/pending` lists the open sign-off items.

| target | limit | release 1.0 A0, b328bdf, run 13 (sign-off) | A0 at 8ca05d5, run 16 (sign-off unless marked) | release 1.0 B0, run 13 (sign-off) |
|---|---|---|---|---|
| standard-cell area | <= 920,000 um2 (release 1.1 goal) | 1,021,551 um2 | 900,508 um2 (goal met) | 1,022,293 um2 |
| power on the workload, typical | <= 28.5 mW (release 1.1 goal) | 29.99 mW, 14.23 of it in the clock network | 22.78 mW, 7.26 of it in the clock network (goal met) | 29.99 mW |
| setup WNS, slow, 220 ps uncertainty | >= 0 | +0.031 ns | +0.021 ns | +0.033 ns |
| hold WNS, 40 ps (A0) and 60 ps (B0) uncertainty | >= 0 | +0.041 ns fast, +0.073 typical, +0.124 slow | **-0.016 ns fast** (one SRAM data input, open), +0.069 typical, +0.023 slow | +0.031 ns fast |
| max transition, core | 1.2 ns (A0), 0.9 ns (B0) | met | met | met at 0.9 ns |
| capacitance, fanout (8, clocks too) | Liberty, SDC | met | met; no clock driver over 8 loads at the clock-tree stage | met |
| clock insertion delay, latest sink at slow | <= 3.0 ns | 2.505 ns (own check, extracted) | 2.418 ns (own check, extracted); 2.496 ns at the clock-tree stage (own check, estimate) | 2.505 ns (own check) |
| clock skew, slow | <= 0.7 ns | 0.494 ns (own check) | 0.476 ns (own check, extracted); 0.446 ns at the clock-tree stage | 0.493 ns (own check) |
| clock-pin slew, typical; port registers from the clk mean | <= 150 ps; <= 0.5 ns | 61 ps; 0.187 ns | 74 ps; 0.139 ns | 66 ps; 0.186 ns |
| hold cells | < 8% of cell area | 0.80% (own check) | 0.86% (own check) | 0.81% (own check) |
| static IR drop | <= 3% per rail | 0.15% | 0.09% | 0.15% |
| DRC | clean | clean, every deck but density | clean, every deck but density (3844 s) | clean |
| LVS, routing, antenna, parasitics | clean | clean | clean | clean |
| equivalence, gate-level simulation, RTL | pass | pass; 425 of 20,176 RTL compare points on random cycles | pass; 422 of 20,176 RTL compare points on random cycles (open, run 15) | pass, against A0's synthesized netlist |
| mutants | 85% of 30, 70% of 20 | 87%, 95% | 87%, 95% (survivors 0, 1, 12, 13 and 104, as in release 1.0) | |
| scan shift, nine chains | pass | pass, 5,436 flops (own check) | pass, 5,436 flops (own check) | pass (own check) |
| TopMetal2 free, macro-pin resets | pass | pass (own checks) | pass (own checks) | TopMetal2 free (own check) |
| outline | die 2328.00 x 1561.14 um | as declared | as declared (sign-off goals) | frozen |
| cells added, moved by the ECO | <= 3%, <= 2% | | B0 not built on run 16 | 35 added, 20 moved |
| A0 flow time to GDS, 8 threads | under 5 hours for all of make signoff | 11,760 s | 8,136 s in run 17 with one closing round; run 16's two rounds at 5 to 6 threads took about 6,200 s from the routed database | |

Run 16's figures come from `signoff run signoff/wpc.toml -D layout=run16
--record`, which wrote `runs/signoff.csv`, and the own checks on the same
database (`runs/run16_closing.rst`). Run 17's are in `runs/run17_record.rst`.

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
| `make ci` | the landing checks: model tests, bench, coverage, mutants and the four-state check beside the flow through global placement with the scan chains stitched (`make stitch`), the floorplan and macro-reset checks and early sign-off (`.ci/run` with an empty HOME passed at 69a6d49 in 12 minutes beside two sign-off runs, 8 flow threads and 6 sign-off jobs) |
| `make place`, `make route`, `make close`, `make gds` | the flow up to a stage; each stage saves `build/wpc/STAGE.odb`; `close` and `trim` are the repair rounds on the routed database's extraction, and the clock-tree stage ends with the clock check at three corners |
| `make signoff` | the whole flow to GDS; A0's sign-off beside the B0 ECO, B0's sign-off beside the project's own checks and the views of both revisions (`SIGNOFF_FLAGS=--record` writes each revision's row of `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars; about 6 hours at 8 threads in run 13) |
| `make b0`, `make signoff-b0`, `make views` | the B0 ECO on the A0 database, its sign-off with the ECO report, and the hand-off views of both revisions in `build/views/` |
| `make cases` | regenerates the bench cases from the reference model |
| `openroad -python scripts/area_by_class.py --db DB` | standard-cell area of a database by the step that placed each cell (ties, electrical and setup repair, clock network, hold cells, diodes) |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. `NUM` sets the thread count (default 8).
