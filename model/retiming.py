import itertools
import math
from dataclasses import dataclass

import numpy

from model.capture import PLL_B_INSTANTS, TRIM_UNITS, DelayFileError
from model.variant import BIN_PS, CAPTURE_PERIOD_PS

CODES = 16
FIGURES = ("min", "max")
# a pulse this wide covers a PLL A instant: the largest gap between PLL A instants (5/16 of a period), the
# 20 ps in-group clock spread and the slice flip-flop's setup and hold (0 and 0.232 ns), 2,205 ps, rounded up
A_COVER_PS = 2250.0
# the specification's shortest trigger pulse for the histograms and the engine is longer than A_COVER_PS,
# because the trim map still holds starts at A_COVER_PS
SHORTEST_PULSE_PS = 3000.0
# pulse widths of the top-level cases that run the engine (calibration keep); 1.7 ns is the shortest histogram
# pulse under the full rule (model.trim_map.SHORTEST_HISTOGRAM_PULSE_PS), of the cal_drift_short cases
ENGINE_WIDTHS_PS = (1700.0, 3000.0, 8000.0)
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


@dataclass(frozen=True)
class TogglePath:
    toggle: int
    instant: int
    data_ps: dict
    launch_ps: dict
    capture_ps: dict
    setup_ps: float
    hold_ps: float

    # flip of the toggle as its sampler sees it, after the toggle's own clock edge
    def delay(self, figure):
        return self.launch_ps[figure] + self.data_ps[figure] - self.capture_ps[figure]


TOGGLE_FIELDS = ("data_min_ps", "data_max_ps", "launch_min_ps", "launch_max_ps", "capture_min_ps", "capture_max_ps",
                 "setup_ps", "hold_ps")


def load_toggles(document, path):
    """The routed path of each group phase toggle k to its sampler at each PLL A instant, keyed (k, instant), or
    None for a delay file without them, whose measurement takes every flip at its clock edge."""
    entries = document.get("group_phase_paths")
    if entries is None:
        return None
    if not isinstance(entries, list):
        raise DelayFileError(f"{path}: group_phase_paths is not a list")
    found = {}
    for number, fields in enumerate(entries):
        where = f"{path}: group phase path {number}"
        if not isinstance(fields, dict):
            raise DelayFileError(f"{where} is not an object")
        key = (fields.get("toggle"), fields.get("instant"))
        if any(isinstance(value, bool) for value in key) or key[0] not in range(4) or key[1] not in A_INSTANTS:
            raise DelayFileError(f"{where}: toggle {key[0]} instant {key[1]} is not a toggle 0 to 3 at a PLL A "
                                 f"instant")
        if key in found:
            raise DelayFileError(f"{where}: toggle {key[0]} instant {key[1]} is given twice")
        values = {name: _number(fields.get(name), f"{where} {name}") for name in TOGGLE_FIELDS}
        for kind in ("data", "launch", "capture"):
            if values[f"{kind}_min_ps"] > values[f"{kind}_max_ps"]:
                raise DelayFileError(f"{where}: {kind}_min_ps is above {kind}_max_ps")
        found[key] = TogglePath(key[0], key[1], *({figure: values[f"{kind}_{figure}_ps"] for figure in FIGURES}
                                                  for kind in ("data", "launch", "capture")),
                                values["setup_ps"], values["hold_ps"])
    if len(found) != 4 * len(A_INSTANTS):
        raise DelayFileError(f"{path}: {len(found)} group phase paths, expected one for each of the 4 toggles at "
                             f"each of the {len(A_INSTANTS)} PLL A instants")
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


def _toggle_bounds(flips, instants, setups, holds):
    # every interval (low, high] that the first instant differing from instant 0 can give, as the closed
    # set of sixteenths low to high that the hardware marks for it. each sampler sees the flip at its own time
    levels = []
    for flip, time, setup, hold in zip(flips, instants, setups, holds):
        times = [flip + 16 * z for z in (-2, -1, 0, 1, 2)]
        level = sum(f <= time for f in times) % 2
        near = any(time - setup <= f <= time + hold for f in times)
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


def widen(arc):
    """An arc with one sixteenth added at each end, as ets_group_phase widens each toggle's arc when the four
    arcs have nothing in common: the routed paths of one toggle to its eight samplers differ, so a sampler can
    see a flip up to about 3/16 later than another, and the widened arcs still meet near the phase."""
    return frozenset((p + step) % CODES for p in arc for step in (-1, 0, 1))


def phase_codes(phase, spread, setup, hold, paths=None, figure="max"):
    """Codes m that the group phase measurement can give for the cap_clk[4] rising edge at phase sixteenths
    after cap_clk[0] rising. Samples whose setup and hold window holds a toggle's flip are taken either way.
    With routed paths each sampler sees the flip through its own path at the figure, with its own setup and
    hold, and without them at the clock edge with the given setup and hold."""
    instants = [i + spread[i] / BIN_PS for i in A_INSTANTS]
    bounds = []
    for k in range(4):
        flip = phase + k + spread[4 + k] / BIN_PS
        if paths is None:
            flips = [flip] * len(A_INSTANTS)
            setups = [setup / BIN_PS] * len(A_INSTANTS)
            holds = [hold / BIN_PS] * len(A_INSTANTS)
        else:
            own = [paths[k, i] for i in A_INSTANTS]
            flips = [flip + path.delay(figure) / BIN_PS for path in own]
            setups = [path.setup_ps / BIN_PS for path in own]
            holds = [path.hold_ps / BIN_PS for path in own]
        bounds.append([frozenset((u - k) % CODES for u in points)
                       for points in _toggle_bounds(flips, instants, setups, holds)])
    codes = set()
    for choice in itertools.product(*bounds):
        code = arc_code(frozenset.intersection(*choice))
        if code is None:
            code = arc_code(frozenset.intersection(*(widen(arc) for arc in choice)))
        if code is not None:
            codes.add(code)
    return sorted(codes)


def tap_of(code):
    aim = (code + CODES // 2) % CODES
    return min(TAPS, key=lambda tap: min((tap - aim) % CODES, (aim - tap) % CODES))


def measure(offset_ps, spread, setup_ps, hold_ps, paths=None, figure="max"):
    """Word alignment of the tap retimer at a group offset: the B period whose cap_clk[4] rising edge lies at
    4/16 + offset starts in A period whole, and every code the measurement can give joins that period's B word
    to A word whole + join."""
    phase = 4 * BIN_PS + offset_ps + spread[4]
    whole = math.floor(phase / CAPTURE_PERIOD_PS)
    fraction = (phase - whole * CAPTURE_PERIOD_PS) / BIN_PS
    found = []
    for code in phase_codes(fraction, spread, setup_ps, hold_ps, paths, figure):
        # a code across the period boundary from the true phase counts the B period from the other A period
        base = -1 if code - fraction > CODES / 2 else 1 if fraction - code > CODES / 2 else 0
        tap = tap_of(code)
        hop = (tap - fraction) % CODES
        found.append(Measurement(code, base + (code >= JOIN_BOUNDARY), tap, min(hop, CODES - hop)))
    return whole, found


def judged_codes(offset_ps, spread, paths, setup_ps=0.0, hold_ps=0.0):
    """Codes m that the tap hop check of flow/check_hold.py judges at a group offset: every m within 1/16 of
    the phases that the toggles' routes show at either figure, their setup and hold included, or of the phase
    itself with the given setup and hold for a run without toggle paths. The check takes its clocks at their
    nominal edges, so the window here is widened by the in-group clock spread that the measurement is given.
    Every code that the measurement gives must lie among them, or the tap that it chooses has had no timing
    check."""
    phase = 4 * BIN_PS + offset_ps + spread[4]
    fraction = (phase - math.floor(phase / CAPTURE_PERIOD_PS) * CAPTURE_PERIOD_PS) / BIN_PS
    allowance = (max(spread) - min(spread)) / BIN_PS
    seen = [fraction - hold_ps / BIN_PS, fraction + setup_ps / BIN_PS] if paths is None else []
    for path in (paths or {}).values():
        early = path.data_ps["min"] + path.launch_ps["min"] - path.capture_ps["max"] - path.hold_ps
        late = path.data_ps["max"] + path.launch_ps["max"] - path.capture_ps["min"] + path.setup_ps
        seen += [fraction + early / BIN_PS, fraction + late / BIN_PS]
    low, high = min(seen) - allowance, max(seen) + allowance
    return {m % CODES for m in range(math.floor(low) - 2, math.ceil(high) + 3) if low - 1 <= m <= high + 1}


def aperture(registers):
    group_a = [register for j, register in enumerate(registers) if j not in PLL_B_INSTANTS]
    return max(register.setup_ps for register in group_a), max(register.hold_ps for register in group_a)


def join_choices(offset_ps, spread=None, setup_ps=0.0, hold_ps=0.0, paths=None, figure="max"):
    spread = spread or [0.0] * CODES
    whole, found = measure(offset_ps, spread, setup_ps, hold_ps, paths, figure)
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


def _words(levels, full, consumed):
    # levels of shape (batch, words + 2, 16), full (batch, words), consumed (batch,)
    before, word, after = levels[:, :-2], levels[:, 1:-1], levels[:, 2:]
    count = word.shape[1]

    # decoder
    window = numpy.concatenate([before[..., 15:], word], axis=-1)
    smooth = window.copy()
    smooth[..., 1:16] = (window[..., 0:15].astype(numpy.int8) + window[..., 1:16] + window[..., 2:17]) >= 2
    rise = ~smooth[..., 0:16] & smooth[..., 1:17]
    found = rise.any(axis=-1)
    code = numpy.where(found, (rise.argmax(axis=-1) - 1) % CODES, -1)

    # raw pll a steps: head pair, the seven inner steps, tail pair
    sequence = numpy.concatenate([before[..., 11:12], word[..., list(A_INSTANTS)], after[..., 0:1]], axis=-1)
    steps = ~sequence[..., :-1] & sequence[..., 1:]
    head, inner, tail = steps[..., 0], steps[..., 1:8].any(axis=-1), steps[..., 8]

    late = rise[..., 12:16].any(axis=-1)
    early = rise[..., 1:12].any(axis=-1)
    base = numpy.where(full, late & ~early, found & tail & ~inner)
    pair = numpy.where(full, rise[..., 0] & head, head)

    # consumed(w) = base(w) and not (pair(w) and not consumed(w - 1)) is 0, 1 or the state before, so each
    # word takes the state of the last word at or before it whose state does not pass through
    fixed = ~(base & pair)
    latest = numpy.maximum.accumulate(numpy.where(fixed, numpy.arange(count), -1), axis=-1)
    state = numpy.where(latest >= 0, numpy.take_along_axis(base, numpy.maximum(latest, 0), axis=-1),
                        consumed[:, None])
    previous = numpy.concatenate([consumed[:, None], state], axis=-1)[:, :-1]

    head_free = pair & ~previous
    counted = numpy.where(full, early | late | head_free, found & (inner | tail | head_free))
    spoiled = numpy.where(full, rise.sum(axis=-1) >= 2, steps[..., 0:8].sum(axis=-1) >= 2)
    return Words(found, code, counted, spoiled, state)


def convert_words(levels, full, consumed=False):
    levels = numpy.asarray(levels, dtype=bool)
    if levels.ndim != 2 or levels.shape[1] != CODES or len(levels) < 2:
        raise ValueError(f"levels of shape {levels.shape}, expected (words + 2, {CODES})")
    count = len(levels) - 2
    full = numpy.broadcast_to(numpy.asarray(full, dtype=bool), (count,))
    words = _words(levels[None], full[None], numpy.array([bool(consumed)]))
    return Words(*(getattr(words, name)[0] for name in ("found", "code", "counted", "spoiled", "consumed")))


# histogram rules of the converter: the full rule, the pll a rule of release 1.2, and every decoded hit (none,
# release 1.1, a diagnostic)
RULES = ("full", "pll_a", "none")


def decode(levels, rule, consumed=None):
    """Words of a batch of word sequences (batch, words + 2, 16) under one rule."""
    if rule not in RULES:
        raise ValueError(f"unknown rule {rule}")
    consumed = numpy.zeros(len(levels), dtype=bool) if consumed is None else consumed
    words = _words(levels, numpy.full(levels.shape[:1] + (levels.shape[1] - 2,), rule == "full"), consumed)
    if rule == "none":
        words.counted = words.found.copy()
        words.spoiled = numpy.zeros_like(words.found)
    return words


def decode_rows(levels, rule="pll_a", words=1):
    """Codes counted in rows of 19 levels (the previous word's cells 11 and 15, cells 0 to 15 and the next word's
    cell 0), taken as sequences of consecutive words, -1 where none."""
    levels = numpy.asarray(levels, dtype=bool).reshape(-1, words, ROW)
    sequences = numpy.zeros((len(levels), words + 2, CODES), dtype=bool)
    sequences[:, 1:-1] = levels[:, :, 2:CODES + 2]
    sequences[:, 0, 11] = levels[:, 0, 0]
    sequences[:, 0, 15] = levels[:, 0, 1]
    sequences[:, -1, 0] = levels[:, -1, CODES + 2]
    found = decode(sequences, rule)
    return numpy.where(found.counted, found.code, -1).reshape(-1)


ROW = CODES + 3


def true_rise(words, step):
    """A counted word whose first rise is that of the pulse: the same word, with the pulse replaced by a step at
    its rise, marks its first rise at the same place."""
    return step.found & (step.code == words.code)


# a capture cell whose setup and hold window holds an edge can read it either way. the codes and spoiled words
# are those of the cells' own instants, and a trailing-edge or double count is taken wherever the windows allow
# one, as a bound on the rounds that can hold one
def with_aperture(placement, aperture_ps):
    if aperture_ps is None:
        return [list(candidates) for candidates in placement.samples]
    setup, hold = aperture_ps
    return [[t + shift for t in candidates for shift in (-setup, hold)] for candidates in placement.samples]


def candidate_table(candidates):
    # every cell gets the same number of equally likely candidates, its own repeated
    size = max(len(times) for times in candidates)
    if any(size % len(times) for times in candidates):
        raise ValueError("candidate counts do not divide each other")
    return numpy.array([times * (size // len(times)) for times in candidates])


class Outcomes:
    """Histogram hits that one trigger pulse gives under one rule, and their probabilities over phase and
    metastable cells. Each key is the codes counted, in word order, and its flags are whether a word spoiled, the
    trailing-edge counts and whether the pulse was counted twice."""

    def __init__(self, placement, width_ps, rule="pll_a", aperture_ps=None):
        self.placement = placement
        self.width_ps = width_ps
        self.rule = rule
        period = CAPTURE_PERIOD_PS
        exact = [list(times) for times in placement.samples]
        windows = with_aperture(placement, aperture_ps)
        flat = [t for times in exact + windows for t in times]
        low, high = min(flat), max(flat)
        # an infinite width is a step, whose words after the edge all read high
        reach = period + (width_ps if math.isfinite(width_ps) else 0.0)
        words = numpy.arange(math.floor((0 - high) / period) - 1, math.ceil((reach - low) / period) + 2)
        rows = numpy.arange(words[0] - 1, words[-1] + 2)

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

        exact_grid = candidate_table(exact)[None, :, :] + rows[:, None, None] * period
        window_grid = candidate_table(windows)[None, :, :] + rows[:, None, None] * period
        drawn, bounds = [], []
        for segment, (middle, length) in enumerate(zip(middles, lengths)):
            for levels, weight in self._choices(exact_grid, middle):
                drawn.append((segment, levels, length * weight))
            bounds += [(segment, levels) for levels, _ in self._choices(window_grid, middle)]

        found, trailing = self._decode(numpy.stack([levels for _, levels, _ in drawn]))
        window_found, window_trailing = self._decode(numpy.stack([levels for _, levels in bounds]))
        possible_trailing = numpy.zeros(len(middles), dtype=int)
        possible_double = numpy.zeros(len(middles), dtype=bool)
        for number, (segment, _) in enumerate(bounds):
            possible_trailing[segment] = max(possible_trailing[segment], int(window_trailing[number].sum()))
            possible_double[segment] |= int(window_found.counted[number].sum()) >= 2

        outcomes = {}
        for number, (segment, _, weight) in enumerate(drawn):
            counted = found.counted[number]
            key = (tuple(int(q) for q in found.code[number][counted]),
                   (bool(found.spoiled[number].any()), max(int(trailing[number].sum()), int(possible_trailing[segment])),
                    int(counted.sum()) >= 2 or bool(possible_double[segment])))
            outcomes[key] = outcomes.get(key, 0.0) + weight
        self.keys = [codes for codes, _ in outcomes]
        self.flags = [flags for _, flags in outcomes]
        self.probabilities = numpy.array(list(outcomes.values()))
        self.probabilities /= self.probabilities.sum()

    def _codes(self, edges, words, cells):
        """Codes counted in each word at each edge position, -1 where none, with every cell at the given instant."""
        period = CAPTURE_PERIOD_PS
        rows = numpy.arange(words[0] - 1, words[-1] + 2)
        grid = numpy.asarray(cells)[None, :] + rows[:, None] * period
        found = decode(numpy.stack([self._level(grid, edge) for edge in edges]), self.rule)
        return numpy.where(found.counted, found.code, -1)

    # every reading of the cells at one edge position: each cell of each word reads one of up to four (pulse,
    # step) level pairs, with the share of its candidates that give it
    def _choices(self, grid, edge):
        pair = 2 * self._level(grid, edge) + (grid >= edge)
        shares = numpy.stack([(pair == value).sum(axis=-1) for value in range(4)], axis=-1) / grid.shape[-1]
        uncertain = (shares > 0).sum(axis=-1) > 1
        positions = numpy.nonzero(uncertain)
        options = [[(value, share) for value, share in enumerate(shares[row, j]) if share > 0]
                   for row, j in zip(*positions)]
        for picked in itertools.product(*options):
            values = pair[..., 0].copy()
            values[positions] = [value for value, _ in picked]
            yield values, math.prod(share for _, share in picked)

    def _decode(self, values):
        found = decode(values >= 2, self.rule)
        reference = decode(values % 2 == 1, "full")
        return found, found.counted & ~true_rise(found, reference)

    def _level(self, times, edge):
        return (times >= edge) & (times < edge + self.width_ps)


@dataclass
class Draw:
    counts: list
    first: list
    spoiled: bool = False
    trailing: int = 0
    double: int = 0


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
        self.flags = numpy.array(outcomes.flags, dtype=numpy.int64).reshape(-1, 3)
        self.hits = self.matrix.sum(axis=1)
        self.longest = max(int(self.hits.max()), 1) if len(keys) else 0
        self.widths = probabilities @ self.matrix * CAPTURE_PERIOD_PS
        # pulses with no counted hit leave the order of the others, so at most one hit each is a plain draw
        self.single = bool(numpy.all(self.hits <= 1))
        self.per_edge = float(probabilities @ self.hits)
        self.spoil_rate, self.trailing_rate, self.double_rate = (float(x) for x in probabilities @ self.flags)
        self.misretimed = any(outcomes.placement.misretimed)
        self.ambiguous = any(outcomes.placement.ambiguous)
        total = self.widths.sum()
        self.code_probabilities = self.widths / total if total > 0 else None
        self.cumulative = numpy.cumsum(probabilities)

    def round(self, random, k):
        drawn = self.draw(random, k)
        return None if drawn is None else (drawn.counts, drawn.first)

    def _flags(self, counts, drawn):
        spoiled, trailing, double = (int(x) for x in drawn @ self.flags)
        return Draw([int(x) for x in counts[1]], [int(x) for x in counts[0]], spoiled > 0, trailing, double)

    def draw(self, random, k):
        total = 1 << k
        if self.code_probabilities is None:
            return None
        if self.single:
            hit = self.hits == 1
            share = float(self.probabilities[hit].sum())
            drawn = numpy.zeros(len(self.keys), dtype=numpy.int64)
            first = random.multinomial(total // 2, self.probabilities[hit] / share)
            drawn[hit] = first + random.multinomial(total // 2, self.probabilities[hit] / share)
            rest = self.probabilities[~hit]
            if rest.sum() > 1e-12:
                # the pulses with no counted hit between them
                missed = random.negative_binomial(total, min(share, 1.0))
                drawn[~hit] = random.multinomial(missed, rest / rest.sum())
            return self._flags((first @ self.matrix[hit], drawn @ self.matrix), drawn)

        # triggers with no hit or several: blocks of triggers that surely end before the next cut are drawn
        # as counts, which is exact because triggers are independent, and the last few one by one, so the
        # hits of a trigger that crosses a cut are split in their order
        counts = numpy.zeros(CODES, dtype=numpy.int64)
        drawn = numpy.zeros(len(self.keys), dtype=numpy.int64)
        filled = 0
        first = None
        for cut in (total // 2, total):
            while filled < cut:
                room = cut - filled
                if room > 8 * self.longest:
                    block = random.multinomial(room // self.longest, self.probabilities)
                    drawn += block
                    counts += block @ self.matrix
                    filled += int(block @ self.hits)
                    continue
                row = min(int(numpy.searchsorted(self.cumulative, random.random() * self.cumulative[-1],
                                                 side="right")), len(self.keys) - 1)
                drawn[row] += 1
                for q in self.keys[row]:
                    if filled == cut:
                        break
                    counts[q] += 1
                    filled += 1
            if first is None:
                first = counts.copy()
        return self._flags((first, counts), drawn)


# fast periodic triggers are decoded word by word in blocks, and a round ends at its first spoiled word, which
# decides it
TRAIN_BLOCK = 256
TRAIN_DUTY = 0.5


class TrainSource:
    """Rounds of one input at one trim from a periodic pulse train with a random start phase."""

    def __init__(self, placement, frequency_mhz, rule="pll_a", jitter_ps=0.0):
        self.placement = placement
        self.frequency_mhz = frequency_mhz
        self.rule = rule
        self.jitter_ps = jitter_ps
        self.period_ps = 1e6 / frequency_mhz
        self.width_ps = TRAIN_DUTY * self.period_ps
        self.table = candidate_table([list(times) for times in placement.samples])
        self.misretimed = any(placement.misretimed)
        self.ambiguous = any(placement.ambiguous)

    def _times(self, random, words):
        # one sampling instant of every cell of every word, each metastable cell taken either way at random
        picks = random.integers(self.table.shape[1], size=(len(words), CODES))
        return numpy.take_along_axis(self.table[None], picks[..., None], axis=-1)[..., 0] + \
            words[:, None] * CAPTURE_PERIOD_PS

    def _rises(self, pulses):
        return self.phase + pulses * self.period_ps + self.jitter(pulses)

    def jitter(self, pulses):
        if not self.jitter_ps:
            return numpy.zeros(numpy.shape(pulses))
        low = int(numpy.min(pulses))
        high = int(numpy.max(pulses))
        while low < self.known[0]:
            self.known = (self.known[0] - TRAIN_BLOCK, self.known[1])
            self.offsets = numpy.concatenate([self.random.normal(0.0, self.jitter_ps, TRAIN_BLOCK), self.offsets])
        while high >= self.known[1]:
            self.known = (self.known[0], self.known[1] + TRAIN_BLOCK)
            self.offsets = numpy.concatenate([self.offsets, self.random.normal(0.0, self.jitter_ps, TRAIN_BLOCK)])
        return self.offsets[numpy.asarray(pulses) - self.known[0]]

    def _pulse(self, times):
        # level at each instant and the index of the pulse that holds it
        nearest = numpy.floor((times - self.phase) / self.period_ps).astype(numpy.int64)
        index = nearest.copy()
        level = numpy.zeros(times.shape, dtype=bool)
        for pulses in (nearest - 1, nearest, nearest + 1):
            offset = times - self._rises(pulses)
            inside = (offset >= 0) & (offset < self.width_ps)
            index = numpy.where(inside, pulses, index)
            level |= inside
        return level, index

    def draw(self, random, k):
        self.random = random
        self.phase = random.uniform(0.0, self.period_ps)
        self.known, self.offsets = (0, 0), numpy.zeros(0)
        total = 1 << k
        counts = numpy.zeros(CODES, dtype=numpy.int64)
        first = None
        filled = trailing = 0
        owners = []
        consumed = numpy.zeros(1, dtype=bool)
        carry = self._times(random, numpy.arange(-1, 1))
        start = 0
        while True:
            times = numpy.concatenate([carry, self._times(random, numpy.arange(start + 1, start + TRAIN_BLOCK + 1))])
            levels, pulse = self._pulse(times)
            found = decode(levels[None], self.rule, consumed)
            counted = found.counted[0]
            order = numpy.cumsum(counted) + filled
            end = TRAIN_BLOCK
            if order[-1] >= total:
                end = int(numpy.argmax(order >= total)) + 1
            spoiled = found.spoiled[0][:end]
            if spoiled.any():
                end = int(numpy.argmax(spoiled)) + 1
            words = numpy.nonzero(counted[:end])[0]
            codes = found.code[0][words]

            # the pulse that the active side of each counted word's rise sampled, and that word decoded with
            # the train replaced by a step at the pulse's rise
            active = (codes + 1) % CODES
            row = words + 1
            take = numpy.where(levels[row, active], active, numpy.minimum(active + 1, CODES - 1))
            owner = pulse[row, take]
            rise = self._rises(owner)
            around = times[row[:, None] + numpy.arange(-1, 2)[None, :]]
            step = decode(around >= rise[:, None, None], "full")
            trailing += int((~(step.found[:, 0] & (step.code[:, 0] == codes))).sum())
            owners.append(owner)

            if first is None and filled + len(codes) >= total // 2:
                first = counts + numpy.bincount(codes[:total // 2 - filled], minlength=CODES)
            counts += numpy.bincount(codes, minlength=CODES)
            filled += len(codes)
            if spoiled.any() or filled >= total:
                break
            consumed = found.consumed[:, -1]
            carry = times[-2:]
            start += TRAIN_BLOCK
        owners = numpy.concatenate(owners)
        double = int((numpy.unique(owners, return_counts=True)[1] >= 2).sum()) if len(owners) else 0
        if spoiled.any():
            return Draw(None, None, True, trailing, double)
        return Draw([int(x) for x in counts], [int(x) for x in first], False, trailing, double)


def source(cells, registers, offset_ps, in_clock_ps, spread_ps, figure, width_ps=SHORTEST_PULSE_PS, join=0,
           rule="pll_a", aperture_ps=None):
    placement = place(cells, registers, offset_ps, in_clock_ps, spread_offsets(spread_ps), figure, join)
    return Source(Outcomes(placement, width_ps, rule, aperture_ps))


def alignments(registers, offset_ps, spread_ps=0.0, toggles=None, figure="max"):
    """Every (join, code m) that the group phase measurement can give at a group offset, through the routed
    toggle paths when a run has them."""
    _, found = measure(offset_ps, spread_offsets(spread_ps), *aperture(registers), toggles, figure)
    tap = structure(registers) == "tap"
    return tuple(sorted({(measurement.join if tap else 0, measurement.code) for measurement in found}))


def joins(registers, offset_ps, spread_ps=0.0, toggles=None, figure="max"):
    if structure(registers) != "tap":
        return (0,)
    return join_choices(offset_ps, spread_offsets(spread_ps), *aperture(registers), toggles, figure)[1]


# bit clock phase of the ADC receiver
# the edge of the bit clock toggle is bounded by the PLL A cells of two successive words, from cell 11 of the
# word before, and across the gaps at 4/16 and 12/16 narrowed by the PLL B cells at the instants that m gives
# them. the reading is the middle code of the bounds, or a previous reading that a coarse measurement agrees
# with, with the PLL B bounds a sixteenth wider for that test.
BIT_A_BOUNDS = (-5, 0, 1, 2, 3, 8, 9, 10, 11)
BIT_B_CELLS = (4, 5, 6, 7, 12, 13, 14, 15)
# tap instant and distance from the reading to it, as tap_for of ets_adc_rx
BIT_TAPS = {0: (8, 8), 1: (8, 7), 2: (11, 9), 3: (11, 8), 4: (11, 7), 5: (11, 6), 6: (0, 10), 7: (0, 9),
            8: (0, 8), 9: (0, 7), 10: (3, 9), 11: (3, 8), 12: (3, 7), 13: (3, 6), 14: (8, 10), 15: (8, 9)}


@dataclass(frozen=True)
class BitBounds:
    low: int
    high: int
    low_from_b: bool
    high_from_b: bool


def circular(value):
    return (value + CODES // 2) % CODES - CODES // 2


def bit_start(m):
    # a B word launched at m joins A word n for m <= 11 and n + 1 for m >= 12
    return m if m < JOIN_BOUNDARY else m - CODES


def bit_words(edge, phase, m):
    """The two words (before, now) of the bit clock phase converter, as lists of 16 cell levels, for a toggle
    that rises at edge and falls at edge + 16 sixteenths after the cap_clk[0] rising edge of the word now, with
    cap_clk[4] rising at phase and m the group phase in force."""
    start = bit_start(m) + circular(phase - m)
    words = []
    for word in (-1, 0):
        levels = []
        for cell in range(CODES):
            instant = cell if cell not in BIT_B_CELLS else start + cell - 4
            levels.append(int((instant + CODES * word - edge) % (2 * CODES) < CODES))
        words.append(levels)
    return words


def bit_bounds(before, now, m):
    """The bounds (low, high] that ets_adc_rx takes for the bit clock edge, in sixteenths after the cap_clk[0]
    rising edge of the word now, or None for a pair of words without a PLL A step."""
    samples = [before[11]] + [now[cell] for cell in A_INSTANTS]
    step = next((k for k in range(1, len(samples)) if samples[k] != samples[k - 1]), None)
    if step is None:
        return None
    low, high = BIT_A_BOUNDS[step - 1], BIT_A_BOUNDS[step]
    a_low, a_high, level = low, high, samples[step - 1]
    low_from_b = high_from_b = False
    start = bit_start(m)
    for word, levels in ((-1, before), (0, now)):
        for cell in BIT_B_CELLS:
            instant = start + cell - 4 + CODES * word
            if a_low < instant < a_high and not high_from_b:
                if levels[cell] == level:
                    low, low_from_b = instant, True
                else:
                    high, high_from_b = instant, True
    return BitBounds(low, high, low_from_b, high_from_b)


def bit_reading(bounds, kept=None):
    middle = ((bounds.low + bounds.high - 1) // 2) % CODES
    if kept is None or bounds.high - bounds.low == 1:
        return middle
    low = bounds.low - bounds.low_from_b
    span = bounds.high + bounds.high_from_b - low
    return kept if (kept - low) % CODES < span else middle


def bit_margin(reading, edge):
    """Sixteenths of setup or hold, the smaller, that the tap chosen from the reading keeps against the true
    edge, with the tap taken in the cycle that the latency arithmetic gives it."""
    setup = circular(reading - edge) + BIT_TAPS[reading][1]
    return min(setup, CODES - setup)


def bit_sweep(edges, kept_from=None, residual=0.018, drift=0.0):
    """Worst reading error in codes and least tap margin in sixteenths at each of the 160 trim offsets, the
    cap_clk[4] edge at 4/16 plus residual at offset 0, over the given edges and every m that the group phase
    measurement can give. With kept_from, a reading is first taken at that trim offset and kept, and the edge
    then moves by drift."""
    result = {}
    for n in range(TRIM_UNITS):
        result[n] = [0, float(CODES)]
    for edge in edges:
        kept_readings = [None]
        if kept_from is not None:
            phase = (4 + kept_from / 10 + residual) % CODES
            kept_readings = [bit_reading(bit_bounds(*bit_words(edge, phase, m), m))
                             for m in phase_codes(phase, [0.0] * CODES, 0.0, 0.0)]
        moved = (edge + drift) % CODES
        code = math.ceil(moved) - 1
        for n in range(TRIM_UNITS):
            phase = (4 + n / 10 + residual) % CODES
            for m in phase_codes(phase, [0.0] * CODES, 0.0, 0.0):
                bounds = bit_bounds(*bit_words(moved, phase, m), m)
                for kept in kept_readings:
                    reading = bit_reading(bounds, kept)
                    worst = result[n]
                    worst[0] = max(worst[0], abs(circular(reading - code)))
                    worst[1] = min(worst[1], bit_margin(reading, moved))
    return result
