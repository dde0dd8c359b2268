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

**Release 1.1 is commit cf6df2d.** Run 22 ran `make signoff
SIGNOFF_FLAGS=--release NUM=8` at that commit from a clean checkout: both
revisions gave SIGNOFF PASS under the release bars, every own check passed
and the hand-off views of both revisions were built, in 4:12:47 at 8 threads
(`runs/run22_release.rst`). Its A0 and B0 databases are equal to those of
runs 19 and 21 (same MD5 sums), whose records give the area, power and
stage-by-stage timing tables. Release 1.0 is commit b328bdf (run 13) and stays
buildable from it.

Release 1.1 recovers area and power against two goals added to
`signoff/wpc.limits.toml` (standard cells at most 920,000 um2, power at most
28.5 mW on the workload), and meets both. Tie cells are shared by up to 8
pins within 60 um, the local clock trees are sized to their loads, electrical
repair margins follow the measured spread of the extraction over each
estimate, the wire estimates are fitted to the extraction, and global route
repairs setup (doc/plan.rst, Cell area and power; runs 14 and 15). On the
routed database a closing round places the antenna diodes and repairs, and a
trim round repairs what its routing changed; B0 is trimmed in two rounds that
keep the wires of the nets they leave as they were (runs 19 to 21).

Open, and listed here rather than in `signoff/pending` (which is empty):

* Global route hands detailed routing -0.119 ns of setup with no overflow,
  19 ps short of the -0.1 ns that release 1.1 aims at (runs 17, 19 and 22);
  the closing round takes it to -0.001 ns on the extraction.
* The RTL check's compare points that rest on random cycles (425 in release
  1.0, 422 in runs 16 to 22) stay open (run 15): they are the Booth-encoded
  products, and dropping Booth would cost 58,000 um2. Equivalence of the
  final netlists with the synthesized one is a full proof in both revisions.
* A0's setup margin at sign-off is 5 ps. The flow repeats exactly at 8
  threads (run 22 against run 19), but a change upstream of detailed routing
  would put that margin at risk.
* Under `--release`, sign-off's DRC check runs the kit's main deck without
  its extra rules for a block of this size; runs 19 and 21 ran them on the
  same databases (4,332 s and 3,613 s) and were clean.

| target | limit | release 1.0 A0, b328bdf, run 13 | release 1.1 A0, cf6df2d, run 22 | release 1.0 B0, run 13 | release 1.1 B0, cf6df2d, run 22 |
|---|---|---|---|---|---|
| standard-cell area | <= 920,000 um2 (release 1.1 goal) | 1,021,551 um2 | 901,407 um2 | 1,022,293 um2 | 903,916 um2 |
| power on the workload, typical | <= 28.5 mW (release 1.1 goal) | 29.99 mW, 14.23 of it in the clock network | 22.79 mW, 7.26 of it in the clock network (run 19's breakdown, same database) | 29.99 mW | 22.81 mW, 7.26 of it in the clock network (run 21's breakdown, same database) |
| setup WNS, slow, 220 ps uncertainty | >= 0 | +0.031 ns | +0.005 ns | +0.033 ns | +0.031 ns |
| hold WNS, 40 ps (A0) and 60 ps (B0) uncertainty | >= 0 | +0.041 ns fast, +0.073 typical, +0.124 slow | +0.043 ns fast | +0.031 ns fast | +0.060 ns fast |
| max transition, core | 1.2 ns (A0), 0.9 ns (B0) | met | met, worst 1.041 ns (run 19, same database) | met at 0.9 ns | met at 0.9 ns, worst 0.764 ns (run 21, same database) |
| capacitance, fanout (8, clocks too) | Liberty, SDC | met | met; no clock driver over 8 loads at the clock-tree stage | met | met |
| clock insertion delay, latest sink at slow | <= 3.0 ns | 2.505 ns (own check, extracted) | 2.424 ns (own check, extracted) | 2.505 ns (own check) | 2.426 ns (own check, extracted) |
| clock skew, slow | <= 0.7 ns | 0.494 ns (own check) | 0.484 ns (own check); 0.385 ns sign-off | 0.493 ns (own check) | 0.488 ns (own check); 0.392 ns sign-off |
| clock-pin slew, typical; port registers from the clk mean | <= 150 ps; <= 0.5 ns | 61 ps; 0.187 ns | 74 ps; 0.140 ns | 66 ps; 0.186 ns | 74 ps; 0.144 ns |
| hold cells | < 8% of cell area | 0.80% (own check) | 0.94% (own check) | 0.81% (own check) | 1.07% (own check) |
| static IR drop | <= 3% per rail | 0.15% | 0.09% | 0.15% | 0.09% |
| DRC | clean | clean, every deck but density | clean, main deck (1,402 s); extra rules clean in run 19 | clean | clean, main deck (1,321 s); extra rules clean in run 21 |
| LVS, routing, antenna, parasitics | clean | clean | clean | clean | clean |
| equivalence, gate-level simulation, RTL | pass | pass; 425 of 20,176 RTL compare points on random cycles | pass; 422 of 20,176 on random cycles (open, run 15) | pass, against A0's synthesized netlist | pass, against A0's synthesized netlist; 422 RTL compare points on random cycles |
| mutants | 85% of 30, 70% of 20 | 87%, 95% | 87%, 95% (survivors 0, 1, 12, 13 and 104, as in release 1.0) | | 87%, 95% |
| scan shift, nine chains | pass | pass, 5,436 flops (own check) | pass, 5,436 flops (own check) | pass (own check) | pass, 5,436 flops (own check) |
| TopMetal2 free, macro-pin resets | pass | pass (own checks) | pass (own checks) | TopMetal2 free (own check) | TopMetal2 free (own check) |
| outline | die 2328.00 x 1561.14 um | as declared | as declared (sign-off goals) | frozen | frozen |
| cells added, moved by the ECO | <= 3%, <= 2% | | | 35 added, 20 moved | 122 added (0.21%), 27 moved (0.05%) of 58,213 (own check); 0.19% and 0.05% (sign-off) |
| flow time, 8 threads | all of make signoff under 5 hours | about 6 hours (run 13) | 4:12:47 for all of make signoff, both revisions (run 22); A0 to GDS 8,164 s | | B0 build 5,609 s beside A0's sign-off (run 22) |

Release 1.1's figures are from run 22's sign-off of each revision (`make
signoff SIGNOFF_FLAGS=--release`, which compared them with runs 19 and 21's
rows of `runs/signoff.csv`) and its own checks. Figures marked with run 19 or
21 come from reports that run 22 did not print, read on databases equal to
run 22's.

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
| `make ci` | the landing checks: model tests, bench, coverage, mutants and the four-state check beside the flow through global placement with the scan chains stitched (`make stitch`), the floorplan and macro-reset checks and early sign-off (`.ci/run` with an empty HOME, about 10 minutes) |
| `make place`, `make route`, `make close`, `make gds` | the flow up to a stage; each stage saves `build/wpc/STAGE.odb`; `close` (with the antenna diodes) and `trim` are the repair rounds on the routed database's extraction, and the clock-tree stage ends with the clock check at three corners |
| `make signoff` | the whole flow to GDS; A0's sign-off beside the B0 ECO, B0's sign-off beside the project's own checks and the views of both revisions (`SIGNOFF_FLAGS=--record` writes each revision's row of `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars; about 6 hours at 8 threads in run 13, 4:12:47 in run 22, release 1.1) |
| `make b0`, `make signoff-b0`, `make views` | the B0 ECO on the A0 database, its sign-off with the ECO report, and the hand-off views of both revisions in `build/views/` |
| `make cases` | regenerates the bench cases from the reference model |
| `openroad -python scripts/area_by_class.py --db DB` | standard-cell area of a database by the step that placed each cell (ties, electrical and setup repair, clock network, hold cells, diodes) |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. `NUM` sets the thread count (default 8).
