#!/usr/bin/env python3
import argparse
import os
import sys

# REGISTER MAP
REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_ALIGN = 0x03
REG_STEP = 0x04
REG_LINEAR0 = 0x05
REG_LINEAR1 = 0x06
REG_SHIFT0 = 0x07
REG_SHIFT1 = 0x08
REG_ERASE = 0x09
REG_CLEAR = 0x0A
REG_IRQ_STATUS = 0x0B
REG_IRQ_ENABLE = 0x0C
REG_SAMPLES = 0x0D

IRQ_CLEAR_DONE = 0x1
IRQ_RUN_END = 0x2
IRQ_COUNT_FROZEN = 0x4

ID_VALUE = 0x57500100

LANES = 4
BANKS = 12
WORDS = 256
COUNT_MAX = 0xFFFF

# BANK TIMING
READ_EDGE = 2
STAT_WRITE_EDGE = 8
COEF_WRITE_EDGE = 10

# CASE FILE OPCODES
OP_WRITE = 0x0
OP_WAIT = 0x1
OP_WRITE_ERR = 0x2
OP_READ = 0x3
OP_END = 0xF
STIM_END = 0xFFFFFFFFFF
EVENT_PAUSE = 40


class ModelError(Exception):
    pass


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def bank_page(lane, bank):
    return 3 * lane + bank + 1


def reg_addr(page, word):
    return (page << 8) | word


def coef_word(s, m):
    return ((m & 0xFFFF) << 16) | (s & 0xFFFF)


def stat_words(count, error_sum, square_sum):
    word0 = ((count & 0xFF) << 24) | (error_sum & 0xFFFFFF)
    word1 = (((count >> 8) & 0xFF) << 24) | (square_sum & 0xFFFFFF)
    return word0, word1


def stim_word(valid, gate, decisions, samples):
    word = (valid & 1) << 37 | (gate & 1) << 36 | (decisions & 0xF) << 32
    for lane in range(LANES):
        word |= (samples[lane] & 0xFF) << (8 * lane)
    return word


def split_stim_word(word):
    valid = (word >> 37) & 1
    gate = (word >> 36) & 1
    decisions = (word >> 32) & 0xF
    samples = [to_signed(word >> (8 * lane), 8) for lane in range(LANES)]
    return valid, gate, decisions, samples


def pack_op(op, addr, data):
    return (op & 0xF) << 44 | (addr & 0xFFF) << 32 | (data & 0xFFFFFFFF)


def split_op(word):
    return (word >> 44) & 0xF, (word >> 32) & 0xFFF, word & 0xFFFFFFFF


class Timing:
    """Uncertain clk-side timing of the register port and the status flags.

    A case is valid only if its results are the same for every setting that
    the RTL and the bench may have."""

    def __init__(self, event_latency=8, clear_cycles=256, busy_tail=COEF_WRITE_EDGE):
        self.event_latency = event_latency
        self.clear_cycles = clear_cycles
        self.busy_tail = busy_tail


TIMING_VARIANTS = (
    Timing(1, 256, 10),
    Timing(4, 270, 13),
    Timing(8, 258, 11),
    Timing(16, 264, 12),
    Timing(24, 256, 13),
    Timing(EVENT_PAUSE - 1, 270, 10),
)


class Beat:
    __slots__ = ("cycle", "index", "run", "pattern", "trans", "linear",
                 "sample", "measured", "s", "m", "err", "next_in_run")

    def __init__(self, cycle, index, run):
        self.cycle = cycle
        self.index = index
        self.run = run
        self.pattern = [0] * LANES
        self.trans = [0] * LANES
        self.linear = [0] * LANES
        self.sample = [0] * LANES
        self.measured = [False] * LANES
        self.s = [0] * LANES
        self.m = [0] * LANES
        self.err = [None] * LANES
        self.next_in_run = False


class WpcModel:
    def __init__(self, taps=4, timing=None):
        if not 3 <= taps <= 5:
            raise ModelError("DERIV_TAPS must be 3 to 5")
        self.taps = taps
        self.timing = timing or Timing()
        self.banks = [[0] * WORDS for _ in range(BANKS)]

        # registers
        self.enable = 0
        self.align = 0
        self.step_s = 0
        self.step_m = 0
        self.linear = [0] * 5
        self.shift = [0] * 5
        self.erase = 0
        self.samples = 0
        self.irq_status = 0
        self.irq_enable = 0

        # clk time, clear engine
        self.cycle = 0
        self.clear_end = None

        # readback history, indexed by sample
        self.decisions = []
        self.stream = []
        self.beat_count = 0

        # run tracking
        self.run_id = 0
        self.run_start = None
        self.last_run_cycle = None
        self.last_input_in_run = False
        self.run_end_times = []

        # pipeline, keyed by the cycle in the input register
        self.beats = {}

        # summary
        self.runs = 0
        self.measured_total = 0
        self.stat_writes = 0
        self.coef_writes = 0

    # STATUS
    def clearing(self):
        return self.clear_end is not None

    def busy(self):
        if self.clearing():
            return True
        if self.last_input_in_run:
            return True
        return (self.last_run_cycle is not None
                and self.cycle <= self.last_run_cycle + self.timing.busy_tail)

    def measure_bound(self):
        return max(self.taps + 7, self.align)

    # REGISTER PORT
    def reg_write(self, addr, data):
        """Returns True when the write completes with reg_err."""
        page = addr >> 8
        word = addr & 0xFF
        data &= 0xFFFFFFFF
        locked = self.enable or self.busy()
        if page == 0:
            if word == REG_CTRL:
                if data & 1:
                    if self.busy() and not self.enable:
                        return True
                    self.enable = 1
                else:
                    self.enable = 0
                return False
            if word == REG_IRQ_STATUS:
                self.irq_status &= ~data & 0x7
                return False
            if word == REG_IRQ_ENABLE:
                self.irq_enable = data & 0x7
                return False
            if word in (REG_ID, REG_STATUS) or word > REG_SAMPLES:
                return True
            if locked:
                return True
            if word == REG_ALIGN:
                self.align = data & 0x1F
            elif word == REG_STEP:
                self.step_s = data & 0xF
                self.step_m = (data >> 8) & 0xF
            elif word == REG_LINEAR0:
                for i in range(4):
                    self.linear[i] = to_signed(data >> (8 * i), 8)
            elif word == REG_LINEAR1:
                self.linear[4] = to_signed(data, 8)
            elif word == REG_SHIFT0:
                for j in range(4):
                    self.shift[j] = to_signed(data >> (8 * j), 8) if j < self.taps else 0
            elif word == REG_SHIFT1:
                self.shift[4] = to_signed(data, 8) if self.taps == 5 else 0
            elif word == REG_ERASE:
                self.erase = to_signed(data, 8)
            elif word == REG_CLEAR:
                self.start_clear(data & 0xFF)
            elif word == REG_SAMPLES:
                self.samples = data
            return False
        if 1 <= page <= BANKS:
            if locked:
                return True
            self.banks[page - 1][word] = data
            return False
        return True

    def reg_read(self, addr):
        """Returns (reg_err, reg_rdata)."""
        page = addr >> 8
        word = addr & 0xFF
        if page == 0:
            if word == REG_ID:
                return False, ID_VALUE | self.taps
            if word == REG_CTRL:
                return False, self.enable
            if word == REG_STATUS:
                return False, (int(self.busy()) | int(self.clearing()) << 1
                               | int(self.last_input_in_run) << 2)
            if word == REG_ALIGN:
                return False, self.align
            if word == REG_STEP:
                return False, self.step_s | self.step_m << 8
            if word == REG_LINEAR0:
                return False, sum((self.linear[i] & 0xFF) << (8 * i) for i in range(4))
            if word == REG_LINEAR1:
                return False, self.linear[4] & 0xFF
            if word == REG_SHIFT0:
                return False, sum((self.shift[j] & 0xFF) << (8 * j) for j in range(4))
            if word == REG_SHIFT1:
                return False, self.shift[4] & 0xFF
            if word == REG_ERASE:
                return False, self.erase & 0xFF
            if word == REG_CLEAR:
                return False, 0
            if word == REG_IRQ_STATUS:
                return False, self.irq_status
            if word == REG_IRQ_ENABLE:
                return False, self.irq_enable
            if word == REG_SAMPLES:
                return False, self.samples
            return True, 0
        if 1 <= page <= BANKS:
            if self.enable or self.busy():
                return True, 0
            return False, self.banks[page - 1][word]
        return True, 0

    def start_clear(self, mask):
        for lane in range(LANES):
            if mask >> lane & 1:
                self.banks[3 * lane] = [0] * WORDS
            if mask >> (lane + 4) & 1:
                self.banks[3 * lane + 1] = [0] * WORDS
                self.banks[3 * lane + 2] = [0] * WORDS
        self.clear_end = self.cycle + self.timing.clear_cycles

    def execute(self, op, addr, data, where):
        if op == OP_WRITE:
            if self.reg_write(addr, data):
                raise ModelError("%s: write 0x%03x <= 0x%08x completes with reg_err" % (where, addr, data))
        elif op == OP_WRITE_ERR:
            if not self.reg_write(addr, data):
                raise ModelError("%s: write 0x%03x <= 0x%08x takes effect, reg_err expected"
                                 % (where, addr, data))
        elif op == OP_READ:
            err, value = self.reg_read(addr)
            if err or value != data:
                raise ModelError("%s: read 0x%03x gives 0x%08x (reg_err %d), expected 0x%08x"
                                 % (where, addr, value, err, data))
        else:
            raise ModelError("%s: opcode %x is not allowed here" % (where, op))

    # SETUP
    def setup(self, ops):
        for index, (op, addr, data) in enumerate(ops):
            where = "setup %d" % index
            if op == OP_WAIT:
                if self.clear_end is not None:
                    self.clear_end = None
                    self.irq_status |= IRQ_CLEAR_DONE
                continue
            self.execute(op, addr, data, where)
        if self.clear_end is not None:
            raise ModelError("setup ends while a clear is running")

    # CLOCK EDGE
    def edge(self):
        t = self.cycle

        beat = self.beats.get(t - STAT_WRITE_EDGE)
        if beat is not None:
            self.write_statistics(beat)

        beat = self.beats.pop(t - COEF_WRITE_EDGE, None)
        if beat is not None:
            self.write_coefficients(beat)

        beat = self.beats.get(t - READ_EDGE)
        if beat is not None:
            self.read_and_estimate(beat)

        if self.clear_end is not None and t >= self.clear_end:
            self.clear_end = None
            self.irq_status |= IRQ_CLEAR_DONE
        while self.run_end_times and self.run_end_times[0] <= t:
            self.run_end_times.pop(0)
            self.irq_status |= IRQ_RUN_END

    def read_and_estimate(self, beat):
        taps = self.taps
        for lane in range(LANES):
            word = self.banks[3 * lane][beat.pattern[lane]]
            beat.s[lane] = to_signed(word, 16)
            beat.m[lane] = to_signed(word >> 16, 16)

        previous = self.beats.get(beat.cycle - 1)
        for lane in range(LANES):
            if not beat.measured[lane]:
                continue
            total = beat.linear[lane] << 15
            for j in range(taps):
                source = lane - j
                if source >= 0:
                    owner = beat
                else:
                    owner = previous
                    source += LANES
                    if owner is None or owner.run != beat.run:
                        raise ModelError("measured sample without its previous beat")
                total += owner.trans[source] * self.shift[j] * owner.s[source]
            total += beat.trans[lane] * self.erase * beat.m[lane]
            estimate = (total + (1 << 14)) >> 15
            beat.err[lane] = clamp(beat.sample[lane] - estimate, -128, 127)

    def write_statistics(self, beat):
        for lane in range(LANES):
            if not beat.measured[lane]:
                continue
            pattern = beat.pattern[lane]
            bank0 = self.banks[3 * lane + 1]
            bank1 = self.banks[3 * lane + 2]
            count = (bank1[pattern] >> 24) << 8 | (bank0[pattern] >> 24)
            if count == COUNT_MAX:
                continue
            error = beat.err[lane]
            error_sum = clamp(to_signed(bank0[pattern], 24) + error, -(1 << 23), (1 << 23) - 1)
            square_sum = min((bank1[pattern] & 0xFFFFFF) + error * error, (1 << 24) - 1)
            count += 1
            bank0[pattern], bank1[pattern] = stat_words(count, error_sum, square_sum)
            self.stat_writes += 1
            if count == COUNT_MAX:
                self.irq_status |= IRQ_COUNT_FROZEN

    def write_coefficients(self, beat):
        taps = self.taps
        following = self.beats.get(beat.cycle + 1)
        for lane in range(LANES):
            trans = beat.trans[lane]
            if trans == 0 or not beat.measured[lane]:
                continue
            if lane + taps - 1 >= LANES and not beat.next_in_run:
                continue
            correlation = 0
            for j in range(taps):
                index = lane + j
                if index < LANES:
                    error = beat.err[index]
                else:
                    error = following.err[index - LANES]
                correlation += self.shift[j] * error
            grad_s = trans * correlation
            grad_m = trans * self.erase * beat.err[lane]
            delta_s = self.scale(grad_s, self.step_s)
            delta_m = self.scale(grad_m, self.step_m)

            bank = self.banks[3 * lane]
            word = bank[beat.pattern[lane]]
            s = clamp(to_signed(word, 16) + delta_s, -32768, 32767)
            m = clamp(to_signed(word >> 16, 16) + delta_m, -32768, 32767)
            bank[beat.pattern[lane]] = coef_word(s, m)
            self.coef_writes += 1

    @staticmethod
    def scale(gradient, step):
        rounding = (1 << (step - 1)) if step else 0
        return clamp((gradient + rounding) >> step, -32768, 32767)

    # INPUT REGISTER
    def end_run(self):
        self.run_start = None
        self.runs += 1
        self.run_end_times.append(self.last_run_cycle + self.timing.busy_tail)

    def input(self, valid, gate, decisions, samples):
        t = self.cycle
        in_run = bool(valid and gate and self.enable)
        if not in_run and self.run_start is not None:
            self.end_run()
        self.last_input_in_run = in_run
        if not valid:
            return

        index = self.beat_count
        self.beat_count += 1
        for lane in range(LANES):
            self.decisions.append((decisions >> lane) & 1)
            self.stream.append(samples[lane])
        if not in_run:
            return

        if self.run_start is None:
            self.run_id += 1
            self.run_start = index
        beat = Beat(t, index, self.run_id)
        bound = self.measure_bound()
        a = self.decisions
        for lane in range(LANES):
            n = 4 * index + lane
            pattern = 0
            for i in range(1, 9):
                if n - i >= 0 and a[n - i]:
                    pattern |= 1 << (i - 1)
            beat.pattern[lane] = pattern
            beat.trans[lane] = a[n] - (a[n - 1] if n >= 1 else 0)
            linear = 0
            for i in range(5):
                x = 2 * a[n - i] - 1 if n - i >= 0 else -1
                linear += self.linear[i] * x
            beat.linear[lane] = linear
            beat.sample[lane] = self.stream[n - self.align] if n - self.align >= 0 else 0
            beat.measured[lane] = n - 4 * self.run_start >= bound
        measured = sum(beat.measured)
        self.samples = (self.samples + measured) & 0xFFFFFFFF
        self.measured_total += measured

        previous = self.beats.get(t - 1)
        if previous is not None and previous.run == beat.run:
            previous.next_in_run = True
        self.beats[t] = beat
        self.last_run_cycle = t

    def idle(self):
        return (not self.beats and self.clear_end is None and not self.run_end_times
                and not self.busy())


# CASE FILES
def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0].strip().replace("_", "")
            if not line:
                continue
            if line.startswith("@"):
                raise ModelError("%s: address records are not used" % path)
            words.append(int(line, 16))
    return words


def load_case(directory):
    def path(name):
        return os.path.join(directory, name)

    setup = []
    for word in read_hex(path("setup.hex")):
        if (word >> 44) == OP_END:
            break
        setup.append(split_op(word))
    else:
        raise ModelError("setup.hex has no terminator")

    stim = []
    for word in read_hex(path("stim.hex")):
        if word == STIM_END:
            break
        stim.append(split_stim_word(word))
    else:
        raise ModelError("stim.hex has no terminator")

    event_words = read_hex(path("events.hex"))
    event_cycles = read_hex(path("events_at.hex"))
    events = []
    for index, word in enumerate(event_words):
        if (word >> 44) == OP_END:
            break
        op, addr, data = split_op(word)
        events.append((event_cycles[index], op, addr, data))
    else:
        raise ModelError("events.hex has no terminator")

    case = {"setup": setup, "stim": stim, "events": events}
    if os.path.exists(path("expect.hex")):
        case["expect"] = read_hex(path("expect.hex"))
    if os.path.exists(path("regs.hex")):
        case["regs"] = read_hex(path("regs.hex"))
    return case


def check_events(stim, events):
    previous = None
    for number, (at, _, _, _) in enumerate(events):
        if previous is not None and at < previous + EVENT_PAUSE:
            raise ModelError("event %d at cycle %d is inside the pause of the previous event" % (number, at))
        if at + EVENT_PAUSE > len(stim):
            raise ModelError("event %d at cycle %d has no full pause in the stimulus" % (number, at))
        for cycle in range(at, at + EVENT_PAUSE):
            if stim[cycle][0]:
                raise ModelError("event %d: rb_valid is high in cycle %d of its pause" % (number, cycle))
        previous = at


def simulate(case, taps=4, timing=None, event_cycles=None):
    """event_cycles, when given, are the cycles whose input register first sees each event."""
    model = WpcModel(taps, timing)
    model.setup(case["setup"])
    stim = case["stim"]
    events = case["events"]
    if event_cycles is None:
        check_events(stim, events)
        latency = model.timing.event_latency
        event_cycles = [at + latency for at, _, _, _ in events]
    elif len(event_cycles) < len(events) or sorted(event_cycles[:len(events)]) != event_cycles[:len(events)]:
        raise ModelError("event cycles missing or out of order")
    pending = [(event_cycles[number], number, op, addr, data)
               for number, (_, op, addr, data) in enumerate(events)]
    idle_word = (0, 0, 0, [0] * LANES)
    t = 0
    while t < len(stim) or pending or not model.idle():
        model.edge()
        while pending and pending[0][0] == t:
            _, number, op, addr, data = pending.pop(0)
            model.execute(op, addr, data, "event %d" % number)
        model.input(*(stim[t] if t < len(stim) else idle_word))
        model.cycle += 1
        t += 1

    banks = [word for bank in model.banks for word in bank]
    return {
        "banks": banks,
        "regs": [model.samples, model.irq_status],
        "enable": model.enable,
        "cycles": len(stim),
        "beats": model.beat_count,
        "runs": model.runs,
        "measured": model.measured_total,
        "stat_writes": model.stat_writes,
        "coef_writes": model.coef_writes,
    }


def simulate_all_timings(case, taps=4):
    """Runs every timing variant and insists that the results agree."""
    results = [simulate(case, taps, timing) for timing in TIMING_VARIANTS]
    first = results[0]
    for timing, other in zip(TIMING_VARIANTS[1:], results[1:]):
        if other["banks"] != first["banks"] or other["regs"] != first["regs"]:
            raise ModelError("result depends on register-port timing (latency %d, clear %d, tail %d)"
                             % (timing.event_latency, timing.clear_cycles, timing.busy_tail))
    return first


def compare(case, result):
    problems = []
    expect = case.get("expect")
    if expect is None or len(expect) != BANKS * WORDS:
        problems.append("expect.hex missing or not %d words" % (BANKS * WORDS))
    else:
        for index, (want, got) in enumerate(zip(expect, result["banks"])):
            if want != got:
                page, word = divmod(index, WORDS)
                problems.append("page %d word 0x%02x: file 0x%08x, model 0x%08x" % (page + 1, word, want, got))
    regs = case.get("regs")
    if regs is None or len(regs) != 2:
        problems.append("regs.hex missing or not 2 words")
    else:
        for name, want, got in zip(("SAMPLES", "IRQ_STATUS"), regs, result["regs"]):
            if want != got:
                problems.append("%s: file 0x%08x, model 0x%08x" % (name, want, got))
    return problems


def write_results(directory, result):
    os.makedirs(directory, exist_ok=True)
    for name, words in (("expect.hex", result["banks"]), ("regs.hex", result["regs"])):
        with open(os.path.join(directory, name), "w") as handle:
            handle.writelines("%08x\n" % word for word in words)


def main(argv=None):
    parser = argparse.ArgumentParser(description="WPC engine reference model")
    parser.add_argument("--case", action="append", required=True, help="case folder (repeatable)")
    parser.add_argument("--taps", type=int, default=4, help="DERIV_TAPS")
    parser.add_argument("--event-cycles", help="hex file: cycle in which each event is first seen")
    parser.add_argument("--write", metavar="DIR", help="write expect.hex and regs.hex to DIR instead of comparing")
    args = parser.parse_args(argv)
    if (args.event_cycles or args.write) and len(args.case) != 1:
        parser.error("--event-cycles and --write take one case")

    failed = 0
    for directory in args.case:
        name = os.path.basename(os.path.normpath(directory))
        try:
            case = load_case(directory)
            if args.event_cycles:
                result = simulate(case, args.taps, event_cycles=read_hex(args.event_cycles))
            else:
                result = simulate_all_timings(case, args.taps)
            if args.write:
                write_results(args.write, result)
                print("wrote %s" % args.write)
                return 0
            problems = compare(case, result)
        except (ModelError, OSError, ValueError) as error:
            problems = [str(error)]
            result = None
        if problems:
            failed += 1
            print("FAIL %s" % name)
            for line in problems[:20]:
                print("  " + line)
            if len(problems) > 20:
                print("  ... %d more" % (len(problems) - 20))
        else:
            print("PASS %s: %d cycles, %d runs, %d measured samples, %d coefficient writes"
                  % (name, result["cycles"], result["runs"], result["measured"], result["coef_writes"]))
    print("%d passed, %d failed" % (len(args.case) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
