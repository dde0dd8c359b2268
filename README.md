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
  rerouted (`runs/run17_record.rst`). Its B0, built on that A0, ended with one
  transition pin over 0.9 ns in the flow's figures.
* 8ca05d5 and the commits after it give the closing round a second repair on
  the failing paths' unrouted nets and restore a trim round for A0, with slew
  and SRAM-output repair in it. Run 16 built A0 with these scripts from run
  17's global route (stage by stage, not from a clean checkout):
  RUN16_SUMMARY
* B0 has not been built on run 16's A0, and `make signoff` has not been run on
  the current commit. The 425 compare points of the RTL check that rest on
  random cycles stay open (run 15); equivalence of the final netlists with the
  synthesized one is a full proof in both revisions.

| target | limit | release 1.0 A0 (run 13) | release 1.1 A0 | release 1.0 B0 (run 13) |
|---|---|---|---|---|
RUN16_TABLE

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
