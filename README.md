# WPC engine

The write precompensation and nonlinearity measurement engine of a disk drive
SoC. During measurement sectors it fits a per-pattern readback model by LMS
from four equalized samples and four detector decisions per cycle, and keeps
per-pattern error statistics, so that firmware can set write precompensation
per bit pattern. It is one flat block in IHP SG13G2 with twelve two-port
256x32 SRAMs, at 137 MHz (7.30 ns) at the slow corner, about 46,000 cells at
DERIV_TAPS 3.

![placed block](runs/place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst) and the run records are in
[runs/](runs/runs.rst).

## Status

**Not signed off.** A0 has been placed but not yet routed; B0 has not been
started. Open items stand in [signoff/pending](signoff/pending).

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput | 547.9 Msample/s | 547.95 Msample/s (bench, RTL) | 86c1967, `make signoff-function` |
| setup WNS, slow, 220 ps uncertainty | >= 0 | +0.301 ns (placement estimate, not sign-off) | ad1a9fd, run 3 |
| hold uncertainty | 40 ps A0 / 60 ps B0 | in the SDC; not yet timed after the tree | |
| max transition, core | 1.2 ns A0 / 0.9 ns B0 | in the SDC; not yet measured | |
| insertion delay | <= 3.0 ns | not yet built | |
| skew | <= 0.7 ns | not yet built | |
| hold buffers | < 8% of cell area | not yet built | |
| static IR drop | <= 3% per rail | not yet measured | |
| global-route overflow | 0 | 15,233 before band regions; not yet rerun | b2d1c24, run 2 |
| cells (DERIV_TAPS 3) | plan 32,000, ceiling 64,000 | 45,858 (no buffers or ties) | ad1a9fd, run 3 |
| bench, coverage | pass, 90% | pass, pass | 86c1967 |
| mutants | 85% of 30, 70% of 20 | 83% (25 of 30), 95% (19 of 20) | 86c1967, pending |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. The sign-off is
the installed `signoff` command, which the project needs and does not contain;
only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, bench, coverage and mutants, four-state check, the flow through placement, floorplan check, early sign-off |
| `make place`, `make route`, `make gds` | the flow up to a stage; each stage saves `build/wpc/STAGE.odb` |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/wpc.toml` and the project's own checks |
| `make cases` | regenerates the bench cases from the reference model |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. `NUM` sets the thread count (default 8).
