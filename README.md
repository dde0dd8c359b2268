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

**Not signed off.** A0 was built from an empty folder at 14afb96 and signed
off whole on its routed database (run 9): routing, LVS and parasitics are
clean, DRC is clean and 20 checks pass, but setup (-0.740 ns), hold on scan paths
(-0.368 ns), 48 slew and 7 capacitance pins, port-register skew and one
clock pin's slew stay open, and the project's clock check fails on insertion
delay and skew. The whole run was taken before the closing round, which
repairs setup and hold on the routed database's extraction. Sign-off's
timing checks on the closed database read setup -0.679 ns with every hold
check met and 6 slew pins left. The RTL change
after it (a589ed7) brings placed setup within 5% of the period (run 10) and
has not been routed yet. B0 has not been built on this A0. Every open item
stands in [signoff/pending](signoff/pending) with its figure.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput | 547.9 Msample/s | 547.95 Msample/s (bench, RTL and netlist) | 14afb96, run 9 |
| setup WNS, slow, 220 ps uncertainty | >= 0 | -0.740 ns, 163 endpoints (sign-off); -0.679 ns, 86 endpoints after the closing round (sign-off timing) | 14afb96, run 9 |
| placed setup WNS, slow | >= -0.37 ns | -0.367 ns (flow, ideal clocks) | a589ed7, run 10 |
| hold, 40 ps uncertainty | >= 0 | -0.368 ns slow, -0.264 ns fast on scan paths (sign-off); met at every corner after the closing round (sign-off timing) | 14afb96, run 9 |
| recovery, output setup | >= 0 | met (sign-off) | 14afb96, run 9 |
| max transition, core | 1.2 ns | 48 pins over at slow, worst 1.687 ns; 6 pins, worst 1.319 ns after the closing round | 14afb96, run 9 |
| capacitance, fanout | Liberty | 7 SRAM A_DOUT pins over 64 fF (worst 83.9); one fanout of 16 at the reg_clk root | 14afb96, run 9 |
| insertion delay | <= 3.0 ns | 3.261 ns slow (own check) | 14afb96, run 9 |
| skew | <= 0.7 ns | 1.098 ns slow, gated against ungated tree (own check) | 14afb96, run 9 |
| port registers from the clk mean | <= 0.5 ns | 0.691 ns, 0.701 ns after the closing round (sign-off) | 14afb96, run 9 |
| clock-pin slew, typical | <= 150 ps | 342 ps at one pin (sign-off) | 14afb96, run 9 |
| hold buffers | < 8% of cell area | 1.28% | 14afb96, run 9 |
| static IR drop | <= 3% per rail | 0.08% VDD, 0.07% VSS (sign-off) | 14afb96, run 9 |
| global-route overflow | 0 | 0 | 14afb96, run 9 |
| detailed-route violations | 0 | 0 | 14afb96, run 9 |
| LVS, routing, parasitics | clean | clean (sign-off) | 14afb96, run 9 |
| DRC | clean | clean, every deck but density (sign-off, 75 minutes) | 14afb96, run 9 |
| power on the workload | | 28.55 mW at typical (sum of sign-off's power table) | 14afb96, run 9 |
| cells (DERIV_TAPS 3) | plan 32,000, ceiling 64,000 | 45,858 (no buffers or ties) | ad1a9fd, run 3 |
| bench, coverage, gate-level simulation, equivalence | pass | pass | 14afb96, run 9 |
| mutants | 85% of 30, 70% of 20 | 83% (25 of 30), 95% (19 of 20) | a589ed7, pending |
| B0 hold 60 ps, transition 0.9 ns | >= 0, 0.9 ns | not built | |

The outline was fixed at RTL freeze at die 2328.00 x 1561.14 um
(3,634,334 um2), core 2307.84 x 1538.46 um. The floorplan still derives it
from the synthesized area, so the RTL changes after freeze grew run 9's die
to 2336.16 x 1564.92 um (3,655,900 um2, +0.6%); fixing it in the settings is
open.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. The sign-off is
the installed `signoff` command, which the project needs and does not contain;
only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (26 minutes on 15 cores at dd85040): model tests, bench, coverage and mutants, four-state check, the flow through placement, floorplan and macro-reset checks, early sign-off |
| `make place`, `make route`, `make close`, `make gds` | the flow up to a stage; each stage saves `build/wpc/STAGE.odb`; `close` is the repair round on the routed database's extraction |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/wpc.toml` and the project's own checks |
| `make cases` | regenerates the bench cases from the reference model |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. `NUM` sets the thread count (default 8).
