# Engine test cases

Each folder here is one case for the top-level testbench. A case is a list of
register-port requests made before the stimulus (`setup.hex`), one readback
word per `clk` cycle (`stim.hex`), register writes made during the stimulus
(`events.hex`, with their cycles in `events_at.hex`), and the bank contents and
registers expected once the engine is idle (`expect.hex`, `regs.hex`). The
testbench reads them with `$readmemh`.

The files are generated and never edited by hand:

    python3 model/gen_cases.py                             # every case
    python3 model/gen_cases.py align                       # one case
    python3 model/wpc_model.py --case tests/cases/align    # recompute and compare

The generator uses fixed seeds, so a rerun gives the same files. Expected
values come from the reference model (`model/wpc_model.py`) at DERIV_TAPS 4,
the value the top is built at. The model is bit- and cycle-exact at the banks.
Small hand-worked checks of the model are in `tests/model`
(`python3 -m pytest tests/model`).

## How the cases are built

Every case starts with a clear of all twelve banks and ends with ENABLE
cleared, so that the banks can be read back. Four cases then preload all four
coefficient banks with random values, because a fault in the context or gating
logic only shows when the products of context samples are not zero.

Every register write during the stimulus starts a pause of at least 40 cycles
with `rb_valid` low, so the exact cycle at which it reaches the `clk` side
changes no result. The generator checks this by running each case at several
register-port latencies (1 to 39 cycles), clear lengths and pipeline drain
lengths, and it refuses a case whose result depends on them. As a consequence
a disable never lands while beats are arriving, since the run has already
ended at the first valid-low cycle. A test that clears ENABLE during valid
beats needs the cycle at which the write took effect, and the model computes
its expectation from that:

    python3 model/wpc_model.py --case DIR --event-cycles CYCLES.hex --write OUT

Where a case needs realistic samples, each sample is formed from the decisions
through the linear target, a planted pattern-dependent transition shift and
amplitude loss, and Gaussian noise, and is placed ALIGN.DELAY samples ahead of
its decision. The LMS then has a real model to fit. Data sent while the engine
is disabled is random, so that stale samples would be caught.

## Cases

| case | cycles | valid beats | runs | setup requests | events |
|---|---|---|---|---|---|
| workload | 7,248 | 7,200 | 1 | 9 | 1 |
| forwarding | 827 | 527 | 16 | 10 | 1 |
| idle_start | 2,371 | 1,601 | 13 | 1,033 | 1 |
| enable_toggle | 2,986 | 1,165 | 20 | 1,033 | 43 |
| align | 2,002 | 1,232 | 6 | 1,033 | 19 |
| saturation | 2,810 | 2,120 | 2 | 2,081 | 17 |
| gate_valid | 2,047 | 1,794 | 167 | 1,033 | 1 |

**workload.** One sector of 7,200 consecutive beats with ALIGN.DELAY 6 and step
shifts 1 (NLTS) and 0 (PE). The learned tables follow the planted shift and
loss closely (correlation about 0.9 in every lane). This is the sustained
throughput run and the activity source for power.

**forwarding.** Runs whose decisions repeat with a period of 1 to 10 beats, so
that every lane meets each of its patterns again at exactly that distance. This
covers the coefficient forwarding window (distances 1 to 7), the collision
bypass (8) and the plain read (9 and 10), and for statistics the window (1 to
5), the bypass (6) and the read. Probe runs follow at distances 5 to 10: lane 0
meets one pattern twice, the first time with a large error, and no other beat
between has that pattern. The second estimate shows whether the first update
was visible, which checks the update delay at 9 cycles (not visible) and 10
cycles (visible).

**idle_start.** Twelve sectors, each after an idle of 9 to 600 cycles. The idle
is valid low, valid high with the gate low, or gate high with valid low. The
first measured samples of each run use the products of context samples, which
were read while the lane was coming out of its clock gate.

**enable_toggle.** ENABLE cleared and set again in mid-sector with 30, 1, 0 and
7 valid beats (gate high) while disabled, so that the decision history and the
alignment buffer must advance outside the run. Then fourteen short runs, each
followed by a disable written 0 to 13 cycles after its last beat, so that the
write lands in every cycle of the pipeline drain. It also covers ENABLE written
while already enabled, writes of ALIGN, STEP and a bank while enabled (each
completes with `reg_err`), a register read during the stimulus, and RUN_END
cleared by firmware at the end.

**align.** ALIGN.DELAY 0, 17, 31, 0, 31 and 8, each set while disabled. Random
data flows before and after each change, except for one change with no beats
around it, where the buffer still holds the previous run's samples. With the
delay at 31 the first 31 samples of a run are not measured. A write of ALIGN
while enabled completes with `reg_err`.

**saturation.** Statistics are preset near their limits: error sums near both
ends, squared sums near the top, counts of 65,530 to 65,535 in lane 0 and
65,534 in every entry of lane 2. Coefficients are preset near both limits and
SAMPLES is preset so that it wraps. The first run uses step shifts 0, large
`q` and `r` and extreme samples, so that the error, the increments and the
coefficients saturate and counts freeze (COUNT_FROZEN). Then a partial clear
(0x8A), firmware writes of near-full entries, step shifts 15 and a second run.
The setup also checks register masks (STEP, SHIFT1, ALIGN), writes to ID,
STATUS, an unmapped word and an unmapped page, and a bank write and an enable
during a clear, all of which complete with `reg_err`.

**gate_valid.** One-cycle valid gaps inside the gate, single valid beats with
the gate low, 30 single-beat runs, runs of 1 to 6 beats (shorter than the
context, or just long enough for the first update), gate toggling while valid
is low, one periodic pattern carried across one-cycle gaps so that updates meet
across run boundaries, and 1,500 cycles of random gate and valid.
