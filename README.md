# WPC engine

The write precompensation and nonlinearity measurement engine of a disk drive
SoC. During measurement sectors it fits a per-pattern readback model by LMS
from four equalized samples and four detector decisions per cycle, and keeps
per-pattern error statistics, so that firmware can set write precompensation
per bit pattern. It is one flat block in IHP SG13G2 with twelve two-port
256x32 SRAMs, at 137 MHz (7.30 ns) at the slow corner, about 50,000 synthesized cells at
DERIV_TAPS 3.

![routed A0 block of run 33, whose final database equals release 1.5's (run 36): macros grey, band A blue, band B orange, other cells green (the rows of macro input diodes at the pin edges among them), spare cells black](runs/final.png)

![routed D0 block of run 33, whose final database equals release 1.5's (run 36), the square derivative: macros grey, lanes 0 and 1 blue (south), lanes 2 and 3 orange (north), other cells green (the rows of macro input diodes at the pin edges among them), spare cells black](runs/d0_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), integration notes are in
[doc/integration.rst](doc/integration.rst) and the run records are in
[runs/](runs/runs.rst).

## Status

**Release 1.5 (commit 5140fa7, run 36) is the latest release.** It adds an
antenna diode beside every SRAM input that logic drives, 648 in each revision.
Release 1.4's D0 GDS had two SRAM address inputs over the antenna limit (240
on Metal4 and 227 on Metal3, against 200) where the route reached the pin
above the driver's metal, and the SRAM's own wire takes up to 41% of the
limit. Sign-off's antenna check reads the SRAMs through their LEF and does not
see this, so `make check-antenna` reads each revision's final GDS, SRAMs
included, with a driver or diode counted only from the metal that joins it,
and is one of the own checks of `make signoff` (doc/plan.rst, Antennas at the
macros). To keep A0 and B0 under the 920,000 um2 goal with the diodes, A0's
global route steps cells with 0.5 ns of setup slack down a drive strength,
4,000 um2 in all, and each trim round buffers an SRAM input net that stays
over its pin's slew limit. B1 moves each revision bit that changes value to
the nearest tie cell of its new value that no bit reads (doc/eco.rst, B1 metal
fix): its own pair's other cell stands about 1,100 um from the read logic.

Run 36 ran `make signoff SIGNOFF_FLAGS=--release NUM=8` at 5140fa7 from a
clean checkout with the lock beside it (runs/run36_release.rst): SIGNOFF PASS
for A0, B0, B1 and D0 under the release bars, each equal to its row of
`runs/signoff.csv` (run 35 for A0, B0 and B1, run 31 for D0), with every own
check, `make check-antenna` on the four GDS among them, and the views of all
four, in 3:05:42.

A0 carries 616 spare cells (0.9% of the standard-cell area) and an ID revision
byte held on tie cells, so that a later stepping can be a metal-only fix, and
B1 is that fix on B0: coefficient freeze (`STEP[16]`) and revision 0x02, made
on 32 spare cells without a base-layer change (doc/plan.rst, Spare cells and
metal fixes; doc/eco.rst, B1 metal fix; doc/interface.rst, Revisions). D0 is
A0's netlist in a core of 1753.92 um square for a second SoC, with the
readback on the south edge and the register port and clock on the west edge,
closed at B0's margins (doc/plan.rst, Derivative D0). Nothing is listed in
`signoff/pending`. Releases 1.5 (5140fa7, run 36), 1.4 (1fd96ae, run 32), 1.3 (f35a399, run 30), 1.2
(352be7d, run 27), 1.1 (cf6df2d, run 22) and 1.0 (b328bdf, run 13) stay
buildable from their commits.

Open:

* `make check-antenna` passes every revision with every SRAM input under 200,
  with a gate each over 200 that stands (at most 220): A0, B0 and B1 one scan
  flop input at 201 on Metal3, D0 one clock gate input at 200 on Metal2
  (run 36).
* Sign-off's antenna check reads a macro only through its LEF, so it does not
  see the SRAMs' own wire and gates; `make check-antenna` stands in for that
  part of the rule. No `tool:` row is listed for it, since the locked pending
  list allows none.
* Standard-cell inputs driven by SRAM outputs have no diode of their own: the
  SRAM's LEF gives its output driver's diffusion on the pin's metal, and
  `make check-antenna` finds none of them over 200.
* The revision byte's cells that no bit reads have no net to hold them near
  the read logic, and placement leaves them about 1,100 um away at the east
  edge. B1 took the nearest free cells instead; a later change of a bit that
  has no near free cell of its new value would need a long wire with its
  antenna checked, or A0's placement to hold each pair together.
* D0's setup slack is +0.025 ns and A0's +0.026 ns, the smallest of the four.
* Sign-off's mutant check passes (87% of 30, 95% of 20) with the same five
  survivors in every revision: `in_gate` and
  `u_cdc.u_sync_request.first_stage` never reset, a lane's statistics reset
  synchronizer stuck at 1, lane 2's gate enable stuck at 1, and
  `update_acc` never reset. No test has been written yet that kills them.
* `u_reset.released_late`, the copy of the `clk` reset that clears the macro
  write enables and gate enables, is a single flop that samples `released`,
  which falls asynchronously with `rst_n`. A `rst_n` assertion inside its
  setup window can leave it metastable for a cycle while it drives those
  enables. It is unchanged and untested.
* With `scan_en` timed against both clocks in the shift mode, its paths to the
  other clock's flops take the interface constraints' crossing bound, so
  sign-off's excepted endpoints are about 12,800 (about 1,700 in release 1.3).
  The Liberty models are written from the functional constraints, with
  `scan_en` at 0; the views give its window in `scan_enable_*.rpt`.
* Equivalence and the RTL check compare with `scan_en` and `test_mode` at 0
  only (sign-off's notes); the scan chains are flushed by the own scan check.
* B1 changes nine masks, Metal1 to Metal5 and Via1 to Via4, and keeps
  TopVia1, TopMetal1, TopVia2 and TopMetal2 (`scripts/b1_report.py`). B1 is
  routed the plain way, which may move neighbouring wires on any layer up to
  Metal5; holding every unchanged net fixed, to keep more masks, left 971
  violations on the change (run 24).
* Sign-off's frozen figures for B1 count 5 cells removed while its
  `base_layers` item finds 0 changes: they are the tie cells of 5 spare
  groups whose only net, to spare inputs that the change took, was removed;
  they stand in sign-off's own B1 netlist with no connection and are drawn
  where B0 has them (run 35).
* The RTL check's compare points that rest on random cycles (428 of 20,176
  in A0, 429 in D0) stay open (run 15): they are the Booth-encoded products
  and the sums behind them, and dropping Booth would cost 58,000 um2.
  Equivalence of the final netlists with the synthesized one is a full proof
  in every revision.
* Under `--release`, sign-off's DRC check runs the kit's main deck without
  its extra rules for a block of this size; run 31 ran them clean on release
  1.4's databases, and none has run on release 1.5's.
* The trim round's new buffer for SRAM input nets (`flow/trim.tcl`) repeats
  the insertion code of B0's long-net buffers (`flow/wpc/eco.tcl`).

| target | limit | A0 release 1.5, 5140fa7, run 36 | B0 release 1.5, run 36 | B1 release 1.5, run 36 | D0 release 1.5, run 36 |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (release bars, 30 checks) | PASS (release bars, 31 checks) | PASS (release bars, 31 checks) | PASS (release bars, 30 checks) |
| standard-cell area | <= 920,000 um2 | 917,718 um2, 8,622 of it spares, 3,527 macro input diodes | 919,415 um2 | 919,415 um2 (B0's cells) | 907,389 um2, 13,521 of it spares |
| power on the workload, typical | <= 28.5 mW | 23.57 mW, 7.77 in the clock network, 0.26 in the spares (run 24) | 23.57 mW, 7.77 in the clock network | 23.57 mW, 7.77 in the clock network | 23.31 mW, 8.01 in the clock network |
| setup WNS, slow, 220 ps uncertainty | >= 0 | +0.026 ns | +0.040 ns | +0.040 ns | +0.025 ns |
| hold WNS, fast, 40 ps (A0) and 60 ps (B0, B1, D0) uncertainty | >= 0 | +0.033 ns | +0.059 ns | +0.059 ns | +0.041 ns |
| shift mode at 40 ns, setup from `scan_en` included | >= 0 | +30.13 ns | +30.28 ns | +30.27 ns | +30.91 ns |
| window for `scan_en` after a `clk` edge at the pin, slow / fast | | 0.69 to 31.51 / 0.50 to 35.59 ns | 0.72 to 31.66 / 0.53 to 35.64 ns | 0.72 to 31.65 / 0.53 to 35.63 ns | 0.70 to 32.01 / 0.47 to 35.79 ns |
| max transition, core | 1.2 ns (A0), 0.9 ns (B0, B1, D0) | met: 0 pins over at any corner; nearest its limit an SRAM data input, 0.542 of 0.595 ns (sign-off) | met; the same SRAM input, 0.542 ns (sign-off) | met; the same, 0.542 ns (sign-off) | met; nearest its limit a core pin at 0.887 ns (sign-off) |
| clock insertion delay, latest sink at slow | <= 3.0 ns | 2.472 ns (own check) | 2.474 ns (own check) | 2.473 ns (own check) | 2.404 ns (own check) |
| clock skew, slow | <= 0.7 ns | 0.398 ns (sign-off); 0.437 ns (own check) | 0.399 ns (sign-off); 0.439 ns (own check) | 0.398 ns (sign-off); 0.438 ns (own check) | 0.459 ns (sign-off); 0.486 ns (own check) |
| hold cells | < 8% of cell area | 0.94% | 1.12% | 1.12% | 1.46% |
| static IR drop | <= 3% per rail | 0.10% | 0.10% | 0.10% | 0.07% |
| supply pins on no net | none | none at every stage from the grid on (own check) | none after the ECO's trim rounds (own check) | none (sign-off) | none at every stage from the grid on (own check) |
| DRC, LVS, routing, antenna | clean | clean | clean | clean | clean |
| antenna in the GDS, SRAMs included (`make check-antenna`) | no gate over 200 (up to 220 may stand) | every SRAM input under 200; one scan flop input at 201 on Metal3 stands | the same | the same | every SRAM input under 200; one clock gate input at 200 on Metal2 stands (release 1.4 had two SRAM address inputs at 240 and 227, the faults) |
| equivalence | full proof | with A0's synthesized netlist | with A0's synthesized netlist | with the synthesized patched RTL | with its synthesized netlist |
| mutants | 85% of 30, 70% of 20 | 87%, 95% | 87%, 95% | 87%, 95% on B1's RTL | 87%, 95% |
| cells added, moved by the ECO | <= 3%, <= 2% (B0); none (B1) | | 223 added (0.37%), 36 moved (0.06%) (own report); 0.31% and 0.06% (sign-off); all 616 spares unchanged (own report) | 0 added, resized or moved; base layers unchanged (sign-off and own report) | |
| spares | about 1% of the cell area; D0: a spare of each type within 300 um of every logic cell | 616 cells, 8,622 um2 (0.94%), within 300 um of every logic cell | unchanged (own report) | 32 used, 584 free (own report) | 966 cells, 13,521 um2 (1.5%), within 223 um of every logic cell |
| core outline | D0: 3,062,000 to 3,092,000 um2, aspect 0.995 to 1.005 | 2307.84 x 1538.46 um | same | same | 1753.92 x 1753.92 um, 3,076,235 um2 |

The table gives release 1.5. Its figures for A0, B0 and B1 are those of run
35 (`signoff run ... --record` in the development build folder) and D0's
those of run 34; run 36 rebuilt all four final databases from a clean
checkout with the same MD5 sums, and the own checks (clock check, hold cells,
supplies, antenna, ECO and B1 reports) and views are run 36's. The `scan_en`
windows are rounded inwards. Release 1.4's figures are in
runs/run32_release.rst, release 1.3's in runs/run30_release.rst and release
1.1's in runs/run22_release.rst. The spares' power is run 24's, on A0's
database of that run.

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
| `make ci` | the landing checks: model tests, bench, coverage, mutants, the four-state check, the antenna check on its bad input and B1's bench on its patched copy, beside the flow through global placement with the spares and scan chains (`make stitch`), the supply, floorplan and macro-reset checks and early sign-off, for A0 and then for D0 (`.ci/run` with an empty HOME) |
| `make place`, `make route`, `make close`, `make gds` | the flow up to a stage; each stage saves `build/wpc/STAGE.odb`; `close` (with the antenna diodes) and `trim` are the repair rounds on the routed database's extraction, and the clock-tree stage ends with the clock check at three corners |
| `make signoff` | the whole flow to GDS; A0's sign-off and own checks beside the B0 ECO, B0's sign-off beside the B1 ECO, B1's sign-off beside the own checks and the views of the three revisions (`make signoff-revisions`), and beside all of them D0's build, sign-off, own checks and views (`make signoff-d0`) (`SIGNOFF_FLAGS=--record` writes each revision's row of `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars; 4:12:47 for A0 and B0 in run 22, release 1.1, on an older machine; 2:07:34 for the three revisions in run 27, release 1.2; 2:04:10 for all four in run 32, release 1.4; 3:05:42 for all four with `make check-antenna` on each GDS in run 36, release 1.5) |
| `make b0`, `make signoff-b0` | the B0 ECO on the A0 database, and its sign-off with the ECO report |
| `make b1-src`, `make b1`, `make signoff-b1` | B1's patched sources in `build/b1/src`, B1 on the B0 database with its synthesized netlist, and its sign-off with B1's report of spares, nets and masks (`make b1-report`) |
| `make d0`, `make signoff-d0` | D0, the square derivative, built in `build/wpc_d0/` at `D0_NUM` threads (default 6), and its sign-off with its own checks and views |
| `make views` | the hand-off views of the three revisions in `build/views/`; `make views-d0` those of D0 |
| `make check-antenna`, `make check-antenna-bad` | the antenna ratios of `ANTENNA_GDS` (default the block's final GDS), macros included, by a copy of the kit's antenna deck that counts a driver or diode only from the metal that joins it, which prints every gate over 200 and fails over 220 (`scripts/check_antenna_strict.py`, 13 minutes on A0 at 4 threads beside other runs), and the same check on a gate on a long Metal1 wire, which must fail |
| `make check-supplies`, `make check-supplies-bad` | every supply pin of `CHECK_STAGE`'s database on a net, and the same check on that database with one spare gate disconnected, which must fail (each stage of A0 and D0 that makes cells makes the check too) |
| `make cases` | regenerates the bench cases from the reference model |
| `openroad -python scripts/area_by_class.py --db DB` | standard-cell area of a database by the step that placed each cell (ties, electrical and setup repair, clock network, hold cells, diodes, spares) |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. `NUM` sets the thread count (default 8).
