import bisect
import math
from dataclasses import dataclass, field
from pathlib import Path

import numpy

from model import registers as reg
from model.retiming import CODES, JOIN_BOUNDARY, convert_words, phase_codes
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
# the group phase m read at the nominal offset with toggles that reach their samplers at their clock edges.
# the histograms count under the full rule where a valid m equals the valid reference code (CAL_REFERENCE),
# and under the PLL A rule elsewhere; the reference is invalid from power-up until the engine or the host
# sets it
FULL_RULE_PHASE = 4
CAL_REFERENCE = 0x000D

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
    "trig_periodic": (("source", "n"), ("first", "n"), ("count", "n"), ("period", "r"), ("width", "n")),
    "hist_expect": (),
    "check_group": (("ps", "r"),),
    "check_field": (("address", "h16"), ("lsb", "n"), ("width", "n"), ("low", "d"), ("high", "d")),
    "wait_field": (("address", "h16"), ("lsb", "n"), ("width", "n"), ("minimum", "d"), ("timeout", "n")),
    "wait_reg": (("address", "h16"), ("data", "h"), ("mask", "h"), ("timeout", "n")),
    "wait_change": (("address", "h16"), ("lsb", "n"), ("width", "n"), ("timeout", "n")),
    "wait_edges": (),
}

CAL_GENERATORS = ("trig_uncorrelated", "trig_locked", "trig_slipping", "trig_periodic", "trig_random")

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

    # the shifts of all eight clocks with one look-up of the group
    def shifts(self, time):
        group = self.group(time)
        return [self.skew[clock] + (group if clock >= 4 else 0.0) for clock in range(8)]

    def shifts_at(self, times):
        times = numpy.asarray(times, dtype=float)
        group = numpy.full(times.shape, float(self.offset))
        for ramp in self.ramps:
            if ramp.rate != 0.0:
                group += ramp.rate * (numpy.clip(times, ramp.start, ramp.stop) - ramp.start) / 1.0e6
        index = numpy.searchsorted(self.step_times, times, side="right") - 1
        group += numpy.asarray(self.step_shifts)[index]
        return numpy.array(self.skew, dtype=float) + numpy.where(numpy.arange(8) >= 4, group[:, None], 0.0)


@dataclass
class Detection:
    window: int
    coarse: int
    code: int
    edge: float
    clearance: float
    counted: bool = True
    cause: float = math.nan
    spoiled: bool = False
    full: bool = False


# group phase

# the toggles of the group phase measurement are sampled exactly at the PLL A instants in simulation, so only a
# flip this close to an instant is taken as readable either way
PHASE_GUARD_PS = 1.0


@dataclass
class Phases:
    """The group phase m in force from each time on (None while no measurement is in force), the B period
    that A word 0 takes under it, and whether the full hit rule is in force (m valid and equal to a valid
    reference code)."""
    times: list
    codes: list
    periods: list
    ambiguous: bool = False
    full: list = None


def b_period(clocks, time, code):
    """The B period that A word 0 takes when the measurement reads code at this time: the B period that starts
    at cap_clk[4] rising joins the A word whose period holds that edge, or the next one from m = 12 on, and a
    code across the period boundary from the true phase counts from the other A period."""
    phase = 4 * BIN_PS + clocks.shifts(time)[4]
    whole = math.floor(phase / CAPTURE_PERIOD_PS)
    fraction = (phase - whole * CAPTURE_PERIOD_PS) / BIN_PS
    base = -1 if code - fraction > CODES / 2 else 1 if fraction - code > CODES / 2 else 0
    return whole + base + (code >= JOIN_BOUNDARY)


def predicted_phases(clocks, time=0.0, reference=None):
    """The measurement at the clocks of one time, with the full rule in force where it equals the reference
    code (None: no valid reference, so the PLL A rule). A set of codes that differ in hit rule or word alignment
    is marked ambiguous."""
    shifts = clocks.shifts(time)
    fraction = ((4 * BIN_PS + shifts[4]) % CAPTURE_PERIOD_PS) / BIN_PS
    spread = [shifts[j % 8] if j % 8 < 4 else shifts[j % 8] - shifts[4] for j in range(CODES)]
    codes = phase_codes(fraction, spread, PHASE_GUARD_PS, PHASE_GUARD_PS)
    outcomes = {(code == reference, b_period(clocks, time, code)) for code in codes}
    return Phases([-math.inf], [codes[0]], [b_period(clocks, time, codes[0])], ambiguous=len(outcomes) > 1,
                  full=[codes[0] == reference])


def rule_changes(phases, references):
    """The hit rule from each change of m or of the reference on, as (time, full), full None while no m is
    valid; phases and references are sorted (time, code, valid)."""
    events = sorted([(time, 0, code, valid) for time, code, valid in phases] +
                    [(time, 1, code, valid) for time, code, valid in references])
    m = reference = None
    result = []
    for time, kind, code, valid in events:
        if kind == 0:
            m = code if valid else None
        else:
            reference = code if valid else None
        result.append((time, None if m is None else m == reference))
    return result


def recorded_phases(clocks, changes, references=()):
    """Phases from the measurements that the run recorded, each (time, m, valid), and from the reference code
    that the converters took, each (time, code, valid)."""
    phases = Phases([-math.inf], [None], [0], full=[False])
    m = None
    reference = None
    events = sorted([(time, 0, code, valid) for time, code, valid in changes] +
                    [(time, 1, code, valid) for time, code, valid in references])
    for time, kind, code, valid in events:
        if kind == 0:
            m = code if valid else None
        else:
            reference = code if valid else None
        phases.times.append(time)
        phases.codes.append(m)
        phases.periods.append(b_period(clocks, time, m) if m is not None else 0)
        phases.full.append(m is not None and m == reference)
    return phases


# converter

# words this far either side of a pad transition are decoded; B cells can sample up to two periods from their
# A word, and the word on each side of those is decoded as context
REACH = 5
# transitions are decoded in chunks split at a quiet stretch, where every word is steady
CHUNK_TRANSITIONS = 50_000
CHUNK_GAP = (2 * REACH + 4) * CAPTURE_PERIOD_PS


@dataclass
class Words:
    window: numpy.ndarray
    found: numpy.ndarray
    code: numpy.ndarray
    counted: numpy.ndarray
    spoiled: numpy.ndarray
    full: numpy.ndarray
    clearance: numpy.ndarray
    edge: numpy.ndarray
    cause: numpy.ndarray


def _chunks(transitions):
    start = 0
    while start < len(transitions):
        stop = min(start + CHUNK_TRANSITIONS, len(transitions))
        while stop < len(transitions) and transitions[stop] - transitions[stop - 1] <= CHUNK_GAP:
            stop += 1
        yield transitions[start:stop]
        start = stop


def convert(clocks, pulses, falling=False, phases=None):
    """Every word that holds a hit, a histogram count or a spoil, decoded as ets_tdc decodes it: the A cells
    sample their own period, the B cells the B period that the group phase in force joins to the word, and
    model.retiming.convert_words applies the decoder and the hit rule in force. Words while no measurement is
    in force give nothing."""
    phases = phases or predicted_phases(clocks)
    pulses = sorted(pulses)
    starts = numpy.array([start for start, _ in pulses], dtype=float)
    stops = numpy.array([stop for _, stop in pulses], dtype=float)
    transitions = numpy.sort(numpy.concatenate([starts, stops]))
    selected = numpy.sort(stops if falling else starts)
    phase_times = numpy.array(phases.times, dtype=float)
    phase_codes_in_force = numpy.array([-1 if code is None else code for code in phases.codes])
    phase_full = numpy.array(phases.full, dtype=bool)
    phase_periods = numpy.array(phases.periods, dtype=numpy.int64)
    cells = numpy.arange(CODES)
    group_b = numpy.array([j in PLL_B_CELLS for j in range(CODES)])
    parts = []
    for chunk in _chunks(transitions):
        windows = numpy.unique(numpy.floor(chunk / CAPTURE_PERIOD_PS).astype(numpy.int64)[:, None]
                               + numpy.arange(-REACH, REACH + 1))
        rows = numpy.unique(numpy.concatenate([windows - 1, windows, windows + 1]))
        real = numpy.isin(rows, windows)

        # sampling instants of every cell of every row
        times = rows * CAPTURE_PERIOD_PS
        shifts = clocks.shifts_at(times)[:, cells % 8]
        index = numpy.searchsorted(phase_times, times, side="right") - 1
        code_in_force = phase_codes_in_force[index]
        valid = code_in_force >= 0
        period = numpy.where(valid, phase_periods[index], 0)
        samples = (rows[:, None] - numpy.where(group_b, period[:, None], 0)) * CAPTURE_PERIOD_PS \
            + cells * BIN_PS + shifts

        position = numpy.searchsorted(starts, samples, side="right") - 1
        levels = (position >= 0) & (samples < stops[numpy.maximum(position, 0)])
        levels ^= bool(falling)

        full = valid & phase_full[index]
        words = convert_words(levels, full[1:-1])
        inner = slice(1, len(rows) - 1)
        steady = levels.all(axis=1) | ~levels.any(axis=1)
        context = ~real[inner]
        if numpy.any(context & ~steady[inner]) or numpy.any(context & (words.found | words.spoiled)):
            raise RuntimeError("a context word of the converter model sees a transition; REACH is too small")

        keep = real[inner] & valid[inner] & (words.found | words.counted | words.spoiled)
        word_samples = numpy.concatenate([samples[:-2, 15:16], samples[inner]], axis=1)[keep]
        after = numpy.searchsorted(transitions, word_samples)
        later = transitions[numpy.minimum(after, len(transitions) - 1)]
        earlier = transitions[numpy.maximum(after - 1, 0)]
        nearest = numpy.where(numpy.abs(later - word_samples) < numpy.abs(word_samples - earlier), later, earlier)
        distance = numpy.abs(nearest - word_samples)
        closest = distance.argmin(axis=1)
        cause_index = numpy.searchsorted(selected, word_samples.max(axis=1), side="right") - 1
        parts.append(Words(rows[inner][keep], words.found[keep], words.code[keep], words.counted[keep],
                           words.spoiled[keep], full[inner][keep], distance.min(axis=1),
                           nearest[numpy.arange(len(closest)), closest],
                           numpy.where(cause_index >= 0, selected[numpy.maximum(cause_index, 0)], math.nan)))
    if not parts:
        empty = numpy.zeros(0)
        return Words(*(empty.astype(int), empty.astype(bool), empty.astype(int), empty.astype(bool),
                       empty.astype(bool), empty.astype(bool), empty, empty, empty))
    return Words(*(numpy.concatenate([getattr(part, name) for part in parts])
                   for name in Words.__dataclass_fields__))


def detect(clocks, pulses, falling=False, phases=None):
    """Every window in which the converter finds an edge, with its raw code and coarse time, and whether the
    histograms count it under the hit rule in force."""
    words = convert(clocks, pulses, falling, phases)
    result = []
    for window, code, counted, spoiled, full, clearance, edge, cause in zip(
            words.window[words.found].tolist(), words.code[words.found].tolist(),
            words.counted[words.found].tolist(), words.spoiled[words.found].tolist(),
            words.full[words.found].tolist(), words.clearance[words.found].tolist(),
            words.edge[words.found].tolist(), words.cause[words.found].tolist()):
        # a rise between cell 15 of the word before and cell 0 is code 15 of the word before
        result.append(Detection(window, window - 1 if code == 15 else window, code, edge, clearance, counted,
                                cause, spoiled, full))
    return result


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


# a pulse train of any period, which may be shorter than the capture period; each pulse starts at the
# nearest picosecond
def periodic(first, count, period, width, line):
    if width < 1000 or period - width < 1000:
        raise CaseError(f"line {line}: trig_periodic needs a width and a gap of at least 1,000 ps")
    return [first + round(k * period) for k in range(count)]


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
    reference: int = None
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
            # the check after the run takes the engine registers and the hit rule before the epoch and at the end
            out.append(Command(command.line, "cal_registers", (), "cal_registers", generated=True))
            out.append(command)
            continue
        if op == "end":
            if not case.epoch_seen:
                raise CaseError(f"line {command.line}: a calibration case has an epoch")
            out.append(Command(command.line, "cal_registers", (), "cal_registers", generated=True))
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
            if address == CAL_REFERENCE:
                if case.epoch_seen:
                    raise CaseError(f"line {command.line}: CAL_REFERENCE is written before the epoch")
                case.reference = reference_code(data)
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
    elif op == "trig_periodic":
        source, first_ns, count, period, width = args
        times = periodic(first_ns * NS, count, period, width, command.line)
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


def reference_code(value):
    """The reference code of a CAL_REFERENCE value, None while its valid bit is clear."""
    return value & 0xF if value is not None and value >> 4 & 1 else None


def counted_hits(clocks, pulses, falling, reference=None):
    return sum(found.counted for found in detect(clocks, pulses, falling, predicted_phases(clocks,
                                                                                             reference=reference)))


def hist_edges(clocks, pulses, falling, reference=None):
    """Selected edges that the histogram does not count exactly once, with their counts."""
    counts = {stop if falling else start: 0 for start, stop in pulses}
    for found in detect(clocks, pulses, falling, predicted_phases(clocks, reference=reference)):
        if found.counted and found.cause in counts:
            counts[found.cause] += 1
    return [(time, count) for time, count in sorted(counts.items()) if count != 1]


def hist_lines(clocks, pulses, falling, reference=None):
    return [f"hist_edge {source} {time:.0f} {count}\n" for source in (0, 1)
            for time, count in hist_edges(clocks, pulses[source], falling, reference)]


def histogram(case, source):
    counts = [0] * 16
    falling = bool(case.control & 2)
    for found in detect(case.clocks, case.pulses[source], falling,
                        predicted_phases(case.clocks, reference=case.reference)):
        counts[found.code] += found.counted
    return counts


def expected_text(case):
    lines = ["deferred\n"]
    # two selected edges in one capture period give one hit, so a train faster than the capture clock is found
    # fewer times than it is sent
    falling = bool(case.control & 2)
    for source in (0, 1):
        edges = sorted(stop if falling else start for start, stop in case.pulses[source])
        if any(after - before < 2 * CAPTURE_PERIOD_PS for before, after in zip(edges, edges[1:])):
            found = len(detect(case.clocks, case.pulses[source], falling))
            if found != len(edges):
                lines.append(f"found_edges {source} {found}\n")
    # the retrims of the engine are not known here, so the edges are judged at the clocks of the epoch
    if case.hist_written:
        lines += hist_lines(case.clocks, case.pulses, bool(case.control & 2), case.reference)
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
