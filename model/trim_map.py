import argparse
import json
import multiprocessing
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy

from model import calibration as cal
from model import retiming
from model import selfcal
from model.capture import CLOCK_SPREAD_PS, DelayFileError, load_trim

# the specification's shortest pulse for the histograms under the full rule (Trigger pulse width). starts
# inside the range of the reference code must converge with it, and every start with the pulses of
# SHORTEST_PULSE_PS and more
SHORTEST_HISTOGRAM_PULSE_PS = 1700.0
WIDTHS_PS = tuple(sorted({SHORTEST_HISTOGRAM_PULSE_PS, retiming.SHORTEST_PULSE_PS, *retiming.ENGINE_WIDTHS_PS}))
# periodic triggers at 50 % duty, faster than the capture clock. the engine stays at its start while every
# round is spoiled, so a few rounds per start draw enough start phases at every trim index
FAST_TRIGGERS_MHZ = (165.0, 170.0, 200.0)
FAST_ROUNDS = 8
RULES = ("final", "full", "pll_a", "none")
WORKERS = 3
MAP_SEED = 20261222
WORST_LINES = 12
FAILURE_LINES = 40


@dataclass
class Start:
    image: str
    run: str
    figure: str
    width_ps: float
    start: int
    frequency_mhz: float = None
    inside: int = None
    reference: int = None
    final: int = 0
    converged: bool = False
    residual_ps: float = 0.0
    rounds: int = 0
    retrims: int = 0
    sweeps: int = 0
    tables: int = 0
    spoiled: int = 0
    trailing: int = 0
    double: int = 0
    misretimed_rounds: int = 0
    misretimed_passed: int = 0
    misretimed_inputs: tuple = ()
    misretimed_tables: int = 0
    trailing_tables: int = 0
    double_tables: int = 0
    fewest: int = None
    note: str = ""

    @property
    def within(self):
        return self.converged and abs(self.residual_ps) <= selfcal.RESIDUAL_LIMIT_PS

    @property
    def trigger(self):
        if self.frequency_mhz is not None:
            return f"{self.frequency_mhz:g}MHz"
        return f"{self.width_ps / 1000:.3g}n"

    @property
    def outcome(self):
        if self.frequency_mhz is not None:
            return "acted" if self.retrims or self.tables else "kept"
        if self.converged:
            return "within" if self.within else "outside"
        return "tabled" if self.tables else "held"


def failures(case):
    """Every reason for which one start fails the trim map."""
    found = []
    if case.frequency_mhz is not None:
        if case.retrims or case.tables:
            found.append(f"a {case.frequency_mhz:g} MHz trigger leads to {case.retrims} retrims and "
                         f"{case.tables} tables")
        return found
    if case.converged and not case.within:
        found.append(f"converges outside the budget at {case.residual_ps:+.1f} ps")
    elif case.width_ps >= retiming.SHORTEST_PULSE_PS:
        if not case.within:
            found.append(f"does not converge within {selfcal.RESIDUAL_LIMIT_PS:g} ps")
    elif case.inside is not None:
        if not case.within:
            found.append(f"inside the m = {case.inside} range, does not converge within "
                         f"{selfcal.RESIDUAL_LIMIT_PS:g} ps")
    elif not case.within and case.tables:
        found.append(f"neither converges within {selfcal.RESIDUAL_LIMIT_PS:g} ps nor holds with no table loaded "
                     f"({case.tables} tables)")
    if case.misretimed_tables:
        found.append(f"loads {case.misretimed_tables} tables from a round that held a misretimed cell")
    if case.trailing_tables:
        found.append(f"loads {case.trailing_tables} tables from a round that held a trailing-edge count")
    return found


class Sources:
    def __init__(self, run, figure, width_ps, spread_ps, rule="final", frequency_mhz=None, aperture=True,
                 jitter_ps=0.0):
        self.run, self.figure, self.width_ps, self.frequency_mhz = run, figure, width_ps, frequency_mhz
        self.rule, self.aperture, self.jitter_ps = rule, aperture, jitter_ps
        self.spread_ps = spread_ps
        self.spread = retiming.spread_offsets(spread_ps)
        self.cache = {}
        self.measured = {}

    def offset(self, n):
        return selfcal.group_offset(self.run, self.figure, n)

    def alignments(self, n):
        if n not in self.measured:
            self.measured[n] = retiming.alignments(self.run.retiming[0], self.offset(n), self.spread_ps,
                                                   self.run.toggles, self.figure)
        return self.measured[n]

    def codes(self, n):
        return {code for _, code in self.alignments(n)}

    # the reference that a board calibrated at the trim nearest the calibrated offset keeps
    def references(self):
        nearest = min(range(cal.TRIM_UNITS), key=lambda n: abs(self.offset(n)))
        return sorted(self.codes(nearest))

    def inside(self, n, reference):
        return self.codes(n) == {reference}

    def either(self, n, reference):
        return reference in self.codes(n) and len(self.codes(n)) > 1

    def rule_of(self, code, reference):
        if self.rule != "final":
            return self.rule
        return "full" if code == reference else "pll_a"

    def get(self, n, number, join, rule):
        key = (n, number, join, rule)
        if key not in self.cache:
            registers = self.run.retiming[number]
            placement = retiming.place(self.run.inputs[number], registers, self.offset(n), self.run.in_clock_ps,
                                       self.spread, self.figure, join)
            aperture = retiming.aperture(registers) if self.aperture else None
            if self.frequency_mhz is not None:
                self.cache[key] = retiming.TrainSource(placement, self.frequency_mhz, rule, self.jitter_ps)
            else:
                self.cache[key] = retiming.Source(retiming.Outcomes(placement, self.width_ps, rule, aperture))
        return self.cache[key]


# the phase is measured again after every retrim, and a measurement with no code is tried again for ever
def draw_measurement(sources, n, random):
    choices = sources.alignments(n)
    return choices[int(random.integers(len(choices)))] if choices else None


def run_start(sources, start, k, random, round_limit, reference=True):
    run = sources.run
    references = sources.references()
    initial = references[int(random.integers(len(references)))] if reference and references else None
    case = Start(run.image, run.path.parent.name if run.path.name in "AB" else run.path.name, sources.figure,
                 sources.width_ps, start, sources.frequency_mhz,
                 initial if initial is not None and sources.inside(start, initial) else None, initial)
    engine = cal.Engine(start, k=k)
    measured = draw_measurement(sources, engine.n, random)
    pending = False
    accepted = set()
    number = 0
    inputs = len(run.inputs)
    while case.rounds < round_limit:
        if measured is None:
            case.note = f"the group phase measurement gives no code at n {engine.n}"
            break
        join, code = measured
        source = sources.get(engine.n, number, join, sources.rule_of(code, case.reference))
        drawn = source.draw(random, k)
        if drawn is None:
            case.note = f"input {number} gives no code at n {engine.n}"
            break
        case.rounds += 1
        case.trailing += drawn.trailing
        case.double += drawn.double
        if source.misretimed:
            case.misretimed_rounds += 1
        if pending:
            case.reference, pending = code, False

        # a spoiled round is neither passed nor held and leaves the engine and its sweep as they were
        if drawn.spoiled:
            case.spoiled += 1
            number = (number + 1) % inputs
            continue

        result = cal.evaluate(k, engine.n, drawn.counts, drawn.first)
        counts = drawn.counts
        if result.consistent and cal.sweep_needed(k, counts, cal.edge_difference(counts)):
            populated = cal.populated_codes(counts)
            case.fewest = populated if case.fewest is None else min(case.fewest, populated)
        was_sweeping = engine.sweep is not None
        engine, action = cal.step(engine, result)
        if source.misretimed:
            case.misretimed_passed += result.verdict != cal.HELD
            if result.verdict != cal.HELD and number not in case.misretimed_inputs:
                case.misretimed_inputs = tuple(sorted(case.misretimed_inputs + (number,)))
        if engine.sweep is not None and not was_sweeping:
            case.sweeps += 1
        if action.kind == "retrim":
            case.retrims += 1
            pending = not was_sweeping and result.retrim
            measured = draw_measurement(sources, engine.n, random)
            accepted = set()
            number = 0
            continue
        if action.kind == "table":
            accepted.add(number)
            case.reference = code
            case.tables += 1
            case.misretimed_tables += source.misretimed
            case.trailing_tables += drawn.trailing > 0
            case.double_tables += drawn.double > 0
        if engine.sweep is None and len(accepted) == inputs:
            case.converged = True
            break
        number = (number + 1) % inputs
    case.final = engine.n
    case.residual_ps = sources.offset(engine.n)
    if not case.converged and not case.note:
        missing = [str(number) for number in range(inputs) if number not in accepted]
        case.note = f"no table on input {' and '.join(missing)} after {case.rounds} rounds"
    if case.misretimed_inputs:
        passed = " and ".join(str(number) for number in case.misretimed_inputs)
        case.note = (case.note + ", " if case.note else "") + f"passed misretimed on input {passed}"
    return case


@dataclass
class Rates:
    """Per-pulse rates under each rule at the trim indices that the starts visited where the measurement can give
    either rule."""
    indices: int = 0
    per_edge: tuple = (None, None)
    spoil: tuple = (0.0, 0.0)
    trailing: tuple = (0.0, 0.0)
    double: tuple = (0.0, 0.0)


def either_rule_rates(sources):
    rates = Rates()
    values = {rule: {"per_edge": [], "spoil": [], "trailing": [], "double": []} for rule in ("full", "pll_a")}
    references = sources.references()
    for n in sorted(sources.measured):
        if not any(sources.either(n, reference) for reference in references):
            continue
        rates.indices += 1
        for join in sorted({join for join, _ in sources.alignments(n)}):
            for number in sources.run.inputs:
                for rule in ("full", "pll_a"):
                    source = sources.get(n, number, join, rule)
                    for name, value in (("per_edge", source.per_edge), ("spoil", source.spoil_rate),
                                        ("trailing", source.trailing_rate), ("double", source.double_rate)):
                        values[rule][name].append(value)
    if rates.indices:
        rates.per_edge = tuple(min(values[rule]["per_edge"]) for rule in ("full", "pll_a"))
        for name in ("spoil", "trailing", "double"):
            setattr(rates, name, tuple(max(values[rule][name]) for rule in ("full", "pll_a")))
    return rates


def task(arguments):
    (folder, figure, width_ps, frequency_mhz, starts, k, spread_ps, seed, round_limit, ideal, rule, aperture,
     jitter_ps, reference) = arguments
    run = selfcal.load_run(folder)
    if run.retiming is None:
        raise selfcal.SelfcalError(f"{folder}: no retiming entries, run flow/retiming.py on the run first")
    if ideal:
        run.retiming = {number: ideal_registers(registers) for number, registers in run.retiming.items()}
    sources = Sources(run, figure, width_ps, spread_ps, rule, frequency_mhz, aperture, jitter_ps)
    random = numpy.random.default_rng(seed)
    cases = [run_start(sources, start, k, random, round_limit, reference) for start in starts]
    rates = either_rule_rates(sources) if frequency_mhz is None else None
    return cases, rates


# range of the reference code: the offsets around the calibrated offset at which the measurement can read it
# and those at which it reads nothing else, in steps of RANGE_STEP_PS over one period
RANGE_STEP_PS = 1.0
NOMINAL_CODE = 4


@dataclass
class ReferenceRange:
    image: str
    run: str
    figure: str
    references: list
    possible: tuple = None
    certain: tuple = None
    elsewhere: int = 0
    passed: int = 0
    nominal: tuple = None
    nominal_passed: int = 0


def _span(flags, offsets, centre):
    # the run of flagged offsets that holds the offset nearest the calibrated one
    if not flags[centre]:
        return None
    low = high = centre
    while low > 0 and flags[low - 1]:
        low -= 1
    while high < len(flags) - 1 and flags[high + 1]:
        high += 1
    return (float(offsets[low]), float(offsets[high])), (low, high)


def passed_neighbours(cells, offset_ps, in_clock_ps, spread):
    """The most PLL A instants that one PLL B capture cell has passed, at a group offset, in either direction."""
    times = [retiming.BIN_PS * j + cell.clock_ps + spread[j] - cell.data_ps
             + (offset_ps - in_clock_ps if j in retiming.PLL_B_INSTANTS else 0.0) for j, cell in enumerate(cells)]
    most = 0
    for j in retiming.PLL_B_INSTANTS:
        count = 0
        for i in retiming.A_INSTANTS:
            for z in (-1, 0, 1):
                position = i + retiming.CODES * z
                time = times[i] + z * retiming.CAPTURE_PERIOD_PS
                count += (position < j and time > times[j]) or (position > j and time < times[j])
        most = max(most, count)
    return most


def reference_range(arguments):
    folder, figure, spread_ps = arguments
    run = selfcal.load_run(folder)
    sources = Sources(run, figure, retiming.SHORTEST_PULSE_PS, spread_ps)
    references = sources.references()
    found = ReferenceRange(run.image, run.path.name, figure, references)
    if len(references) != 1:
        return found
    reference = references[0]
    period = retiming.CAPTURE_PERIOD_PS
    offsets = numpy.arange(-period / 2, period / 2, RANGE_STEP_PS)
    codes = [{code for _, code in retiming.alignments(run.retiming[0], float(offset), spread_ps, run.toggles, figure)}
             for offset in offsets]
    possible = numpy.array([reference in found_codes for found_codes in codes])
    certain = numpy.array([found_codes == {reference} for found_codes in codes])
    centre = int(numpy.argmin(numpy.abs(offsets)))
    span = _span(possible, offsets, centre)
    if span is None:
        return found
    found.possible, (low, high) = span
    inner = _span(certain, offsets, centre)
    found.certain = inner[0] if inner else None
    found.elsewhere = int(possible.sum()) - (high - low + 1)
    spread = retiming.spread_offsets(spread_ps)
    found.passed = max(passed_neighbours(cells, float(offset), run.in_clock_ps, spread)
                       for cells in run.inputs.values() for offset in offsets[low:high + 1])

    # where the nominal code can be read, nearest the calibrated offset
    nominal = numpy.array([NOMINAL_CODE in found_codes for found_codes in codes])
    if reference != NOMINAL_CODE and nominal.any():
        nearest = int(numpy.flatnonzero(nominal)[numpy.argmin(numpy.abs(offsets[nominal]))])
        found.nominal, (low, high) = _span(nominal, offsets, nearest)
        found.nominal_passed = max(passed_neighbours(cells, float(offset), run.in_clock_ps, spread)
                                   for cells in run.inputs.values() for offset in offsets[low:high + 1])
    return found


# every code that the measurement can give, at every group offset in RANGE_STEP_PS steps over the period, must
# lie in the window that the tap hop check judges, or its tap has had no timing check. a run without toggle
# paths is judged at the clock edges, as its measurement is
def tap_window(arguments):
    folder, figure, spread_ps = arguments
    run = selfcal.load_run(folder)
    spread = retiming.spread_offsets(spread_ps)
    aperture = retiming.aperture(run.retiming[0])
    outside = []
    period = retiming.CAPTURE_PERIOD_PS
    for offset in numpy.arange(-period / 2, period / 2, RANGE_STEP_PS):
        judged = retiming.judged_codes(float(offset), spread, run.toggles, *aperture)
        codes = {code for _, code in retiming.alignments(run.retiming[0], float(offset), spread_ps, run.toggles,
                                                          figure)}
        outside += [(float(offset), code, sorted(judged)) for code in sorted(codes - judged)]
    return run.image, run.path.name, figure, outside


def range_lines(ranges):
    lines = [f"{'img':<3} {'run':<10} {'figure':<6} {'ref':>3} {'possible from':>13} {'to':>8} {'certain from':>12} "
             f"{'to':>8} {'elsewhere':>9} {'passed':>6} {'m 4 from':>8} {'to':>8} {'passed':>6}"]
    for found in ranges:
        reference = "/".join(str(code) for code in found.references) or "-"

        def ends(pair):
            return f"{pair[0]:>+8.0f} {pair[1]:>+8.0f}" if pair else f"{'-':>8} {'-':>8}"

        nominal = f"{ends(found.nominal)} {found.nominal_passed:>6}" if found.nominal else f"{'-':>8} {'-':>8} {'-':>6}"
        lines.append(f"{found.image:<3} {found.run:<10} {found.figure:<6} {reference:>3} {'':>4}{ends(found.possible)} "
                     f"{'':>3} {ends(found.certain)} {found.elsewhere:>9} {found.passed:>6} {nominal}")
    return lines


# the same registers with no delay, for telling the retiming's share from the pulses'. a setup of a
# femtosecond keeps a cell clocked with its register out of that register's own edge.
def ideal_registers(registers):
    zero = {figure: 0.0 for figure in retiming.FIGURES}
    return [retiming.Register(register.name, register.instant, zero, zero, zero, 1e-3, 0.0)
            for register in registers]


def trigger_order(label):
    return (label.endswith("MHz"), float(label.rstrip("nMHz")))


def summarize(results):
    groups = {}
    for case in results:
        groups.setdefault((case.image, case.run, case.figure, case.trigger), []).append(case)
    lines = [f"{'img':<3} {'run':<10} {'figure':<6} {'trigger':>7} {'starts':>6} {'inside':>6} {'within':>6} "
             f"{'outside':>7} {'held':>5} {'tabled':>6} {'acted':>5} {'rounds':>9} {'spoiled':>8} {'trail':>6} "
             f"{'double':>6} {'badtab':>6} {'misret':>6} {'fewest':>6}"]
    for (image, label, figure, trigger), cases in sorted(groups.items(),
                                                         key=lambda item: item[0][:3] + trigger_order(item[0][3])):
        rounds = [case.rounds for case in cases]
        fewest = [case.fewest for case in cases if case.fewest is not None]
        count = {outcome: sum(case.outcome == outcome for case in cases)
                 for outcome in ("within", "outside", "held", "tabled", "acted")}
        lines.append(f"{image:<3} {label:<10} {figure:<6} {trigger:>7} {len(cases):>6} "
                     f"{sum(case.inside is not None for case in cases):>6} {count['within']:>6} {count['outside']:>7} "
                     f"{count['held']:>5} {count['tabled']:>6} {count['acted']:>5} "
                     f"{min(rounds):>3}-{max(rounds):<5} {sum(case.spoiled for case in cases):>8} "
                     f"{sum(case.trailing for case in cases):>6} {sum(case.double for case in cases):>6} "
                     f"{sum(case.misretimed_tables + case.trailing_tables for case in cases):>6} "
                     f"{sum(case.misretimed_rounds > 0 for case in cases):>6} {min(fewest) if fewest else '-':>6}")
    return lines


def totals(results):
    groups = {}
    for case in results:
        groups.setdefault(case.trigger, []).append(case)
    lines = [f"{'trigger':>7} {'starts':>6} {'inside':>6} {'within':>6} {'outside':>7} {'held':>5} {'tabled':>6} "
             f"{'acted':>5} {'failed':>6} {'retrims':>7} {'tables':>6} {'rounds':>8} {'spoiled':>8} {'trail':>6} "
             f"{'double':>6} {'misret':>6} {'badtab':>6} {'dbltab':>6}"]
    for trigger in sorted(groups, key=trigger_order):
        cases = groups[trigger]
        count = {outcome: sum(case.outcome == outcome for case in cases)
                 for outcome in ("within", "outside", "held", "tabled", "acted")}
        lines.append(f"{trigger:>7} {len(cases):>6} {sum(case.inside is not None for case in cases):>6} {count['within']:>6} "
                     f"{count['outside']:>7} {count['held']:>5} {count['tabled']:>6} {count['acted']:>5} "
                     f"{sum(bool(failures(case)) for case in cases):>6} {sum(case.retrims for case in cases):>7} "
                     f"{sum(case.tables for case in cases):>6} {sum(case.rounds for case in cases):>8} "
                     f"{sum(case.spoiled for case in cases):>8} {sum(case.trailing for case in cases):>6} "
                     f"{sum(case.double for case in cases):>6} {sum(case.misretimed_tables for case in cases):>6} "
                     f"{sum(case.trailing_tables for case in cases):>6} {sum(case.double_tables for case in cases):>6}")
    return lines


def rate_lines(rates):
    groups = {}
    for (width, figure), found in rates.items():
        groups.setdefault(width, []).append(found)
    lines = [f"{'width':>6} {'indices':>7} {'hits full':>9} {'hits a':>7} {'spoil full':>10} {'spoil a':>8} "
             f"{'trail full':>10} {'trail a':>8} {'dbl full':>9} {'dbl a':>8}"]
    for width in sorted(groups):
        found = [rate for rate in groups[width] if rate.indices]
        indices = sum(rate.indices for rate in groups[width])
        if not found:
            lines.append(f"{width / 1000:>5.3g}n {indices:>7}")
            continue

        def low(name, position):
            return min(getattr(rate, name)[position] for rate in found)

        def high(name, position):
            return max(getattr(rate, name)[position] for rate in found)

        lines.append(f"{width / 1000:>5.3g}n {indices:>7} {low('per_edge', 0):>9.4f} {low('per_edge', 1):>7.4f} "
                     f"{high('spoil', 0):>10.2e} {high('spoil', 1):>8.2e} {high('trailing', 0):>10.2e} "
                     f"{high('trailing', 1):>8.2e} {high('double', 0):>9.2e} {high('double', 1):>8.2e}")
    return lines


def start_line(case):
    trim = cal.trim_of_index(case.start)
    return (f"{case.image:<3} {case.run:<10} {case.figure:<6} {case.trigger:>7} {case.start:>4} "
            f"({trim[0]:>2},{trim[1]}) {'in' if case.inside is not None else '-':>2} "
            f"{'-' if case.reference is None else case.reference:>3} {case.outcome:<7} {case.final:>4} "
            f"{case.residual_ps:>+7.1f} {case.rounds:>6} {case.retrims:>7} {case.sweeps:>6} {case.tables:>6} "
            f"{case.spoiled:>7} {case.trailing:>5} {case.double:>6} {case.misretimed_rounds:>6} "
            f"{case.misretimed_passed:>6} {case.fewest if case.fewest is not None else '-':>6}  {case.note}")


START_HEADER = (f"{'img':<3} {'run':<10} {'figure':<6} {'trigger':>7} {'n':>4} {'trim':>7} {'in':>2} {'ref':>3} {'outcome':<7} "
                f"{'final':>4} {'resid':>7} {'rounds':>6} {'retrims':>7} {'sweeps':>6} {'tables':>6} {'spoiled':>7} "
                f"{'trail':>5} {'double':>6} {'misret':>6} {'passed':>6} {'fewest':>6}")


def read_case(path):
    document = json.loads(Path(path).read_text())
    base = Path(path).parent
    document["runs"] = [str(base / folder) for folder in document["runs"]]
    document["trim"] = str(base / document["trim"])
    return document


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.trim_map")
    parser.add_argument("runs", nargs="+", help="routed run folders with retiming entries, or one case file")
    parser.add_argument("--trim", help="trim of the designated run (constraints/locks/trim.json)")
    parser.add_argument("--k", type=int, default=cal.K_DEFAULT)
    parser.add_argument("--spread-ps", type=float, default=CLOCK_SPREAD_PS)
    parser.add_argument("--seed", type=int, default=MAP_SEED)
    parser.add_argument("--rounds", type=int, default=selfcal.ROUND_LIMIT, help="round limit per start")
    parser.add_argument("--widths-ps", type=float, nargs="*", default=list(WIDTHS_PS))
    parser.add_argument("--triggers-mhz", type=float, nargs="*", default=list(FAST_TRIGGERS_MHZ),
                        help="periodic triggers at 50 %% duty")
    parser.add_argument("--fast-rounds", type=int, default=FAST_ROUNDS, help="round limit per start of a periodic "
                                                                              "trigger")
    parser.add_argument("--jitter-ps", type=float, default=0.0, help="rms jitter of the periodic triggers")
    parser.add_argument("--starts", type=int, nargs="+", help="trim indices to start from (default every one)")
    parser.add_argument("--workers", type=int, default=WORKERS)
    parser.add_argument("--ideal-retiming", action="store_true",
                        help="take every retiming register with no delay, setup or hold (a diagnostic, not a check)")
    parser.add_argument("--rule", choices=RULES, default="final",
                        help="histogram rule: the one that the measured group phase puts in force (final), the full "
                             "or the pll a rule at every offset, or every decoded hit (none); only final is a check")
    parser.add_argument("--no-aperture", action="store_true",
                        help="take every capture cell at its instant, with no setup and hold window (a diagnostic)")
    parser.add_argument("--no-reference", action="store_true",
                        help="start with no reference code, as at a power-up with none stored (a diagnostic)")
    parser.add_argument("--unpaired", action="store_true",
                        help="take runs of one image only (a diagnostic, not a check)")
    parser.add_argument("--report", help="write the summary here")
    parser.add_argument("--table", help="write one line per start here")
    args = parser.parse_args(argv)

    begin = time.monotonic()
    folders, trim_path = args.runs, args.trim
    starts, widths, triggers, rounds = args.starts, args.widths_ps, args.triggers_mhz, args.rounds
    fast_rounds, k = args.fast_rounds, args.k
    try:
        if len(folders) == 1 and folders[0].endswith(".json"):
            case = read_case(folders[0])
            folders, trim_path = case["runs"], case["trim"]
            starts = case.get("starts", starts)
            widths = case.get("widths_ps", widths)
            triggers = case.get("triggers_mhz", triggers)
            rounds = case.get("rounds", rounds)
            fast_rounds = case.get("fast_rounds", fast_rounds)
            k = case.get("k", k)
        if trim_path is None:
            raise selfcal.SelfcalError("give --trim")
        if not widths and not triggers:
            raise selfcal.SelfcalError("give at least one pulse width or periodic trigger")
        trim, trim_run = load_trim(trim_path)
        runs = [selfcal.load_run(folder) for folder in folders]
        for run, folder in zip(runs, folders):
            if run.retiming is None:
                raise selfcal.SelfcalError(f"{folder}: no retiming entries, run flow/retiming.py on the run first")
        if not args.unpaired:
            selfcal.pair_runs(runs)
    except (selfcal.SelfcalError, DelayFileError, OSError, ValueError, KeyError) as problem:
        print(f"error: {problem}", file=sys.stderr)
        return 2
    starts = starts if starts is not None else list(range(cal.TRIM_UNITS))

    tasks = []
    for folder in folders:
        for figure in selfcal.CORNERS:
            for width, frequency, limit in ([(float(w), None, rounds) for w in widths]
                                            + [(None, float(f), fast_rounds) for f in triggers]):
                tasks.append((folder, figure, width, frequency, starts, k, args.spread_ps,
                              args.seed + 1000 * len(tasks), limit, args.ideal_retiming, args.rule,
                              not args.no_aperture, args.jitter_ps, not args.no_reference))
    workers = min(args.workers, len(tasks))
    with multiprocessing.Pool(workers) as pool:
        found = pool.map(task, tasks, chunksize=1)
        ranges = pool.map(reference_range, [(folder, figure, args.spread_ps) for folder in folders
                                            for figure in selfcal.CORNERS], chunksize=1)
        windows = pool.map(tap_window, [(folder, figure, args.spread_ps) for folder in folders
                                        for figure in selfcal.CORNERS], chunksize=1)
    results = [case for cases, _ in found for case in cases]
    rates = {(arguments[2], arguments[1]): rate for arguments, (_, rate) in zip(tasks, found) if rate is not None}
    elapsed = time.monotonic() - begin

    structures = sorted({retiming.structure(run.retiming[number]) for run in runs for number in run.retiming})
    kind = "ideal retiming of the routed structure" if args.ideal_retiming else "the routed retiming"
    rule = {"final": "the hit rule that the measured group phase and the reference code put in force",
            "full": "the full rule at every offset (a diagnostic)",
            "pll_a": "the pll a rule at every offset (a diagnostic)",
            "none": "every decoded hit (a diagnostic)"}[args.rule]
    aperture = "no capture aperture (a diagnostic)" if args.no_aperture else \
        "trailing-edge and double counts bounded by the capture cells' setup and hold"
    reference = "no reference code at the start (a diagnostic)" if args.no_reference else \
        "the reference code read at the calibrated offset"
    lines = [f"trim map with {rule} on {kind} ({', '.join(structures)}), {aperture}, {reference}: k {k}, in-group clock "
             f"spread {args.spread_ps:g} ps, seed {args.seed}, {len(starts)} starts, pulse widths "
             f"{', '.join(f'{w / 1000:g} ns' for w in widths) or 'none'}, periodic triggers "
             f"{', '.join(f'{f:g} MHz' for f in triggers) or 'none'} at 50 % duty with {args.jitter_ps:g} ps rms "
             f"jitter ({fast_rounds} rounds per start), designated trim TRIM_C {trim[0]} TRIM_D {trim[1]} from "
             f"{trim_run}"]
    routed = sum(run.toggles is not None for run in runs)
    lines.append("runs: " + ", ".join(folders))
    lines.append("group phase measured through the routed toggle paths of every run" if routed == len(runs) else
                 "group phase measured with every toggle flip at its clock edge, because no run carries its toggle "
                 "paths" if not routed else
                 f"group phase measured through the routed toggle paths of {routed} of {len(runs)} runs and at the "
                 f"clock edges on the others")
    lines += summarize(results)
    lines.append("by trigger")
    lines += totals(results)
    lines.append(f"reference code read at the trim nearest the calibrated offset, and the group offsets in ps around "
                 f"it at which the measurement can read it and reads nothing else ({RANGE_STEP_PS:g} ps steps, "
                 f"'elsewhere' counts the steps outside that range that can read it, 'passed' is the most PLL A "
                 f"instants that a PLL B capture cell has passed within it, and where the reference is not 4, the range "
                 f"nearest the calibrated offset at which m = 4 can be read)")
    lines += range_lines(ranges)
    if rates:
        lines.append("trim indices where the measurement can give either rule, with the per-pulse rates under "
                     "each rule there (fewest hits, most spoiled words, trailing-edge and double counts)")
        lines += rate_lines(rates)

    beyond = [(image, name, figure, entry) for image, name, figure, outside in windows for entry in outside]
    lines.append(f"codes of the measurement outside the window that the tap hop check judges, at every group "
                 f"offset in {RANGE_STEP_PS:g} ps steps: {len(beyond)} on {len(windows)} run figures")

    pulses = [case for case in results if case.frequency_mhz is None]
    fewest = [case.fewest for case in pulses if case.fewest is not None]
    if pulses:
        lines.append(f"rounds per start {min(c.rounds for c in pulses)} to {max(c.rounds for c in pulses)}, "
                     f"retrims {min(c.retrims for c in pulses)} to {max(c.retrims for c in pulses)}")
        lines.append(f"fewest non-zero codes of a consistent round with the sweep condition: "
                     f"{min(fewest) if fewest else 'none drawn'} (SWEEP_CODES {cal.SWEEP_CODES})")
    worst = sorted(results, key=lambda case: (not failures(case), case.frequency_mhz is not None, case.within,
                                              -case.trailing, -case.rounds))[:WORST_LINES]
    lines.append("worst starts")
    lines.append(START_HEADER)
    lines += [start_line(case) for case in worst]
    lines.append(f"run time {elapsed:.0f} s with {workers} workers")

    failed = [(case, reason) for case in results for reason in failures(case)]
    for case, reason in failed[:FAILURE_LINES]:
        trim_c, trim_d = cal.trim_of_index(case.start)
        lines.append(f"FAIL start {case.image} {case.run} {case.figure} {case.trigger} n {case.start} "
                     f"({trim_c},{trim_d}): {reason}")
    if len(failed) > FAILURE_LINES:
        lines.append(f"FAIL and {len(failed) - FAILURE_LINES} more")
    for image, name, figure, (offset, code, judged) in beyond[:FAILURE_LINES]:
        lines.append(f"FAIL window {image} {name} {figure} offset {offset:+.0f} ps: m {code} lies outside the codes "
                     f"{judged} that the tap hop check judges")
    summary = []
    held = [case for case in pulses if not case.within]
    if held:
        summary.append(f"{len(held)} starts do not converge within {selfcal.RESIDUAL_LIMIT_PS:g} ps, "
                       f"{sum(bool(failures(case)) for case in held)} of them outside what the trim map allows")
    if failed:
        summary.append(f"{len({id(case) for case, _ in failed})} starts fail")
    if pulses and not fewest:
        summary.append("no consistent round with the sweep condition was drawn, so SWEEP_CODES is not checked")
    elif pulses and min(fewest) <= cal.SWEEP_CODES:
        summary.append(f"a consistent round with the sweep condition has {min(fewest)} non-zero codes, "
                       f"not above SWEEP_CODES {cal.SWEEP_CODES}")
    if beyond:
        summary.append(f"{len(beyond)} codes of the measurement lie outside the window that the tap hop check "
                       f"judges")
    failing = bool(failed) or bool(beyond) or (bool(pulses) and (not fewest or min(fewest) <= cal.SWEEP_CODES))
    lines += [f"{'FAIL' if failing else 'NOTE'} {line}" for line in summary]
    if not failing:
        lines.append("PASS every start converges or holds as the trim map requires, no table comes from a round "
                     "with a misretimed cell or a trailing-edge count, no periodic trigger leads to a retrim or "
                     "table, every code of the measurement lies in the tap hop check's window, and the fewest codes "
                     "are above SWEEP_CODES")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if args.table:
        Path(args.table).write_text("\n".join([START_HEADER] + [start_line(case) for case in results]) + "\n")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
