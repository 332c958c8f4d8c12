import itertools
import math
from dataclasses import dataclass

import numpy

from model.capture import PLL_B_INSTANTS, DelayFileError
from model.variant import BIN_PS, CAPTURE_PERIOD_PS

CODES = 16
FIGURES = ("min", "max")
# the specification's shortest trigger pulse, and the pulse widths of the testbench's trigger commands
SHORTEST_PULSE_PS = 12000.0
TESTBENCH_WIDTHS_PS = (1000.0, 2000.0, 3000.0, 8000.0)
# the design keeps at least 5/16 of a period on every first hop at the nominal phases, so the edge that
# takes a cell's sample of a word is the first one that far after the cell's nominal instant
HOP_SIXTEENTHS = 5
# the tap retimer's word alignment: a B word launched at phase m (sixteenths after cap_clk[0] rising)
# joins A word n for m <= 11 and n + 1 for m >= 12, and m is measured within one sixteenth
JOIN_BOUNDARY = 12
JOIN_ERROR = 1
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


def join_choices(offset_ps):
    # B word of the period whose cap_clk[4] rising edge lies at phi joins word floor(phi / T) or the next
    phase = 4 * BIN_PS + offset_ps
    whole = math.floor(phase / CAPTURE_PERIOD_PS)
    sixteenths = (phase - whole * CAPTURE_PERIOD_PS) / BIN_PS
    if sixteenths < JOIN_BOUNDARY - JOIN_ERROR:
        return whole, (0,)
    if sixteenths > JOIN_BOUNDARY + JOIN_ERROR:
        return whole, (1,)
    return whole, (0, 1)


@dataclass
class Placement:
    samples: list          # per cell, candidate pad sampling instants of word 0 (one, or two a period apart)
    misretimed: list       # per cell, the routed retiming differs from ideal retiming
    ambiguous: list


def place(cells, registers, offset_ps, in_clock_ps, spread, figure, join=0):
    period = CAPTURE_PERIOD_PS
    samples, misretimed, ambiguous = [], [], []
    whole, _ = join_choices(offset_ps)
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


# decode of words, rows of 17 levels (the previous word's cell 15, then cells 0 to 15)
def decode_rows(levels):
    smooth = levels.copy()
    smooth[:, 1:16] = (levels[:, 0:15].astype(int) + levels[:, 1:16] + levels[:, 2:17]) >= 2
    rise = ~smooth[:, 0:16] & smooth[:, 1:17]
    found = rise.any(axis=1)
    position = rise.argmax(axis=1)
    return numpy.where(found, (position - 1) % CODES, -1)


class Outcomes:
    """Codes that one trigger pulse gives, with their probabilities over phase and metastable cells."""

    def __init__(self, placement, width_ps):
        self.placement = placement
        self.width_ps = width_ps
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
            codes = self._codes(middles, words, firsts, firsts[15])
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

    def _codes(self, edges, words, cells, last):
        period = CAPTURE_PERIOD_PS
        times = numpy.concatenate([[last - period], cells])
        grid = times[None, None, :] + words[None, :, None] * period
        levels = self._level(grid, edges[:, None, None])
        codes = decode_rows(levels.reshape(-1, CODES + 1)).reshape(len(edges), len(words))
        return codes

    # every combination of the metastable cells whose two candidates read differently, each taken at
    # random per word, so cell 15 of one word and the last sample of the next always agree
    def _enumerate(self, edge, length, words, uncertain, found):
        period = CAPTURE_PERIOD_PS
        samples = self.placement.samples
        variables = []
        for j in uncertain:
            early, late = samples[j]
            for word in range(words[0] - 1, words[-1] + 1):
                if self._level(early + word * period, edge) != self._level(late + word * period, edge):
                    variables.append((j, word))
        index = {variable: number for number, variable in enumerate(variables)}
        combinations = numpy.array(list(itertools.product((0, 1), repeat=len(variables))), dtype=int).reshape(
            2 ** len(variables), len(variables))
        rows = []
        for word in words:
            row = numpy.empty((len(combinations), CODES + 1))
            for position, (j, at) in enumerate([(15, word - 1)] + [(j, word) for j in range(CODES)]):
                candidates = samples[j]
                if (j, at) in index:
                    pick = combinations[:, index[(j, at)]]
                    row[:, position] = numpy.where(pick == 1, candidates[1], candidates[0]) + at * period
                else:
                    row[:, position] = candidates[0] + at * period
            rows.append(self._level(row, edge))
        codes = decode_rows(numpy.concatenate(rows)).reshape(len(words), len(combinations)).T
        share = length / len(combinations)
        for row in codes:
            key = tuple(int(q) for q in row if q >= 0)
            found[key] = found.get(key, 0.0) + share


class Source:
    """Rounds of one input at one trim, drawn from the exact distribution of codes per trigger."""

    def __init__(self, outcomes, first_only=False):
        self.outcomes = outcomes
        keys, probabilities = outcomes.keys, outcomes.probabilities
        if first_only:
            merged = {}
            for key, probability in zip(keys, probabilities):
                merged[key[:1]] = merged.get(key[:1], 0.0) + probability
            keys, probabilities = list(merged), numpy.array(list(merged.values()))
        self.keys = keys
        self.probabilities = probabilities
        self.matrix = numpy.zeros((len(keys), CODES), dtype=numpy.int64)
        for row, key in enumerate(keys):
            for q in key:
                self.matrix[row, q] += 1
        self.hits = self.matrix.sum(axis=1)
        self.longest = int(self.hits.max()) if len(keys) else 0
        self.widths = probabilities @ self.matrix * CAPTURE_PERIOD_PS
        self.single = bool(numpy.all(self.hits == 1))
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


def source(cells, registers, offset_ps, in_clock_ps, spread_ps, figure, width_ps=SHORTEST_PULSE_PS, join=0):
    placement = place(cells, registers, offset_ps, in_clock_ps, spread_offsets(spread_ps), figure, join)
    return Source(Outcomes(placement, width_ps))


def joins(registers, offset_ps):
    return join_choices(offset_ps)[1] if structure(registers) == "tap" else (0,)
