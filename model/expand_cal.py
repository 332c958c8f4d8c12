import bisect
import itertools
import math
from dataclasses import dataclass, field
from pathlib import Path

from model import registers as reg
from model.stimulus import (CaseError, Command, SplitMix64, _choice, _decimal, _hex, parse_fields,
                            random_triggers)
from model.variant import BIN_PS, CAPTURE_PERIOD_PS

NS = 1_000
HALF_PERIOD_PS = CAPTURE_PERIOD_PS / 2

CAL_CONTROL = 0x0005
CAL_STATUS = 0x0006
CAL_ROUNDS = 0x0007
CAL_RETRIMS = 0x0008
CLOCK_TRIM = 0x0004
HIST = (0x0050, 0x0060)

# trim steps of PLL C and PLL D move group b by 4 and 5 units of 39.0625 ps
TRIM_C_PS = 156.25
TRIM_D_PS = 195.3125

# edges closer than this to a sampling instant may give either code
AMBIGUOUS_PS = 2.0
CLEARANCE_PS = 3.0

ROOT = Path(__file__).resolve().parents[1]
CONVERTERS = 3
PLL_B_CELLS = (4, 5, 6, 7, 12, 13, 14, 15)

# commands of the calibration cases, each field (name, kind) with kinds d, n, h, h16, a choice, or r (real)
CAL_GRAMMAR = {
    "calibration": (("engine", ("keep", "off")),),
    "cell_delays": (("file", "path"),),
    "cell_window": (("converter", "n"), ("cell", "n"), ("minimum", "n")),
    "clock_offset": (("ps", "r"),),
    "clock_skew": (("clock", "n"), ("ps", "r")),
    "clock_drift": (("rate", "r"), ("start", "n"), ("stop", "n")),
    "trig_uncorrelated": (("seed", "n"), ("source", "n"), ("first", "n"), ("count", "n"), ("period", "n"),
                          ("width", "n"), ("phases", ("random", "even"))),
    "trig_locked": (("source", "n"), ("first", "n"), ("count", "n"), ("period", "n"), ("width", "n"),
                    ("phase", "n")),
    "trig_slipping": (("source", "n"), ("first", "n"), ("count", "n"), ("period", "n"), ("width", "n"),
                      ("periods", "r"), ("k", "n")),
    "hist_expect": (),
    "check_group": (("ps", "r"),),
    "check_field": (("address", "h16"), ("lsb", "n"), ("width", "n"), ("low", "d"), ("high", "d")),
    "wait_field": (("address", "h16"), ("lsb", "n"), ("width", "n"), ("minimum", "d"), ("timeout", "n")),
    "wait_reg": (("address", "h16"), ("data", "h"), ("mask", "h"), ("timeout", "n")),
    "wait_change": (("address", "h16"), ("lsb", "n"), ("width", "n"), ("timeout", "n")),
    "wait_edges": (),
}

CAL_GENERATORS = ("trig_uncorrelated", "trig_locked", "trig_slipping", "trig_random")

# commands of other cases that a calibration case may use as they are
PLAIN = ("variant", "adc", "adc_delay", "wait_ready", "reg", "check_reg", "epoch", "trig", "toggle", "wait_us",
         "wait_frames", "lock_loss", "trim", "reset", "host_stall", "host_rate", "usb_drift", "end",
         "trig_random")


def handles(text):
    for raw in text.splitlines():
        body = raw.split("#", 1)[0].split()
        if body and body[0] in CAL_GRAMMAR:
            return True
    return False


def _real(token, line, name):
    try:
        value = float(token)
    except ValueError:
        raise CaseError(f"line {line}: {name} {token!r} is not a number") from None
    if not math.isfinite(value):
        raise CaseError(f"line {line}: {name} {token!r} is not finite")
    return value


def parse_cal(text):
    commands = []
    for number, raw in enumerate(text.splitlines(), start=1):
        body = raw.split("#", 1)[0].strip()
        if not body:
            commands.append(Command(number, None, (), raw))
            continue
        tokens = body.split()
        op = tokens[0]
        if op in CAL_GRAMMAR:
            grammar = CAL_GRAMMAR[op]
            if len(tokens) - 1 != len(grammar):
                raise CaseError(f"line {number}: {op} takes {len(grammar)} fields, not {len(tokens) - 1}")
            values = []
            for token, (name, kind) in zip(tokens[1:], grammar):
                if kind == "r":
                    values.append(_real(token, number, name))
                elif kind == "path":
                    values.append(token)
                else:
                    values.append(_plain_field(name, kind, token, number))
            commands.append(Command(number, op, tuple(values), raw))
        elif op in PLAIN:
            commands.append(Command(number, op, parse_fields(op, tokens[1:], number), raw))
        else:
            raise CaseError(f"line {number}: unknown command {op!r}")
    real = [c for c in commands if c.op]
    if not real or real[0].op != "variant":
        raise CaseError("the first command must be variant")
    if real[-1].op != "end":
        raise CaseError("the last command must be end")
    if sum(c.op == "variant" for c in real) != 1 or sum(c.op == "end" for c in real) != 1:
        raise CaseError("variant and end appear once each")
    if sum(c.op == "calibration" for c in real) != 1:
        raise CaseError("a calibration case has exactly one calibration line")
    return commands


def _plain_field(name, kind, token, line):
    if isinstance(kind, tuple):
        return _choice(token, line, name, kind)
    if kind in ("d", "n"):
        return _decimal(token, line, name, low=0 if kind == "n" else None)
    return _hex(token, line, name, 16 if kind == "h16" else 32)


# routed capture cells: per converter and PLL B cell, the delay from the cell's clock edge to the D pin of its
# retiming register and that register's setup and hold, all in ps
def read_cell_delays(name, line):
    path = ROOT / name
    try:
        text = path.read_text()
    except OSError as problem:
        raise CaseError(f"line {line}: {problem}") from None
    figures = {}
    for number, raw in enumerate(text.splitlines(), start=1):
        fields = raw.split("#", 1)[0].split()
        where = f"line {line}: {name}:{number}"
        if not fields or fields[0] == "group_offset":
            continue
        if fields[0] != "cell":
            raise CaseError(f"{where}: unknown line {fields[0]!r}")
        if len(fields) != 6:
            raise CaseError(f"{where}: a cell line has converter, cell, route, setup and hold")
        try:
            converter, cell = int(fields[1]), int(fields[2])
            route, setup, hold = (float(value) for value in fields[3:])
        except ValueError:
            raise CaseError(f"{where}: malformed cell line") from None
        if converter not in range(CONVERTERS) or cell not in PLL_B_CELLS or (converter, cell) in figures:
            raise CaseError(f"{where}: converter {converter} cell {cell} is not a PLL B cell or appears twice")
        if not 0.0 < route < CAPTURE_PERIOD_PS or setup < 0.0 or hold < 0.0:
            raise CaseError(f"{where}: route, setup or hold out of range")
        figures[(converter, cell)] = (route, setup, hold)
    if not figures:
        raise CaseError(f"line {line}: {name} gives no cell")
    return figures


# capture clocks

@dataclass
class Ramp:
    rate: float
    start: float
    stop: float

    def delay(self, time):
        if self.rate == 0.0 or time <= self.start:
            return 0.0
        return self.rate * (min(time, self.stop) - self.start) / 1.0e6


@dataclass
class CaptureClocks:
    """Sampling instants of the 16 capture cells, as the PLL models place them."""
    offset: float = 0.0
    skew: list = field(default_factory=lambda: [0.0] * 8)
    ramps: list = field(default_factory=list)
    step_times: list = field(default_factory=lambda: [-math.inf])
    step_shifts: list = field(default_factory=lambda: [0.0])

    def group(self, time):
        shift = self.offset + sum(ramp.delay(time) for ramp in self.ramps)
        index = bisect.bisect_right(self.step_times, time) - 1
        return shift + self.step_shifts[index]

    def add_steps(self, time, steps_c, steps_d):
        self.step_times.append(time)
        self.step_shifts.append(TRIM_C_PS * steps_c + TRIM_D_PS * steps_d)

    def shift(self, cell, time):
        clock = cell % 8
        return self.skew[clock] + (self.group(time) if clock >= 4 else 0.0)

    # the shifts of all eight clocks with one look-up of the group
    def shifts(self, time):
        group = self.group(time)
        return [self.skew[clock] + (group if clock >= 4 else 0.0) for clock in range(8)]

    # the latest sample of a cell before the edge of cap_clk[0] that retimes it into window m;
    # cells 0 to 8 are taken at the next rising edge, cells 9 to 15 at the falling edge before it
    def sample_time(self, cell, window, time):
        return sample_at(cell, window, self.shift(cell, time))


def sample_at(cell, window, shift):
    capture = (window + 1) * CAPTURE_PERIOD_PS + (HALF_PERIOD_PS if cell >= 9 else 0.0)
    instant = cell * BIN_PS + shift
    k = math.ceil((capture - instant) / CAPTURE_PERIOD_PS) - 1
    return k * CAPTURE_PERIOD_PS + instant


class Pad:
    def __init__(self, pulses):
        self.pulses = sorted(pulses)
        self.starts = [start for start, _ in self.pulses]
        # latest stop so far, so that a search can skip every pulse that ends before it
        self.reach = list(itertools.accumulate((stop for _, stop in self.pulses), max))
        self.changes = sorted(self.starts + [stop for _, stop in self.pulses])

    # the level can change only at a start or a stop
    def steady(self, low, high):
        index = bisect.bisect_right(self.changes, low)
        return index == len(self.changes) or self.changes[index] > high

    def level(self, time):
        index = bisect.bisect_right(self.starts, time) - 1
        return index >= 0 and self.pulses[index][0] <= time < self.pulses[index][1]

    def transitions(self):
        for start, stop in self.pulses:
            yield start
            yield stop


@dataclass
class Detection:
    window: int
    coarse: int
    code: int
    edge: float
    clearance: float
    counted: bool = True
    cause: float = math.nan


def window_samples(clocks, window, time):
    shifts = clocks.shifts(time)
    samples = [sample_at(15, window - 1, shifts[7])]
    samples += [sample_at(cell, window, shifts[cell % 8]) for cell in range(16)]
    return samples


def window_levels(clocks, pad, window, falling, time):
    samples = window_samples(clocks, window, time)
    bits = [pad.level(s) != falling for s in samples]
    return bits, samples


# histogram qualification: the raw PLL A cells from cell 11 of the previous word to cell 0 of the next,
# in the order of their instants
A_CELLS = (0, 1, 2, 3, 8, 9, 10, 11)


def a_sequence(clocks, window, time):
    shifts = clocks.shifts(time)
    return ([sample_at(11, window - 1, shifts[3])] + [sample_at(cell, window, shifts[cell % 8]) for cell in A_CELLS]
            + [sample_at(0, window + 1, shifts[0])])


def a_steps(levels):
    """Rises of the raw PLL A sequence: the head pair (cell 11 of the word before to cell 0), any step
    inside the word, and the tail pair (cell 11 to cell 0 of the word after)."""
    rises = [not before and after for before, after in zip(levels, levels[1:])]
    return rises[0], any(rises[1:-1]), rises[-1]


def smooth(bits):
    out = list(bits)
    for i in range(1, 16):
        out[i] = (bits[i - 1] and bits[i]) or (bits[i] and bits[i + 1]) or (bits[i - 1] and bits[i + 1])
    return out


def detect(clocks, pulses, falling=False):
    """Every window in which the converter finds an edge, with its raw code and coarse time, and whether the
    histograms count it."""
    pad = Pad(pulses)
    # the selected edge that a word decodes is the last one before its latest sample
    selected = sorted(stop if falling else start for start, stop in pad.pulses)
    windows = set()
    for time in pad.transitions():
        base = math.floor(time / CAPTURE_PERIOD_PS)
        windows.update(range(base - 2, base + 2))
    result = []
    consumed_windows = set()
    for window in sorted(windows):
        time = window * CAPTURE_PERIOD_PS
        # every sample lies within a capture period before its retiming edge, and equal levels smooth
        # to equal levels, which hold no edge
        if pad.steady(time - HALF_PERIOD_PS - 1.0, time + 3 * HALF_PERIOD_PS + 1.0):
            continue
        samples = window_samples(clocks, window, time)
        if pad.steady(min(samples), max(samples)):
            continue
        level = smooth([pad.level(s) != falling for s in samples])
        position = next((p for p in range(16) if not level[p] and level[p + 1]), None)
        if position is None:
            continue
        edges = _nearby(pad, samples)
        edge = edges[0] if edges else math.nan
        margin = min((abs(s - t) for s in samples for t in edges), default=math.inf)
        code = (position - 1) % 16
        # a word counted through the shared pair of cell 11 and the next cell 0 alone uses the pair up, so a
        # short pulse is counted once while an edge in every word still counts in each
        head, inner, tail = a_steps([pad.level(t) != falling for t in a_sequence(clocks, window, time)])
        head_free = head and window - 1 not in consumed_windows
        counted = inner or tail or head_free
        if tail and not inner and not head_free:
            consumed_windows.add(window)
        index = bisect.bisect_right(selected, max(samples)) - 1
        cause = selected[index] if index >= 0 else math.nan
        result.append(Detection(window, window - 1 if position == 0 else window, code, edge, margin, counted,
                                cause))
    return result


def _nearby(pad, samples):
    low, high = min(samples) - 1, max(samples) + 1
    index = max(bisect.bisect_left(pad.starts, low - 1.0e6), bisect.bisect_left(pad.reach, low))
    found = []
    for position in range(index, len(pad.pulses)):
        start, stop = pad.pulses[position]
        if start > high:
            break
        for t in (start, stop):
            if low <= t <= high:
                found.append(t)
    return found


def instants(clocks, time):
    """Sampling instants of one period, modulo the capture period, at a given time."""
    shifts = clocks.shifts(time)
    return [(cell * BIN_PS + shifts[cell % 8]) % CAPTURE_PERIOD_PS for cell in range(16)]


def nearest_instant(clocks, time):
    phase = time % CAPTURE_PERIOD_PS
    best = None
    for instant in instants(clocks, time):
        d = (phase - instant + HALF_PERIOD_PS) % CAPTURE_PERIOD_PS - HALF_PERIOD_PS
        if best is None or abs(d) < abs(best):
            best = d
    return best


# trigger generators

# an edge too close to an instant moves away from it on its own side, so that its code stays
def clear_of_instants(clocks, time, width):
    for edge in (time, time + width):
        distance = nearest_instant(clocks, edge)
        if abs(distance) < CLEARANCE_PS:
            time += round(math.copysign(CLEARANCE_PS, distance) - distance) or 1
    return time


# any 2^k consecutive indices put exactly one phase in every 2^-k of the period, so a round that starts
# anywhere in the stream sees code counts within one of their widths, and so do its two halves
def van_der_corput(index, bits=24):
    reversed_bits = int(f"{index & ((1 << bits) - 1):0{bits}b}"[::-1], 2)
    return reversed_bits / (1 << bits)


def uncorrelated(clocks, seed, first, count, period, width, phases, line):
    """Edge k at first + k period + a phase in one capture period, random or evenly spread."""
    if period < max(4 * CAPTURE_PERIOD_PS, CAPTURE_PERIOD_PS + width + 2000) or width < 1000:
        raise CaseError(f"line {line}: trig_uncorrelated needs a period of at least four capture periods and "
                        f"of width + 8,250 ps, and a width of at least 1,000 ps")
    generator = SplitMix64(seed)
    start = (generator.next() % 1_000_000) / 1_000_000
    times = []
    for k in range(count):
        if phases == "random":
            phase = generator.next() % CAPTURE_PERIOD_PS
        else:
            phase = int(((start + van_der_corput(k)) % 1.0) * CAPTURE_PERIOD_PS)
        base = first + k * period
        times.append(clear_of_instants(clocks, base + (phase - base) % CAPTURE_PERIOD_PS, width))
    return times


def locked(clocks, first, count, period, width, phase, line):
    if period % CAPTURE_PERIOD_PS or phase >= CAPTURE_PERIOD_PS:
        raise CaseError(f"line {line}: trig_locked needs a whole number of capture periods and a phase "
                        f"below one period")
    time = clear_of_instants(clocks, first + phase, width)
    return [time + k * period for k in range(count)]


def slipping(clocks, first, count, period, width, periods, k, line):
    slip = periods * CAPTURE_PERIOD_PS / (1 << k)
    if period < width + 3 * CAPTURE_PERIOD_PS:
        raise CaseError(f"line {line}: trig_slipping needs a period of at least width + 3 capture periods")
    return [clear_of_instants(clocks, first + k_edge * period + round(k_edge * slip), width)
            for k_edge in range(count)]


# expansion

@dataclass
class CalCase:
    var: str = ""
    keep: bool = False
    clocks: CaptureClocks = field(default_factory=CaptureClocks)
    epoch_seen: bool = False
    hist_expect: bool = False
    hist_enabled_before_epoch: bool = False
    hist_written: bool = False
    pulses: dict = field(default_factory=lambda: {0: [], 1: []})
    control: int = 0
    checks: list = field(default_factory=list)
    cell_delays: dict = field(default_factory=dict)


def expand(text):
    commands = parse_cal(text)
    case = CalCase()
    out = []
    for command in commands:
        op, args = command.op, command.args
        if op is None:
            out.append(command)
            continue
        if op == "calibration":
            case.keep = args[0] == "keep"
            out.append(Command(command.line, None, (), f"# {command.text.strip()}"))
            continue
        if op == "epoch":
            if case.epoch_seen:
                raise CaseError(f"line {command.line}: a calibration case has one epoch")
            case.epoch_seen = True
            if not case.keep:
                out.append(Command(command.line, "calibration_off", (), "calibration_off", generated=True))
            out.append(command)
            continue
        if op == "variant":
            case.var = args[0]
        elif op == "clock_offset":
            if case.epoch_seen:
                raise CaseError(f"line {command.line}: clock_offset comes before the epoch")
            case.clocks.offset = args[0]
        elif op == "clock_skew":
            clock, ps = args
            if not 1 <= clock <= 7:
                raise CaseError(f"line {command.line}: clock_skew takes capture clock 1 to 7")
            if case.epoch_seen:
                raise CaseError(f"line {command.line}: clock_skew comes before the epoch")
            case.clocks.skew[clock] = ps
        elif op == "cell_delays":
            if case.epoch_seen or case.cell_delays:
                raise CaseError(f"line {command.line}: cell_delays comes once, before the epoch")
            case.cell_delays = read_cell_delays(args[0], command.line)
            out.append(Command(command.line, None, (), f"# {command.text.strip()}"))
            for (converter, cell), (route, setup, hold) in sorted(case.cell_delays.items()):
                out.append(Command(command.line, "cell_delay", (converter, cell, route, setup, hold),
                                   f"cell_delay {converter} {cell} {route:.1f} {setup:.1f} {hold:.1f}",
                                   generated=True))
            continue
        elif op == "cell_window":
            converter, cell, _ = args
            if (converter, cell) not in case.cell_delays:
                raise CaseError(f"line {command.line}: cell_window names a cell without a cell_delays figure")
        elif op == "clock_drift":
            rate, start_ns, stop_ns = args
            if not case.epoch_seen or stop_ns <= start_ns:
                raise CaseError(f"line {command.line}: clock_drift needs the epoch and a stop after its start")
            case.clocks.ramps.append(Ramp(rate, start_ns * NS, stop_ns * NS))
        elif op == "reg":
            address, data = args
            if address == reg.TRIG_CONTROL:
                case.control = data
            if address == reg.HIST_CONTROL and data & 1:
                case.hist_written = True
                case.hist_enabled_before_epoch |= not case.epoch_seen
        elif op == "hist_expect":
            case.hist_expect = True
            continue
        elif op in CAL_GENERATORS:
            if not case.epoch_seen:
                raise CaseError(f"line {command.line}: {op} before epoch")
            out.extend(generate(case, command))
            continue
        elif op == "trig":
            time, source, width = args
            case.pulses[source].append((time, time + width))
        elif op == "toggle":
            raise CaseError(f"line {command.line}: toggle is not modelled in a calibration case")
        out.append(command)
    for source in (0, 1):
        pulses = sorted(case.pulses[source])
        for (start, stop), (after, _) in zip(pulses, pulses[1:]):
            if after <= stop:
                raise CaseError(f"pulses on input {source} overlap at {after} ps")
    stimulus = "".join(c.text.rstrip("\n") + "\n" for c in out)
    return stimulus, expected_text(case), case


# every other case runs with the engine off from before its epoch
def engine_off(commands):
    result = []
    for command in commands:
        if command.op == "epoch" and not any(c.op == "calibration_off" for c in result):
            result.append(Command(command.line, "calibration_off", (), "calibration_off", generated=True))
        result.append(command)
    return result


def generate(case, command):
    op, args = command.op, command.args
    if op == "trig_uncorrelated":
        seed, source, first_ns, count, period, width, phases = args
        times = uncorrelated(case.clocks, seed, first_ns * NS, count, period, width, phases, command.line)
    elif op == "trig_locked":
        source, first_ns, count, period, width, phase = args
        times = locked(case.clocks, first_ns * NS, count, period, width, phase, command.line)
    elif op == "trig_slipping":
        source, first_ns, count, period, width, periods, k = args
        times = slipping(case.clocks, first_ns * NS, count, period, width, periods, k, command.line)
    else:
        triggers = random_triggers(*args, command.line)
        source, width = args[1], args[6]
        times = [time for time, _, _ in triggers]
    if source > 1 or count < 1:
        raise CaseError(f"line {command.line}: {op} takes input 0 or 1 and at least one edge")
    result = []
    for time in times:
        case.pulses[source].append((time, time + width))
        result.append(Command(command.line, "trig", (time, source, width), f"trig {time} {source} {width}",
                              generated=True))
    return result


def counted_hits(clocks, pulses, falling):
    return sum(found.counted for found in detect(clocks, pulses, falling))


def hist_edges(clocks, pulses, falling):
    """Selected edges that the histogram does not count exactly once, with their counts."""
    counts = {stop if falling else start: 0 for start, stop in pulses}
    for found in detect(clocks, pulses, falling):
        if found.counted and found.cause in counts:
            counts[found.cause] += 1
    return [(time, count) for time, count in sorted(counts.items()) if count != 1]


def hist_lines(clocks, pulses, falling):
    return [f"hist_edge {source} {time:.0f} {count}\n" for source in (0, 1)
            for time, count in hist_edges(clocks, pulses[source], falling)]


def histogram(case, source):
    counts = [0] * 16
    falling = bool(case.control & 2)
    for found in detect(case.clocks, case.pulses[source], falling):
        counts[found.code] += found.counted
    return counts


def expected_text(case):
    lines = ["deferred\n"]
    # the retrims of the engine are not known here, so the edges are judged at the clocks of the epoch
    if case.hist_written:
        lines += hist_lines(case.clocks, case.pulses, bool(case.control & 2))
    if case.hist_expect:
        if not case.hist_enabled_before_epoch:
            raise CaseError("hist_expect needs HIST_CONTROL enabled before the epoch")
        for source in (0, 1):
            for code, count in enumerate(histogram(case, source)):
                lines.append(f"reg {HIST[source] + code:04x} {count:08x} ffffffff\n")
    return "".join(lines)


# engine arithmetic of one round, for choosing case figures and checking registers

HALF_BOUND = {8: 20, 9: 28, 10: 39, 11: 55, 12: 78, 13: 110, 14: 155, 15: 220, 16: 310, 17: 439, 18: 620,
              19: 877, 20: 1240}
NON_EDGE = (0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14)
EDGE = (3, 7, 11, 15)


@dataclass
class Round:
    passed: bool
    delta: int = 0
    sweep: bool = False
    retrim: bool = False
    steps: int = 0
    table: list = None


def round_result(half, full, k):
    n = 1 << k
    passed = all(abs(160 * full[q] - 10 * n) <= n and abs(2 * half[q] - full[q]) <= HALF_BOUND[k]
                 for q in NON_EDGE)
    if not passed:
        return Round(False)
    d = full[3] + full[11] - full[7] - full[15]
    delta = max(-32768, min(32767, (3125 * d + n) // (2 * n)))
    if any(full[q] == 0 for q in EDGE) or 4 * abs(d) >= n:
        return Round(True, delta, sweep=True)
    if 625 * abs(d) > (n << 4):
        return Round(True, delta, retrim=True, steps=(40 * d + n // 2) // n)
    table = []
    below = 0
    for q in range(16):
        table.append(min(255, (2 * below + full[q] + (n >> 8)) // (n >> 7)))
        below += full[q]
    return Round(True, delta, table=table)


def rounds(detections, k):
    """Rounds over the counted detections, taken back to back from the first."""
    detections = [found for found in detections if found.counted]
    n = 1 << k
    result = []
    for start in range(0, len(detections) - n + 1, n):
        codes = [found.code for found in detections[start:start + n]]
        half = [codes[:n // 2].count(q) for q in range(16)]
        full = [codes.count(q) for q in range(16)]
        result.append(round_result(half, full, k))
    return result
