import argparse
import json
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy

from model import calibration as cal
from model import retiming
from model.capture import (CLOCK_SPREAD_PS, DNL_LIMIT, GLOBAL_INSERTION_PS, INL_LIMIT, NOMINAL_GROUP_PS,
                           PLL_ALIGNMENT_PS, PLL_B_INSTANTS, TRIM_UNIT_PS, Cell, DelayFileError, fold, load,
                           load_trim)
from model.variant import BIN_PS, CAPTURE_PERIOD_PS

RESIDUAL_LIMIT_PS = 40.0
CORNERS = ("min", "max")
ROUND_LIMIT = 400
SELFCAL_SEED = 20261222
EARLY_CELLS = 9
# trigger edges are taken as uniform in phase and more than two periods apart, so every sample of
# the windows around an edge sees exactly one level change
WINDOWS = range(-2, 3)
GROUP_FIELDS = ("chain_min_ps", "chain_max_ps", "phase_c_ps", "phase_d_ps", "in_clock_ps", "reference_offset_ps")


class SelfcalError(Exception):
    pass


@dataclass
class Run:
    path: Path
    image: str
    inputs: dict
    reference_ps: dict
    in_clock_ps: float
    retiming: dict = None
    toggles: dict = None


def load_run(folder):
    path = Path(folder) / "capture_delays.json"
    if not path.exists():
        raise SelfcalError(f"{folder}: no capture_delays.json")
    try:
        image, inputs = load(path)
        document = json.loads(path.read_text())
    except (DelayFileError, ValueError) as problem:
        raise SelfcalError(str(problem)) from None
    group = document.get("group_offset_ps")
    if not isinstance(group, dict):
        raise SelfcalError(f"{path}: no group_offset_ps, run flow/group_offset.py on the run first")
    values = {}
    for name in GROUP_FIELDS:
        value = group.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise SelfcalError(f"{path}: group_offset_ps {name} is missing or not a number")
        values[name] = float(value)
    if values["chain_min_ps"] > values["chain_max_ps"]:
        raise SelfcalError(f"{path}: chain_min_ps is above chain_max_ps")
    static = values["phase_c_ps"] + values["phase_d_ps"] - NOMINAL_GROUP_PS
    reference = {corner: fold(values[f"chain_{corner}_ps"] + static) for corner in CORNERS}
    if abs(reference["max"] - values["reference_offset_ps"]) > 0.1:
        raise SelfcalError(f"{path}: reference_offset_ps {values['reference_offset_ps']} does not follow from "
                           f"chain_max_ps and the phases ({reference['max']:.1f})")
    try:
        registers = retiming.load(document, path)
        toggles = retiming.load_toggles(document, path)
    except DelayFileError as problem:
        raise SelfcalError(str(problem)) from None
    return Run(Path(folder), image, inputs, reference, values["in_clock_ps"], registers, toggles)


# capture and decode
def spread_offsets(spread_ps):
    # every bin is widened or narrowed by the full spread, in the same way in both images
    return [spread_ps / 2 if j % 2 == 0 else -spread_ps / 2 for j in range(cal.CODES)]


def cell_times(cells, offset_ps, in_clock_ps, spread_ps):
    offset_ps = float(offset_ps)
    spread = spread_offsets(spread_ps)
    clocks = []
    for cell in cells:
        clock = BIN_PS * cell.instant + cell.clock_ps + spread[cell.instant]
        if cell.instant in PLL_B_INSTANTS:
            clock += offset_ps - in_clock_ps
        clocks.append(clock)

    # each cell is retimed into cap_clk[0], the first nine at its next rising edge and the others
    # through its falling edge, so a cell whose clock moved past its window samples a period apart
    origin = clocks[0]
    samples = []
    for j, (cell, clock) in enumerate(zip(cells, clocks)):
        start = origin if j < EARLY_CELLS else origin + CAPTURE_PERIOD_PS / 2
        wrapped = start + (clock - start) % CAPTURE_PERIOD_PS
        samples.append(wrapped - cell.data_ps)
    return samples


def decode(samples, edge):
    codes = []
    for window in WINDOWS:
        base = window * CAPTURE_PERIOD_PS
        level = [int(samples[15] + base - CAPTURE_PERIOD_PS >= edge)] + [int(t + base >= edge) for t in samples]
        smooth = list(level)
        for i in range(1, 16):
            smooth[i] = int(level[i - 1] + level[i] + level[i + 1] >= 2)
        for position in range(16):
            if not smooth[position] and smooth[position + 1]:
                codes.append((position - 1) % cal.CODES)
                break
    return tuple(codes)


def segments(samples):
    points = {0.0, float(CAPTURE_PERIOD_PS)}
    for t in samples:
        for window in range(-3, 4):
            value = t + window * CAPTURE_PERIOD_PS
            if 0.0 < value < CAPTURE_PERIOD_PS:
                points.add(value)
    points = sorted(points)
    found = []
    for low, high in zip(points, points[1:]):
        if high - low > 1e-9:
            found.append((high - low, decode(samples, (low + high) / 2)))
    return found


def code_widths(found):
    widths = [0.0] * cal.CODES
    for length, codes in found:
        for q in codes:
            widths[q] += length
    return widths


def monotone(found):
    return all(len(codes) == 1 for _, codes in found)


class Source:
    def __init__(self, samples):
        self.found = segments(samples)
        self.widths = code_widths(self.found)
        self.lengths = numpy.array([length for length, _ in self.found]) / CAPTURE_PERIOD_PS
        self.codes = [codes for _, codes in self.found]
        self.single = monotone(self.found)
        self.per_edge = sum(length * len(codes) for length, codes in self.found) / CAPTURE_PERIOD_PS
        total = sum(self.widths)
        self.probabilities = numpy.array(self.widths) / total if total else None

    def round(self, random, k):
        total = 1 << k
        if self.probabilities is None:
            return None
        if self.single:
            first = random.multinomial(total // 2, self.probabilities)
            second = random.multinomial(total // 2, self.probabilities)
            return [int(x) for x in first + second], [int(x) for x in first]
        padded = numpy.full((len(self.codes), max(len(c) for c in self.codes)), -1)
        for row, codes in enumerate(self.codes):
            padded[row, :len(codes)] = codes
        stream = numpy.zeros(0, dtype=int)
        while stream.size < total:
            edges = random.choice(len(self.codes), size=int(1.1 * total / self.per_edge) + 64, p=self.lengths)
            drawn = padded[edges].ravel()
            stream = numpy.concatenate([stream, drawn[drawn >= 0]])
        counts = numpy.bincount(stream[:total], minlength=cal.CODES)
        first = numpy.bincount(stream[:total // 2], minlength=cal.CODES)
        return [int(x) for x in counts], [int(x) for x in first]


# linearity
def dnl(widths):
    return [w / BIN_PS - 1 for w in widths]


def inl(widths, table, shift_ps=0.0):
    errors = []
    before = 0.0
    for q, width in enumerate(widths):
        centre = before + width / 2
        errors.append((table[q] * CAPTURE_PERIOD_PS / 256 - centre - shift_ps) / BIN_PS)
        before += width
    return errors


def worst(values):
    return max(values, key=abs)


# engine procedure on both inputs
@dataclass
class Case:
    image: str
    corner: str
    start_label: str
    start: int
    final: int = None
    converged: bool = False
    rounds: int = 0
    held: int = 0
    retrims: int = 0
    sweeps: int = 0
    sweep_failed: bool = False
    tables: dict = None
    sources: dict = None
    origins: dict = None
    residual_ps: float = None
    delta_ps: dict = None
    spoiled: int = 0
    reference: int = None
    note: str = ""


def group_offset(run, corner, n):
    return fold(run.reference_ps[corner] + TRIM_UNIT_PS * n) + GLOBAL_INSERTION_PS + PLL_ALIGNMENT_PS


def simulate(run, corner, start_label, start, k, spread_ps, random, round_limit=ROUND_LIMIT,
             sweep_at_start=False, width_ps=retiming.SHORTEST_PULSE_PS, phases="random", reference=True):
    case = Case(run.image, corner, start_label, start, tables={}, delta_ps={})
    streams = {number: EvenStream(random) for number in run.inputs} if phases == "even" else None
    engine = cal.Engine(start, k=k)
    if sweep_at_start:
        # as if a false sweep condition at the start had used the grant
        sweep = cal.Sweep(start, index=1)
        engine = cal.Engine(sweep.target(), k=k, grants=0, sweep=sweep)
        case.sweeps = case.retrims = 1
    cache = {}

    # with routed retiming the words are decoded as delivered, from pulses of the shortest width, under the hit
    # rule that the measured group phase and the reference code put in force, and the tap retimer's word
    # alignment and code are drawn again at every retrim
    def sources(n, join=0, rule="pll_a"):
        if (n, join, rule) not in cache:
            offset = group_offset(run, corner, n)
            if run.retiming is None:
                cache[n, join, rule] = {number: Source(cell_times(cells, offset, run.in_clock_ps, spread_ps))
                                        for number, cells in run.inputs.items()}
            else:
                cache[n, join, rule] = {number: retiming.source(cells, run.retiming[number], offset, run.in_clock_ps,
                                                                spread_ps, corner, width_ps, join=join, rule=rule)
                                        for number, cells in run.inputs.items()}
        return cache[n, join, rule]

    def draw_measurement(n):
        if run.retiming is None:
            return 0, None
        choices = retiming.alignments(run.retiming[0], group_offset(run, corner, n), spread_ps, run.toggles, corner)
        return choices[int(random.integers(len(choices)))] if choices else None

    # the reference a calibrated board keeps: the code read at the trim nearest the calibrated offset
    case.reference = None
    if reference and run.retiming is not None:
        nearest = min(range(cal.TRIM_UNITS), key=lambda n: abs(group_offset(run, corner, n)))
        codes = sorted({code for _, code in retiming.alignments(run.retiming[0], group_offset(run, corner, nearest),
                                                                spread_ps, run.toggles, corner)})
        case.reference = codes[int(random.integers(len(codes)))] if codes else None

    def rule_of(code):
        return "full" if code is not None and code == case.reference else "pll_a"

    accepted = {}
    number = 0
    pending = False
    measured = draw_measurement(engine.n)
    while case.rounds < round_limit:
        if measured is None:
            case.note = f"the group phase measurement gives no code at n {engine.n}"
            break
        join, code = measured
        source = sources(engine.n, join, rule_of(code))[number]
        spoiled = False
        if streams:
            drawn = streams[number].round(source, k)
        elif run.retiming is None:
            drawn = source.round(random, k)
        else:
            found = source.draw(random, k)
            drawn = None if found is None else (found.counts, found.first)
            spoiled = found is not None and found.spoiled
        if drawn is None:
            case.note = f"input {number} gives no code at n {engine.n}"
            break
        case.rounds += 1
        if pending:
            case.reference, pending = code, False

        # a spoiled round is neither passed nor held and leaves the engine as it was
        if spoiled:
            case.spoiled += 1
            number = (number + 1) % len(run.inputs)
            continue
        result = cal.evaluate(k, engine.n, *drawn)
        was_sweeping = engine.sweep is not None
        engine, action = cal.step(engine, result)
        case.held += not result.passed
        if result.passed:
            case.delta_ps[number] = result.delta_ps
        if engine.sweep is not None and not was_sweeping:
            case.sweeps += 1
        if action.kind == "retrim":
            # both inputs restart after a retrim, and input 0 is taken to finish first
            case.retrims += 1
            pending = not was_sweeping and result.retrim
            if streams:
                for stream in streams.values():
                    stream.skip(RETRIM_SKIP)
            measured = draw_measurement(engine.n)
            accepted = {}
            number = 0
            continue
        if action.kind == "table":
            accepted[number] = action.table
            case.reference = code
        if engine.sweep is None and len(accepted) == len(run.inputs):
            case.converged = True
            break
        number = (number + 1) % len(run.inputs)
    case.final = engine.n
    case.sweep_failed = engine.sweep_failed
    case.tables = accepted
    join, code = measured if measured is not None else (0, None)
    case.sources = sources(engine.n, join, rule_of(code))
    case.origins = {number: cell_times(cells, group_offset(run, corner, engine.n), run.in_clock_ps, spread_ps)[0]
                    for number, cells in run.inputs.items()}
    case.residual_ps = group_offset(run, corner, engine.n)
    if not case.converged and not case.note:
        case.note = f"no table on both inputs after {case.rounds} rounds ({case.held} held)"
    return case


# evenly spread trigger phases, as the top-level cases draw them with "even": a random start plus the van der
# corput sequence, so any run of consecutive pulses fills the period almost exactly
PHASE_BITS = 24
# pulses that pass uncounted while the engine judges a round, and while a retrim holds the capture
ROUND_SKIP = 64
RETRIM_SKIP = 2000
REVERSED_BYTES = numpy.array([int(f"{value:08b}"[::-1], 2) for value in range(256)], dtype=numpy.int64)


def van_der_corput(indices):
    reversed_bits = REVERSED_BYTES[indices & 255] << 16
    reversed_bits |= REVERSED_BYTES[(indices >> 8) & 255] << 8
    reversed_bits |= REVERSED_BYTES[(indices >> 16) & 255]
    return reversed_bits / float(1 << PHASE_BITS)


def phase_table(source):
    """phase breakpoints of one pulse's hits and the counted codes between them"""
    outcomes = source.outcomes
    placement = outcomes.placement
    if any(placement.ambiguous):
        raise SelfcalError("even phases need cells that are retimed one way only")
    period = CAPTURE_PERIOD_PS
    firsts = numpy.array([candidates[0] for candidates in placement.samples])
    points = {0.0, float(period)}
    for t in firsts:
        for edge in (t, t - outcomes.width_ps):
            value = edge % period
            if 0.0 < value < period:
                points.add(value)
    points = numpy.array(sorted(points))
    middles = (points[:-1] + points[1:]) / 2
    flat = list(firsts)
    words = numpy.arange(math.floor(-max(flat) / period) - 1,
                         math.ceil((period + outcomes.width_ps - min(flat)) / period) + 2)
    codes = outcomes._codes(middles, words, firsts)
    # each segment's hits first, in word order, and no wider than the most hits of a segment
    order = numpy.argsort(codes < 0, axis=1, kind="stable")
    codes = numpy.take_along_axis(codes, order, axis=1)
    return points, codes[:, :max(int((codes >= 0).sum(axis=1).max()), 1)]


class EvenStream:
    def __init__(self, random):
        self.random = random
        self.start = random.random()
        self.index = int(random.integers(0, 1 << 16))
        self.tables = {}

    def skip(self, most):
        self.index += int(self.random.integers(0, most))

    def round(self, source, k):
        if id(source) not in self.tables:
            self.tables[id(source)] = (source, *phase_table(source))
        _, points, codes = self.tables[id(source)]
        total = 1 << k
        counted = (codes >= 0).sum(axis=1)
        if not counted.any():
            return None
        pulses = int(1.2 * total / max(counted.mean(), 1e-3)) + 64
        while True:
            indices = numpy.arange(self.index, self.index + pulses, dtype=numpy.int64)
            phase = ((self.start + van_der_corput(indices)) % 1.0) * CAPTURE_PERIOD_PS
            rows = codes[numpy.searchsorted(points, phase, side="right") - 1]
            hits = rows.ravel()
            keep = numpy.flatnonzero(hits >= 0)
            hits, owner = hits[keep], keep // rows.shape[1]
            if hits.size >= total:
                break
            pulses *= 2
        self.index += int(owner[total - 1]) + 1
        self.skip(ROUND_SKIP)
        counts = numpy.bincount(hits[:total], minlength=cal.CODES)
        first = numpy.bincount(hits[:total // 2], minlength=cal.CODES)
        return [int(x) for x in counts], [int(x) for x in first]


def settle(run, corner, n, k, spread_ps, random, rounds):
    offset = group_offset(run, corner, n)
    found = {}
    for number, cells in run.inputs.items():
        source = Source(cell_times(cells, offset, run.in_clock_ps, spread_ps))
        deltas = []
        retrims = 0
        for _ in range(rounds):
            result = cal.evaluate(k, n, *source.round(random, k))
            if result.passed:
                deltas.append(result.delta_ps)
            retrims += result.retrim
        found[number] = (offset, float(numpy.mean(deltas)) if deltas else None,
                         float(numpy.std(deltas)) if deltas else None, retrims / rounds)
    return found


def expected_kind(widths):
    share = numpy.array(widths) / sum(widths) * cal.CODES
    populated = int(numpy.count_nonzero(share > 1e-9))
    uniform = all(abs(share[q] - 1) <= 0.1 for q in cal.NON_EDGE_CODES)
    difference = (share[3] + share[11] - share[7] - share[15]) / cal.CODES
    sweep = min(share[q] for q in cal.EDGE_CODES) <= 1e-9 or 4 * abs(difference) >= 1
    if uniform:
        return ("pass, sweep" if sweep else "pass"), populated
    return ("sweep start" if sweep and populated >= cal.SWEEP_CODES else "held"), populated


def capture_map(run, spread_ps, step_ps):
    # expected code widths only, both inputs must agree on the kind
    found = []
    for offset in numpy.arange(-CAPTURE_PERIOD_PS / 2, CAPTURE_PERIOD_PS / 2, step_ps):
        kinds = [expected_kind(Source(cell_times(cells, offset, run.in_clock_ps, spread_ps)).widths)
                 for cells in run.inputs.values()]
        names = {kind for kind, _ in kinds}
        kind = names.pop() if len(names) == 1 else "mixed"
        populated = [count for _, count in kinds]
        if found and found[-1][0] == kind:
            found[-1][2] = offset
            found[-1][3] = min(found[-1][3], *populated)
            found[-1][4] = max(found[-1][4], *populated)
        else:
            found.append([kind, offset, offset, min(populated), max(populated)])
    return found


def round_kind(k, counts, first):
    consistent = cal.halves_agree(k, counts, first)
    uniform = cal.near_nominal(k, counts)
    sweep = cal.sweep_needed(k, counts, cal.edge_difference(counts))
    return consistent, uniform, sweep, cal.populated_codes(counts)


def trim_map(run, corner, k, spread_ps, random, draws):
    # drawn rounds at every trim index: codes, consistent, uniform, sweep condition and the fewest
    # codes of a round that would start a sweep outside the 10 % rule
    rows = []
    for n in range(cal.TRIM_UNITS):
        offset = group_offset(run, corner, n)
        found = []
        for cells in run.inputs.values():
            source = Source(cell_times(cells, offset, run.in_clock_ps, spread_ps))
            kinds = [round_kind(k, *source.round(random, k)) for _ in range(draws)]
            starts = [codes for consistent, uniform, sweep, codes in kinds if consistent and not uniform and sweep]
            found.append({"expected": expected_kind(source.widths)[1],
                          "fewest": min(kind[3] for kind in kinds), "most": max(kind[3] for kind in kinds),
                          "consistent": sum(kind[0] for kind in kinds), "uniform": sum(kind[1] for kind in kinds),
                          "sweep": sum(kind[2] for kind in kinds),
                          "table": sum(kind[0] and kind[1] and not kind[2] for kind in kinds),
                          "passed_sweep": sum(kind[0] and kind[1] and kind[2] for kind in kinds),
                          "starts": len(starts), "start_fewest": min(starts, default=None)})
        rows.append((n, offset, found))
    return rows


def trim_map_report(pair, k, spread_ps, random, draws):
    print(f"rounds at every trim index, {pair[0].path.name}/{pair[1].path.name}, k {k}, {draws} rounds per input: "
          "expected codes, fewest and most drawn codes, rounds consistent, uniform, with the sweep condition, "
          "taking a table, passing with the sweep condition, starting a sweep outside the 10 % rule, fewest "
          "codes of such a start")
    print(f"{'img':<3} {'corner':<6} {'n':>3} {'offset':>8} {'in':>2} {'exp':>3} {'min':>3} {'max':>3} {'cons':>4} "
          f"{'unif':>4} {'swp':>4} {'tab':>4} {'pswp':>4} {'start':>5} {'fewest':>6}  kind")
    fewest = None
    for run in pair:
        for corner in CORNERS:
            for n, offset, found in trim_map(run, corner, k, spread_ps, random, draws):
                for number, row in enumerate(found):
                    if row["starts"] + row["passed_sweep"] == draws:
                        kind = "sweep, every round"
                    elif row["table"] and not row["starts"] and not row["passed_sweep"]:
                        kind = "formula"
                    elif row["starts"] + row["passed_sweep"]:
                        kind = "sweep, some rounds"
                    elif row["consistent"] < draws:
                        kind = "no sweep, halves disagree"
                    else:
                        kind = "no sweep, no sweep condition"
                    if row["start_fewest"] is not None:
                        fewest = row["start_fewest"] if fewest is None else min(fewest, row["start_fewest"])
                    start_fewest = row["start_fewest"] if row["start_fewest"] is not None else "-"
                    print(f"{run.image:<3} {corner:<6} {n:>3} {offset:>+8.1f} {number:>2} {row['expected']:>3} "
                          f"{row['fewest']:>3} {row['most']:>3} {row['consistent']:>4} {row['uniform']:>4} "
                          f"{row['sweep']:>4} {row['table']:>4} {row['passed_sweep']:>4} {row['starts']:>5} "
                          f"{start_fewest:>6}  {kind}")
    print(f"fewest non-zero codes of a round that starts a sweep outside the 10 % rule: {fewest}")


# many-seed check of a top-level case that runs the engine on routed cell delays
CASE_SEEDS = 200


@dataclass
class CaseFigures:
    path: Path
    offset_ps: float
    k: int
    width_ps: float
    delays: dict


def read_case(path):
    from model.expand_cal import CONVERTERS, parse_cal, read_cell_delays
    from model.stimulus import CaseError

    path = Path(path)
    try:
        commands = [command for command in parse_cal(path.read_text()) if command.op]
    except (OSError, CaseError) as problem:
        raise SelfcalError(f"{path}: {problem}") from None
    found = {op: [command for command in commands if command.op == op]
             for op in ("clock_offset", "cell_delays", "reg", "trig_uncorrelated")}
    control = [command.args[1] for command in found["reg"] if command.args[0] == 0x0005]
    widths = {float(command.args[5]) for command in found["trig_uncorrelated"]}
    if len(found["clock_offset"]) != 1 or len(found["cell_delays"]) != 1:
        raise SelfcalError(f"{path}: needs one clock_offset and one cell_delays line")
    if not control or len(widths) != 1:
        raise SelfcalError(f"{path}: needs a CAL_CONTROL write and uncorrelated triggers of one width")
    try:
        delays = read_cell_delays(found["cell_delays"][0].args[0], found["cell_delays"][0].line)
    except CaseError as problem:
        raise SelfcalError(f"{path}: {problem}") from None
    missing = [(converter, cell) for converter in range(CONVERTERS - 1) for cell in sorted(PLL_B_INSTANTS)
               if (converter, cell) not in delays]
    if missing:
        raise SelfcalError(f"{path}: the cell delays give no figure for converter and cell {missing[:4]}")
    return CaseFigures(path, float(found["clock_offset"][0].args[0]), (control[-1] >> 8) & 0x1F, widths.pop(),
                       delays)


def case_run(figures):
    """the testbench's capture: ideal instants, the group offset of the case at trim index 0, each PLL B cell
    reaching its cap_clk[4] register through its routed delay and each PLL A cell with none"""
    zero = {figure: 0.0 for figure in retiming.FIGURES}
    inputs, registers = {}, {}
    for number in range(2):
        inputs[number] = [Cell(j, 0.0, 0.0, "") for j in range(cal.CODES)]
        registers[number] = []
        for j in range(cal.CODES):
            if j in PLL_B_INSTANTS:
                route, setup, hold = figures.delays[(number, j)]
                data = {figure: route for figure in retiming.FIGURES}
                registers[number].append(retiming.Register(f"cell {j}", 4 if j < 8 else 12, data, zero, zero,
                                                           setup, hold))
            else:
                # a femtosecond of setup keeps a cell off its own register's edge
                registers[number].append(retiming.Register(f"cell {j}", 0 if j < 8 else 8, zero, zero, zero,
                                                           1e-3, 0.0))
    reference = {corner: fold(figures.offset_ps) for corner in CORNERS}
    return Run(figures.path, "A", inputs, reference, 0.0, registers)


@dataclass
class SeedFigures:
    k: int
    seeds: int
    within: int
    rounds: list
    held: list
    sweeps: int
    notes: dict


def seed_check(run, k, seeds, width_ps, phases, spread_ps=0.0, round_limit=ROUND_LIMIT, first=0):
    within, rounds, held, sweeps, notes = 0, [], [], 0, {}
    for seed in range(first, first + seeds):
        # the case powers up with no reference stored, so the pll a rule is in force until its first table
        case = simulate(run, "max", "case", 0, k, spread_ps, numpy.random.default_rng(seed), round_limit,
                        width_ps=width_ps, phases=phases, reference=False)
        if case.converged and abs(case.residual_ps) <= RESIDUAL_LIMIT_PS:
            within += 1
            rounds.append(case.rounds)
        else:
            held.append(seed)
            note = case.note or f"ends {case.residual_ps:+.1f} ps off"
            notes[note] = notes.get(note, 0) + 1
        sweeps += case.sweeps > 0
    return SeedFigures(k, seeds, within, rounds, held, sweeps, notes)


def start_figures(run, figure, n, width_ps, spread_ps, rule="pll_a"):
    """expected code shares of one start for every word alignment that the measurement allows: the codes
    that hold the round and the sweep condition that would open a sweep"""
    offset = group_offset(run, figure, n)
    rows = []
    for join in retiming.joins(run.retiming[0], offset, spread_ps, run.toggles, figure):
        for number in sorted(run.inputs):
            source = retiming.source(run.inputs[number], run.retiming[number], offset, run.in_clock_ps, spread_ps,
                                     figure, width_ps, join=join, rule=rule)
            share = source.widths / source.widths.sum() * cal.CODES
            difference = (share[3] + share[11] - share[7] - share[15]) / cal.CODES
            rows.append({"offset": offset, "join": join, "input": number, "share": share,
                         "outside": [q for q in cal.NON_EDGE_CODES if abs(share[q] - 1) > 0.1],
                         "least_edge": min(share[q] for q in cal.EDGE_CODES), "edge_ratio": 4 * abs(difference),
                         "uncounted": 1 - source.per_edge,
                         "sweep": min(share[q] for q in cal.EDGE_CODES) <= 1e-9 or 4 * abs(difference) >= 1})
    return rows


# the case's start must open the sweep without help from round noise, so every seed converges at k 8 as at
# k 16; with even phases the rounds differ from their expected counts by about one count per code
CASE_CHECKS = (("even", 8), ("even", 16), ("random", 16))


def _seed_task(arguments):
    path, phases, k, first, seeds = arguments
    figures = read_case(path)
    return seed_check(case_run(figures), k, seeds, figures.width_ps, phases, first=first)


def case_check(path, seeds, workers):
    import multiprocessing

    figures = read_case(path)
    run = case_run(figures)
    lines = [f"seed check of {figures.path}: start group offset {figures.offset_ps:g} ps, case k {figures.k}, "
             f"pulses of {figures.width_ps / 1000:g} ns, {seeds} seeds per row, capture and clocks of the "
             f"testbench (no in-group spread)"]
    failures = []
    for row in start_figures(run, "max", 0, figures.width_ps, 0.0):
        lines.append(f"start, word alignment {row['join']}, input {row['input']}: least edge code share "
                     f"{row['least_edge']:.3f}, 4 abs(D) / N {row['edge_ratio']:.3f}, sweep condition "
                     f"{'in every round' if row['sweep'] else 'only by round noise'}")
        if not row["sweep"]:
            failures.append(f"the start opens a sweep only by round noise (input {row['input']}, word alignment "
                            f"{row['join']})")
    chunk = max(seeds // max(workers, 1), 1)
    tasks = [(str(path), phases, k, first, min(chunk, seeds - first))
             for phases, k in CASE_CHECKS for first in range(0, seeds, chunk)]
    with multiprocessing.Pool(max(min(workers, len(tasks)), 1)) as pool:
        parts = pool.map(_seed_task, tasks, chunksize=1)
    lines.append(f"{'phases':<7} {'k':>2} {'seeds':>5} {'within 40 ps':>12} {'rounds':>13} {'sweeps':>6}  held")
    for phases, k in CASE_CHECKS:
        found = [part for task, part in zip(tasks, parts) if task[1:3] == (phases, k)]
        within = sum(part.within for part in found)
        rounds = [value for part in found for value in part.rounds]
        notes = {}
        for part in found:
            for note, count in part.notes.items():
                notes[note] = notes.get(note, 0) + count
        spread = f"{min(rounds)}-{int(numpy.median(rounds))}-{max(rounds)}" if rounds else "-"
        held = "; ".join(f"{count} x {note}" for note, count in notes.items()) or "none"
        lines.append(f"{phases:<7} {k:>2} {seeds:>5} {within:>12} {spread:>13} "
                     f"{sum(part.sweeps for part in found):>6}  {held}")
        if within < seeds:
            failures.append(f"{seeds - within} of {seeds} seeds with {phases} phases at k {k} do not converge "
                            f"within {RESIDUAL_LIMIT_PS:g} ps")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS the start opens a sweep in every round and every "
                                                             "seed converges within the budget"]
    return lines, failures


def pair_runs(runs):
    by_image = {"A": [], "B": []}
    for run in runs:
        by_image[run.image].append(run)
    if not by_image["A"] or len(by_image["A"]) != len(by_image["B"]):
        raise SelfcalError(f"give as many image A runs as image B runs ({len(by_image['A'])} A, "
                           f"{len(by_image['B'])} B)")
    return list(zip(by_image["A"], by_image["B"]))


def print_start_figures(args):
    figure, n, width = args.start_figures
    try:
        if figure not in CORNERS:
            raise SelfcalError(f"figure {figure} is not min or max")
        runs = [load_run(folder) for folder in args.runs]
        for run in runs:
            if run.retiming is None:
                raise SelfcalError(f"{run.path}: no retiming entries")
        n, width = int(n) % cal.TRIM_UNITS, float(width)
    except (SelfcalError, ValueError) as problem:
        print(f"error: {problem}", file=sys.stderr)
        return 2
    print(f"start n {n} at the {figure} figures, pulses of {width / 1000:g} ns, in-group clock spread "
          f"{args.spread_ps:g} ps, shares of N / 16 per code")
    for run in runs:
        for row in start_figures(run, figure, n, width, args.spread_ps):
            codes = " ".join(f"{value:.2f}" for value in row["share"])
            print(f"{run.path.name} offset {row['offset']:+.1f} ps word alignment {row['join']} input {row['input']}: "
                  f"{len(row['outside'])} non-edge codes outside 10 %, least edge share {row['least_edge']:.3f}, "
                  f"4 abs(D) / N {row['edge_ratio']:.3f}, sweep condition {'yes' if row['sweep'] else 'no'}, "
                  f"uncounted pulses {row['uncounted']:.3f}")
            print(f"  {codes}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.selfcal")
    parser.add_argument("runs", nargs="*", help="routed run folders, image A and image B runs paired in order")
    parser.add_argument("--trim", help="trim of the designated run (constraints/locks/trim.json)")
    parser.add_argument("--case", help="run the many-seed check of a top-level case with routed cell delays "
                                       "instead (retime/power_up_in_window_a.case)")
    parser.add_argument("--seeds", type=int, default=CASE_SEEDS, help="seeds per row of the case check")
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--start-figures", nargs=3, metavar=("FIGURE", "N", "WIDTH_PS"),
                        help="print the expected code shares and the sweep condition of one start on the routed "
                             "retiming of each run, and nothing else")
    parser.add_argument("--k", type=int, default=cal.K_DEFAULT)
    parser.add_argument("--spread-ps", type=float, default=CLOCK_SPREAD_PS, help="in-group clock spread")
    parser.add_argument("--seed", type=int, default=SELFCAL_SEED)
    parser.add_argument("--rounds", type=int, default=ROUND_LIMIT, help="round limit per case")
    parser.add_argument("--settle-rounds", type=int, default=0,
                        help="rounds per input at every final trim and its neighbours, for the retrim rate there")
    parser.add_argument("--capture-map", type=float, default=0.0, metavar="STEP_PS",
                        help="print the round kinds of the expected code widths over one period of B group offset, "
                             "with ideal retiming and step edges")
    parser.add_argument("--trim-map", type=int, default=0, metavar="DRAWS",
                        help="draw this many rounds per input at every trim index of both figures and images and "
                             "print the codes, halves and sweep condition, with ideal retiming and step edges "
                             "(model.trim_map runs the engine on the routed retiming)")
    parser.add_argument("--sweep-at-start", action="store_true",
                        help="start every case inside a sweep begun at its start index")
    args = parser.parse_args(argv)

    if args.case:
        try:
            lines, failures = case_check(args.case, args.seeds, args.workers)
        except SelfcalError as problem:
            print(f"error: {problem}", file=sys.stderr)
            return 2
        print("\n".join(lines))
        return 1 if failures else 0
    if not args.runs or not args.trim:
        print("error: give routed runs and --trim, or --case", file=sys.stderr)
        return 2
    if args.start_figures:
        return print_start_figures(args)

    try:
        if not cal.K_MIN_IMAGE <= args.k <= cal.K_MAX:
            raise SelfcalError(f"k {args.k} is outside {cal.K_MIN_IMAGE} to {cal.K_MAX}")
        trim, trim_run = load_trim(args.trim)
        designated = cal.index_of_trim(*trim)
        pairs = pair_runs([load_run(folder) for folder in args.runs])
    except (SelfcalError, DelayFileError) as problem:
        print(f"error: {problem}", file=sys.stderr)
        return 2

    print(f"k {args.k}, in-group clock spread {args.spread_ps:g} ps, seed {args.seed}, designated trim "
          f"TRIM_C {trim[0]} TRIM_D {trim[1]} (n {designated}) from {trim_run}")
    routed = sorted({retiming.structure(run.retiming[0]) for pair in pairs for run in pair if run.retiming})
    if routed:
        print(f"retiming as routed ({', '.join(routed)}), trigger pulses of {retiming.SHORTEST_PULSE_PS / 1000:g} ns, "
              f"histogram hits under the rule in force: the full rule where the measured group phase equals the "
              f"reference code read at the calibrated offset, the pll a rule elsewhere")
        toggles = [run.toggles is not None for pair in pairs for run in pair]
        print("group phase measured through the routed toggle paths of every run" if all(toggles) else
              "group phase measured with every toggle flip at its clock edge, because no run carries its toggle "
              "paths" if not any(toggles) else
              f"group phase measured through the routed toggle paths of {sum(toggles)} of {len(toggles)} runs and at "
              f"the clock edges on the others")
    else:
        print("ideal retiming and step edges, because the runs carry no retiming entries")
    if args.sweep_at_start:
        print("every case starts inside a sweep begun at its start index")
    random = numpy.random.default_rng(args.seed)
    header = (f"{'runs':<10} {'img':<3} {'corner':<6} {'start':>5} {'final':>9} {'rounds':>6} {'held':>5} "
              f"{'retrims':>7} {'sweeps':>6} {'spoil':>5} {'ref':>3} {'residual':>9} {'in':>2} {'delta':>6} {'DNL':>7} "
              f"{'INL own':>8} {'INL other':>9}  result")
    print(header)
    failures = 0
    finals = {corner: set() for corner in CORNERS}
    for run_a, run_b in pairs:
        label = f"{run_a.path.name}/{run_b.path.name}"
        for corner in CORNERS:
            for start_label, start in (("0", 0), ("lock", designated)):
                cases = {run.image: simulate(run, corner, start_label, start, args.k, args.spread_ps, random,
                                             args.rounds, args.sweep_at_start) for run in (run_a, run_b)}
                for image, case in cases.items():
                    if case.converged:
                        finals[corner].add(case.final)
                    other = cases["B" if image == "A" else "A"]
                    for number in sorted(case.sources):
                        widths = case.sources[number].widths
                        values = [worst(dnl(widths))]
                        own = case.tables.get(number)
                        theirs = other.tables.get(number)
                        values.append(worst(inl(widths, own)) if own else None)
                        shift = case.origins[number] - other.origins[number]
                        values.append(worst(inl(widths, theirs, shift)) if theirs else None)
                        problems = []
                        if not case.converged:
                            problems.append("no convergence")
                        if abs(case.residual_ps) > RESIDUAL_LIMIT_PS:
                            problems.append("residual")
                        if abs(values[0]) > DNL_LIMIT:
                            problems.append("DNL")
                        if values[2] is None or abs(values[2]) > INL_LIMIT:
                            problems.append("INL other")
                        failures += bool(problems)
                        final = f"{case.final} ({cal.trim_of_index(case.final)[0]},{cal.trim_of_index(case.final)[1]})"
                        text = [f"{value:+7.3f}" if value is not None else f"{'-':>7}" for value in values]
                        print(f"{label:<10} {image:<3} {corner:<6} {start:>5} {final:>9} {case.rounds:>6} "
                              f"{case.held:>5} {case.retrims:>7} {case.sweeps:>6} {case.spoiled:>5} "
                              f"{'-' if case.reference is None else case.reference:>3} {case.residual_ps:>+9.1f} {number:>2} "
                              f"{case.delta_ps.get(number, '-'):>6} {text[0]} "
                              f"{text[1]:>8} {text[2]:>9}  {'FAIL ' + ', '.join(problems) if problems else 'pass'}")
                    if case.note:
                        print(f"  {image} {corner} from {start_label}: {case.note}")
    print(f"{failures} of {len(pairs) * len(CORNERS) * 2 * 2 * 2} input cases failed")
    if args.capture_map > 0:
        run = pairs[0][0]
        print(f"round kinds of the expected code widths, {run.path.name}, step {args.capture_map:g} ps")
        print(f"{'from ps':>9} {'to ps':>9} {'codes':>7}  kind")
        for kind, low, high, fewest, most in capture_map(run, args.spread_ps, args.capture_map):
            print(f"{low:>+9.1f} {high:>+9.1f} {fewest:>3} {most:>3}  {kind}")
    if args.trim_map > 0:
        trim_map_report(pairs[0], args.k, args.spread_ps, random, args.trim_map)
    if args.settle_rounds > 0:
        run = pairs[0][0]
        print(f"retrim rate at the final trims, {run.path.name}, {args.settle_rounds} rounds per input")
        print(f"{'corner':<6} {'n':>4} {'residual':>9} {'in':>2} {'mean delta':>10} {'sd':>5} {'retrims':>8}")
        for corner in CORNERS:
            near = sorted({(n + step) % cal.TRIM_UNITS for n in finals[corner] for step in (-1, 0, 1)})
            for n in near:
                for number, (offset, mean, spread, rate) in settle(run, corner, n, args.k, args.spread_ps, random,
                                                                   args.settle_rounds).items():
                    text = f"{mean:>+10.1f} {spread:>5.1f}" if mean is not None else f"{'-':>10} {'-':>5}"
                    print(f"{corner:<6} {n:>4} {offset:>+9.1f} {number:>2} {text} {rate:>8.4f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
