import itertools
import math
from dataclasses import dataclass

import numpy

from model.capture import PLL_B_INSTANTS, DelayFileError
from model.variant import BIN_PS, CAPTURE_PERIOD_PS

CODES = 16
FIGURES = ("min", "max")
# a pulse this wide covers a PLL A instant: the largest gap between PLL A instants (5/16 of a period), the
# 20 ps in-group clock spread and the slice flip-flop's setup and hold (0 and 0.232 ns), 2,205 ps, rounded up
A_COVER_PS = 2250.0
# the specification's shortest trigger pulse for the histograms and the engine is longer than A_COVER_PS,
# because the trim map still holds starts at A_COVER_PS
SHORTEST_PULSE_PS = 3000.0
# pulse widths of the top-level cases that run the engine (calibration keep)
ENGINE_WIDTHS_PS = (3000.0, 8000.0)
# every cell is first registered by its own group's first clock, on the edge that leaves it 13/16 to a whole
# period, which is the first edge at least 5/16 after its instant
HOP_SIXTEENTHS = 5
# the group phase measurement samples the toggles of cap_clk[4..7] at the PLL A instants, and the B word
# crosses to cap_clk[0] at one of four taps
A_INSTANTS = (0, 1, 2, 3, 8, 9, 10, 11)
TAPS = (0, 3, 8, 11)
# a B word launched at phase code m joins A word n for m <= 11 and n + 1 for m >= 12
JOIN_BOUNDARY = 12
FIELDS = ("data_min_ps", "data_max_ps", "clock_min_ps", "clock_max_ps", "launch_min_ps", "launch_max_ps",
          "setup_ps", "hold_ps")


@dataclass(frozen=True)
class Register:
    name: str
    instant: int
    data_ps: dict
    clock_ps: dict
    launch_ps: dict
    setup_ps: float
    hold_ps: float

    @property
    def group_b(self):
        return self.instant % 8 >= 4


def _number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise DelayFileError(f"{where} is not a finite number")
    return float(value)


def load(document, path):
    inputs = document.get("inputs")
    if not isinstance(inputs, list):
        raise DelayFileError(f"{path}: no inputs")
    present = [cell.get("retiming") is not None for entry in inputs for cell in entry.get("cells", [])]
    if not any(present):
        return None
    if not all(present):
        raise DelayFileError(f"{path}: {present.count(False)} capture cells have no retiming entry")
    found = {}
    for entry in inputs:
        registers = {}
        for cell in entry["cells"]:
            fields = cell["retiming"]
            where = f"{path}: input {entry.get('input')} cell {cell.get('instant')} retiming"
            if not isinstance(fields, dict):
                raise DelayFileError(f"{where} is not an object")
            values = {name: _number(fields.get(name), f"{where} {name}") for name in FIELDS}
            instant = fields.get("instant")
            if isinstance(instant, bool) or instant not in range(CODES):
                raise DelayFileError(f"{where} instant is missing or outside 0 to 15")
            if values["data_min_ps"] > values["data_max_ps"]:
                raise DelayFileError(f"{where} data_min_ps is above data_max_ps")
            registers[cell["instant"]] = Register(
                str(fields.get("register", "")), instant,
                {figure: values[f"data_{figure}_ps"] for figure in FIGURES},
                {figure: values[f"clock_{figure}_ps"] for figure in FIGURES},
                {figure: values[f"launch_{figure}_ps"] for figure in FIGURES},
                values["setup_ps"], values["hold_ps"])
        found[entry["input"]] = [registers[j] for j in range(CODES)]
    return found


def structure(registers):
    kinds = {register.group_b for j, register in enumerate(registers) if j in PLL_B_INSTANTS}
    return "tap" if kinds == {True} else "direct" if kinds == {False} else "mixed"


# nominal position of the edge that takes cell j's sample of word 0, in sixteenths of a period
def nominal_edge(j, register):
    if register.group_b:
        return j + HOP_SIXTEENTHS + (register.instant - j - HOP_SIXTEENTHS) % CODES
    # the cap_clk[0] registers are all read at the rising edge at 32/16 that forms the word
    return CODES + register.instant


@dataclass(frozen=True)
class Measurement:
    code: int
    join: int
    tap: int
    margin: float          # sixteenths from the B word's launch to its tap, or from the tap to the next launch


def _toggle_bounds(flip, instants, setup, hold):
    # every interval (low, high] that the first instant differing from instant 0 can give, as the closed
    # set of sixteenths low to high that the hardware marks for it
    flips = [flip + 16 * z for z in (-2, -1, 0, 1, 2)]
    levels = []
    for time in instants:
        level = sum(f <= time for f in flips) % 2
        near = any(time - setup <= f <= time + hold for f in flips)
        levels.append((level, 1 - level) if near else (level,))
    found = set()
    for sample in itertools.product(*levels):
        differing = next((position for position in range(1, len(A_INSTANTS)) if sample[position] != sample[0]), None)
        low, high = (A_INSTANTS[differing - 1], A_INSTANTS[differing]) if differing else (A_INSTANTS[-1], CODES)
        found.add(frozenset(u % CODES for u in range(low, high + 1)))
    return found


def arc_code(arc):
    """The code of an arc of sixteenths as ets_group_phase forms it, or None when it takes no measurement: the
    later end of the arc, less one when the arc holds three sixteenths. Neighbouring intervals share their end,
    so the arcs of a real group are never empty."""
    ending = [p for p in range(CODES) if p in arc and (p + 1) % CODES not in arc]
    if not ending:
        return None
    upper = 0
    for p in ending:
        upper |= p
    three = any((p - 1) % CODES in arc and p in arc and (p + 1) % CODES in arc for p in range(CODES))
    return (upper - three) % CODES


def phase_codes(phase, spread, setup, hold):
    """Codes m that the group phase measurement can give for the cap_clk[4] rising edge at phase sixteenths
    after cap_clk[0] rising. Samples whose setup and hold window holds a toggle's flip are taken either way."""
    instants = [i + spread[i] / BIN_PS for i in A_INSTANTS]
    bounds = []
    for k in range(4):
        flip = phase + k + spread[4 + k] / BIN_PS
        bounds.append([frozenset((u - k) % CODES for u in points)
                       for points in _toggle_bounds(flip, instants, setup / BIN_PS, hold / BIN_PS)])
    codes = set()
    for choice in itertools.product(*bounds):
        code = arc_code(frozenset.intersection(*choice))
        if code is not None:
            codes.add(code)
    return sorted(codes)


def tap_of(code):
    aim = (code + CODES // 2) % CODES
    return min(TAPS, key=lambda tap: min((tap - aim) % CODES, (aim - tap) % CODES))


def measure(offset_ps, spread, setup_ps, hold_ps):
    """Word alignment of the tap retimer at a group offset: the B period whose cap_clk[4] rising edge lies at
    4/16 + offset starts in A period whole, and every code the measurement can give joins that period's B word
    to A word whole + join."""
    phase = 4 * BIN_PS + offset_ps + spread[4]
    whole = math.floor(phase / CAPTURE_PERIOD_PS)
    fraction = (phase - whole * CAPTURE_PERIOD_PS) / BIN_PS
    found = []
    for code in phase_codes(fraction, spread, setup_ps, hold_ps):
        # a code across the period boundary from the true phase counts the B period from the other A period
        base = -1 if code - fraction > CODES / 2 else 1 if fraction - code > CODES / 2 else 0
        tap = tap_of(code)
        hop = (tap - fraction) % CODES
        found.append(Measurement(code, base + (code >= JOIN_BOUNDARY), tap, min(hop, CODES - hop)))
    return whole, found


def aperture(registers):
    group_a = [register for j, register in enumerate(registers) if j not in PLL_B_INSTANTS]
    return max(register.setup_ps for register in group_a), max(register.hold_ps for register in group_a)


def join_choices(offset_ps, spread=None, setup_ps=0.0, hold_ps=0.0):
    spread = spread or [0.0] * CODES
    whole, found = measure(offset_ps, spread, setup_ps, hold_ps)
    return whole, tuple(sorted({measurement.join for measurement in found}))


@dataclass
class Placement:
    samples: list          # per cell, candidate pad sampling instants of word 0 (one, or two a period apart)
    misretimed: list       # per cell, the routed retiming differs from ideal retiming
    ambiguous: list


def place(cells, registers, offset_ps, in_clock_ps, spread, figure, join=0):
    period = CAPTURE_PERIOD_PS
    samples, misretimed, ambiguous = [], [], []
    whole = math.floor((4 * BIN_PS + offset_ps + spread[4]) / period)
    for j, (cell, register) in enumerate(zip(cells, registers)):
        cell_b = j in PLL_B_INSTANTS
        frame_cell = offset_ps if cell_b else 0.0
        frame_register = offset_ps if register.group_b else 0.0
        sample = BIN_PS * j + cell.clock_ps + spread[j] - cell.data_ps + (offset_ps - in_clock_ps if cell_b else 0.0)

        edge = BIN_PS * nominal_edge(j, register) + spread[register.instant] + frame_register
        launch = BIN_PS * j + spread[j] + frame_cell
        arrival = launch + register.launch_ps[figure] + register.data_ps[figure]
        edge_routed = edge + register.clock_ps[figure]
        first = math.floor((edge_routed - register.setup_ps - arrival) / period)
        taken = (first,) if arrival + first * period >= edge_routed - period + register.hold_ps else (first, first + 1)
        ideal = math.ceil((edge - period - launch) / period)

        # a B word joins A word 0 from the B period that the alignment rule gives
        shift = -(whole + join) if register.group_b else 0
        samples.append([sample + (m + shift) * period for m in taken])
        misretimed.append(taken != (ideal,))
        ambiguous.append(len(taken) > 1)
    return Placement(samples, misretimed, ambiguous)


def spread_offsets(spread_ps):
    return [spread_ps / 2 if j % 2 == 0 else -spread_ps / 2 for j in range(CODES)]


@dataclass
class Words:
    found: numpy.ndarray
    code: numpy.ndarray
    counted: numpy.ndarray
    spoiled: numpy.ndarray
    consumed: numpy.ndarray


def _pair_state(base, head, consumed):
    # consumed(w) = base(w) and not (head(w) and not consumed(w - 1)) is 0, 1 or the state before, so each
    # word's state is that of the last word at or before it whose state does not pass through
    fixed = ~(base & head)
    latest = numpy.maximum.accumulate(numpy.where(fixed, numpy.arange(len(base)), -1))
    return numpy.where(latest >= 0, base[numpy.maximum(latest, 0)], bool(consumed))


def convert_words(levels, full, consumed=False):
    levels = numpy.asarray(levels, dtype=bool)
    if levels.ndim != 2 or levels.shape[1] != CODES or len(levels) < 2:
        raise ValueError(f"levels of shape {levels.shape}, expected (words + 2, {CODES})")
    count = len(levels) - 2
    full = numpy.broadcast_to(numpy.asarray(full, dtype=bool), (count,))
    before, word, after = levels[:-2], levels[1:-1], levels[2:]

    # decoder
    window = numpy.concatenate([before[:, 15:], word], axis=1)
    smooth = window.copy()
    smooth[:, 1:16] = (window[:, 0:15].astype(int) + window[:, 1:16] + window[:, 2:17]) >= 2
    rise = ~smooth[:, 0:16] & smooth[:, 1:17]
    found = rise.any(axis=1)
    code = numpy.where(found, (rise.argmax(axis=1) - 1) % CODES, -1)

    # raw pll a steps: head pair, the seven inner steps, tail pair
    sequence = numpy.concatenate([before[:, 11:12], word[:, list(A_INSTANTS)], after[:, 0:1]], axis=1)
    steps = ~sequence[:, :-1] & sequence[:, 1:]
    head, inner, tail = steps[:, 0], steps[:, 1:8].any(axis=1), steps[:, 8]

    # full rule
    late = rise[:, 12:16].any(axis=1)
    early = rise[:, 1:12].any(axis=1)
    full_base = late & ~early
    full_head = rise[:, 0] & head

    # pll a rule
    a_base = found & tail & ~inner
    a_head = head

    base = numpy.where(full, full_base, a_base)
    pair = numpy.where(full, full_head, a_head)
    after_word = _pair_state(base, pair, consumed)
    before_word = numpy.concatenate([[bool(consumed)], after_word])[:-1]
    head_free = pair & ~before_word
    counted = numpy.where(full, early | late | head_free, found & (inner | tail | head_free))
    spoiled = numpy.where(full, rise.sum(axis=1) >= 2, steps[:, 0:8].sum(axis=1) >= 2)
    return Words(found, code, counted, spoiled, after_word)


# decode of words, rows of 19 active levels: the previous word's cells 11 and 15, cells 0 to 15, and the next
# word's cell 0
ROW = CODES + 3
A_SEQUENCE = [0] + [2 + j for j in A_INSTANTS] + [CODES + 2]


# histogram rules: the hardware's (final), in which a word counted through the shared pair of cell 11 and
# the next word's cell 0 alone uses the pair up, and three diagnostics: the pair serving a word only when the
# word before was not counted (once), the pair serving both words (twice) and every decoded hit (none,
# release 1.1)
RULES = ("final", "once", "twice", "none")


def decode_rows(levels, rule="final", words=1):
    word = levels[:, 1:CODES + 2]
    smooth = word.copy()
    smooth[:, 1:16] = (word[:, 0:15].astype(int) + word[:, 1:16] + word[:, 2:17]) >= 2
    rise = ~smooth[:, 0:16] & smooth[:, 1:17]
    found = rise.any(axis=1)
    position = rise.argmax(axis=1)
    if rule != "none":
        # a histogram hit needs a rise of the raw PLL A cells around it
        sequence = levels[:, A_SEQUENCE]
        rises = ~sequence[:, :-1] & sequence[:, 1:]
        if rule == "twice":
            found &= rises.any(axis=1)
        else:
            found = found.reshape(-1, words)
            head = rises[:, 0].reshape(-1, words)
            inner = rises[:, 1:-1].any(axis=1).reshape(-1, words)
            tail = rises[:, -1].reshape(-1, words)
            counted = numpy.zeros_like(found)
            consumed = numpy.zeros(len(found), dtype=bool)
            for w in range(words):
                if rule == "once":
                    before = counted[:, w - 1] if w else numpy.zeros(len(found), dtype=bool)
                    counted[:, w] = found[:, w] & (inner[:, w] | tail[:, w] | (head[:, w] & ~before))
                    continue
                head_free = head[:, w] & ~consumed
                counted[:, w] = found[:, w] & (inner[:, w] | tail[:, w] | head_free)
                consumed = found[:, w] & tail[:, w] & ~inner[:, w] & ~head_free
            found = counted.reshape(-1)
    return numpy.where(found, (position - 1) % CODES, -1)


class Outcomes:
    """Histogram hits that one trigger pulse gives, with their probabilities over phase and metastable cells.
    With the rule none every decoded hit counts, as in release 1.1."""

    def __init__(self, placement, width_ps, rule="final"):
        self.placement = placement
        self.width_ps = width_ps
        self.rule = rule
        period = CAPTURE_PERIOD_PS
        flat = [t for candidates in placement.samples for t in candidates]
        low, high = min(flat), max(flat)
        # an infinite width is a step, whose words after the edge all read high
        reach = period + (width_ps if math.isfinite(width_ps) else 0.0)
        words = numpy.arange(math.floor((0 - high) / period) - 1, math.ceil((reach - low) / period) + 2)

        points = {0.0, float(period)}
        for t in flat:
            for edge in (t, t - width_ps) if math.isfinite(width_ps) else (t,):
                value = edge % period
                if 0.0 < value < period:
                    points.add(value)
        points = numpy.array(sorted(points))
        lengths = numpy.diff(points)
        keep = lengths > 1e-9
        middles = ((points[:-1] + points[1:]) / 2)[keep]
        lengths = lengths[keep] / period

        found = {}
        uncertain = [j for j, flag in enumerate(placement.ambiguous) if flag]
        if not uncertain:
            firsts = numpy.array([candidates[0] for candidates in placement.samples])
            codes = self._codes(middles, words, firsts)
            for length, row in zip(lengths, codes):
                key = tuple(int(q) for q in row if q >= 0)
                found[key] = found.get(key, 0.0) + length
        else:
            for middle, length in zip(middles, lengths):
                self._enumerate(middle, length, words, uncertain, found)
        self.keys = list(found)
        self.probabilities = numpy.array([found[key] for key in self.keys])
        self.probabilities /= self.probabilities.sum()

    def _level(self, times, edge):
        return (times >= edge) & (times < edge + self.width_ps)

    def _codes(self, edges, words, cells):
        period = CAPTURE_PERIOD_PS
        times = numpy.concatenate([[cells[11] - period, cells[15] - period], cells, [cells[0] + period]])
        grid = times[None, None, :] + words[None, :, None] * period
        levels = self._level(grid, edges[:, None, None])
        return decode_rows(levels.reshape(-1, ROW), self.rule, len(words)).reshape(len(edges), len(words))

    # every combination of the metastable cells whose two candidates read differently, each taken at
    # random per word, so a cell read again as a neighbour of another word always agrees
    def _enumerate(self, edge, length, words, uncertain, found):
        period = CAPTURE_PERIOD_PS
        samples = self.placement.samples
        variables = []
        for j in uncertain:
            early, late = samples[j]
            for word in range(words[0] - 1, words[-1] + 2):
                if self._level(early + word * period, edge) != self._level(late + word * period, edge):
                    variables.append((j, word))
        index = {variable: number for number, variable in enumerate(variables)}
        combinations = numpy.array(list(itertools.product((0, 1), repeat=len(variables))), dtype=int).reshape(
            2 ** len(variables), len(variables))
        rows = []
        for word in words:
            row = numpy.empty((len(combinations), ROW))
            neighbours = [(11, word - 1), (15, word - 1)] + [(j, word) for j in range(CODES)] + [(0, word + 1)]
            for position, (j, at) in enumerate(neighbours):
                candidates = samples[j]
                if (j, at) in index:
                    pick = combinations[:, index[(j, at)]]
                    row[:, position] = numpy.where(pick == 1, candidates[1], candidates[0]) + at * period
                else:
                    row[:, position] = candidates[0] + at * period
            rows.append(self._level(row, edge))
        levels = numpy.stack(rows, axis=1).reshape(-1, ROW)
        codes = decode_rows(levels, self.rule, len(words)).reshape(len(combinations), len(words))
        share = length / len(combinations)
        for row in codes:
            key = tuple(int(q) for q in row if q >= 0)
            found[key] = found.get(key, 0.0) + share


class Source:
    """Rounds of one input at one trim, drawn from the exact distribution of hits per trigger."""

    def __init__(self, outcomes):
        self.outcomes = outcomes
        self.keys, self.probabilities = outcomes.keys, outcomes.probabilities
        keys, probabilities = self.keys, self.probabilities
        self.matrix = numpy.zeros((len(keys), CODES), dtype=numpy.int64)
        for row, key in enumerate(keys):
            for q in key:
                self.matrix[row, q] += 1
        self.hits = self.matrix.sum(axis=1)
        self.longest = max(int(self.hits.max()), 1) if len(keys) else 0
        self.widths = probabilities @ self.matrix * CAPTURE_PERIOD_PS
        # pulses with no counted hit leave the order of the others, so at most one hit each is a plain draw
        self.single = bool(numpy.all(self.hits <= 1))
        self.per_edge = float(probabilities @ self.hits)
        self.misretimed = any(outcomes.placement.misretimed)
        self.ambiguous = any(outcomes.placement.ambiguous)
        total = self.widths.sum()
        self.code_probabilities = self.widths / total if total > 0 else None
        self.cumulative = numpy.cumsum(probabilities)

    def round(self, random, k):
        total = 1 << k
        if self.code_probabilities is None:
            return None
        if self.single:
            first = random.multinomial(total // 2, self.code_probabilities)
            second = random.multinomial(total // 2, self.code_probabilities)
            return [int(x) for x in first + second], [int(x) for x in first]

        # triggers with no hit or several: blocks of triggers that surely end before the next cut are drawn
        # as counts, which is exact because triggers are independent, and the last few one by one, so the
        # hits of a trigger that crosses a cut are split in their order
        counts = numpy.zeros(CODES, dtype=numpy.int64)
        filled = 0
        first = None
        for cut in (total // 2, total):
            while filled < cut:
                room = cut - filled
                if room > 8 * self.longest:
                    drawn = random.multinomial(room // self.longest, self.probabilities)
                    counts += drawn @ self.matrix
                    filled += int(drawn @ self.hits)
                    continue
                row = min(int(numpy.searchsorted(self.cumulative, random.random() * self.cumulative[-1],
                                                 side="right")), len(self.keys) - 1)
                for q in self.keys[row]:
                    if filled == cut:
                        break
                    counts[q] += 1
                    filled += 1
            if first is None:
                first = counts.copy()
        return [int(x) for x in counts], [int(x) for x in first]


def source(cells, registers, offset_ps, in_clock_ps, spread_ps, figure, width_ps=SHORTEST_PULSE_PS, join=0,
           rule="final"):
    placement = place(cells, registers, offset_ps, in_clock_ps, spread_offsets(spread_ps), figure, join)
    return Source(Outcomes(placement, width_ps, rule))


def joins(registers, offset_ps, spread_ps=0.0):
    if structure(registers) != "tap":
        return (0,)
    return join_choices(offset_ps, spread_offsets(spread_ps), *aperture(registers))[1]
