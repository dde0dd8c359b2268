# WPC engine

The write precompensation and nonlinearity measurement engine of a disk drive
SoC. During measurement sectors it fits a per-pattern readback model by LMS
from four equalized samples and four detector decisions per cycle, and keeps
per-pattern error statistics, so that firmware can set write precompensation
per bit pattern. It is one flat block in IHP SG13G2 with twelve two-port
256x32 SRAMs, at 137 MHz (7.30 ns) at the slow corner, about 46,000 cells at
DERIV_TAPS 3.

![routed A0 block: macros grey, band A blue, band B orange](runs/final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), integration notes are in
[doc/integration.rst](doc/integration.rst) and the run records are in
[runs/](runs/runs.rst).

## Status

**Not signed off.** A0 has been routed and signed off once (run 5): 21
checks passed, and it failed on timing, slew, capacitance and two open clock
port nets; the fixes
are in and the next A0 build has not reached routing yet. B0 has not been
built on a signed-off A0. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput | 547.9 Msample/s | 547.95 Msample/s (bench, RTL and netlists) | 10f02c7, run 5 |
| setup WNS, slow, 220 ps uncertainty | >= 0 | -14.338 ns (sign-off); with corrected flow RC -2.328 ns after the tree (run 6), -1.736 ns after the tree with the configuration copy (run 7) | 10f02c7, run 5; 6e1e0ee, run 6; a317f6b, run 7 |
| hold, 40 ps uncertainty, slow and fast | >= 0 | -0.283 ns slow, -0.249 ns fast (sign-off, scan paths) | 10f02c7, run 5 |
| max transition, core | 1.2 ns | 4,610 pins over at slow, worst 9.914 ns (macro address) | 10f02c7, run 5 |
| insertion delay | <= 3.0 ns | 2.138 ns slow (own check, estimated RC) | 10f02c7, run 4 |
| skew | <= 0.7 ns | 0.188 ns slow, 0.089 ns fast (own check) | 10f02c7, run 4 |
| hold buffers | < 8% of cell area | 2.02% | 10f02c7, run 4 |
| static IR drop | <= 3% per rail | 0.18% VDD, 0.11% VSS (sign-off) | 10f02c7, run 5 |
| global-route overflow | 0 | 0 | 10f02c7, run 4 |
| detailed-route violations | 0 | 0 | 10f02c7, run 4 |
| LVS, routing, DRC | clean | 2 opens and 2 Metal3 minimum-area markers, all on clk and reg_clk | 10f02c7, run 5 |
| power on the workload | | 19.96 mW (sign-off) | 10f02c7, run 5 |
| cells (DERIV_TAPS 3) | plan 32,000, ceiling 64,000 | 45,858 (no buffers or ties) | ad1a9fd, run 3 |
| bench, coverage, gate-level simulation, equivalence | pass | pass | 10f02c7, run 5 |
| mutants | 85% of 30, 70% of 20 | 83% (25 of 30), 95% (19 of 20) | 6e1e0ee, pending |
| B0 hold 60 ps, transition 0.9 ns | >= 0, 0.9 ns | not built | |

The outline is fixed at RTL freeze: die 2328.00 x 1561.14 um
(3,634,334 um2), core 2307.84 x 1538.46 um.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. The sign-off is
the installed `signoff` command, which the project needs and does not contain;
only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (17 minutes on 15 cores at b2a474f): model tests, bench, coverage and mutants, four-state check, the flow through placement, floorplan and macro-reset checks, early sign-off |
| `make place`, `make route`, `make gds` | the flow up to a stage; each stage saves `build/wpc/STAGE.odb` |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/wpc.toml` and the project's own checks |
| `make cases` | regenerates the bench cases from the reference model |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. `NUM` sets the thread count (default 8).
