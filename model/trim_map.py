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

WIDTHS_PS = tuple(sorted({retiming.SHORTEST_PULSE_PS, *retiming.ENGINE_WIDTHS_PS}))
WORKERS = 3
MAP_SEED = 20261222
WORST_LINES = 12


@dataclass
class Start:
    image: str
    run: str
    figure: str
    width_ps: float
    start: int
    final: int = 0
    converged: bool = False
    residual_ps: float = 0.0
    rounds: int = 0
    retrims: int = 0
    sweeps: int = 0
    misretimed_rounds: int = 0
    misretimed_passed: int = 0
    misretimed_inputs: tuple = ()
    fewest: int = None
    note: str = ""

    @property
    def within(self):
        return self.converged and abs(self.residual_ps) <= selfcal.RESIDUAL_LIMIT_PS


class Sources:
    def __init__(self, run, figure, width_ps, spread_ps, rule="final"):
        self.run, self.figure, self.width_ps, self.rule = run, figure, width_ps, rule
        self.spread_ps = spread_ps
        self.spread = retiming.spread_offsets(spread_ps)
        self.cache = {}

    def joins(self, n):
        return retiming.joins(self.run.retiming[0], selfcal.group_offset(self.run, self.figure, n), self.spread_ps)

    def get(self, n, number, join):
        key = (n, number, join)
        if key not in self.cache:
            offset = selfcal.group_offset(self.run, self.figure, n)
            placement = retiming.place(self.run.inputs[number], self.run.retiming[number], offset,
                                       self.run.in_clock_ps, self.spread, self.figure, join)
            self.cache[key] = retiming.Source(retiming.Outcomes(placement, self.width_ps, self.rule))
        return self.cache[key]


# the phase is measured again after every retrim, and a measurement with no code is tried again for ever
def draw_join(sources, n, random):
    choices = sources.joins(n)
    return int(random.choice(choices)) if choices else None


def run_start(sources, start, k, random, round_limit):
    run = sources.run
    case = Start(run.image, run.path.parent.name if run.path.name in "AB" else run.path.name, sources.figure,
                 sources.width_ps, start)
    engine = cal.Engine(start, k=k)
    join = draw_join(sources, engine.n, random)
    accepted = set()
    number = 0
    inputs = len(run.inputs)
    while case.rounds < round_limit:
        if join is None:
            case.note = f"the group phase measurement gives no code at n {engine.n}"
            break
        source = sources.get(engine.n, number, join)
        drawn = source.round(random, k)
        if drawn is None:
            case.note = f"input {number} gives no code at n {engine.n}"
            break
        result = cal.evaluate(k, engine.n, *drawn)
        counts = drawn[0]
        if result.consistent and cal.sweep_needed(k, counts, cal.edge_difference(counts)):
            populated = cal.populated_codes(counts)
            case.fewest = populated if case.fewest is None else min(case.fewest, populated)
        was_sweeping = engine.sweep is not None
        engine, action = cal.step(engine, result)
        case.rounds += 1
        if source.misretimed:
            case.misretimed_rounds += 1
            case.misretimed_passed += result.verdict != cal.HELD
            if result.verdict != cal.HELD and number not in case.misretimed_inputs:
                case.misretimed_inputs = tuple(sorted(case.misretimed_inputs + (number,)))
        if engine.sweep is not None and not was_sweeping:
            case.sweeps += 1
        if action.kind == "retrim":
            case.retrims += 1
            join = draw_join(sources, engine.n, random)
            accepted = set()
            number = 0
            continue
        if action.kind == "table":
            accepted.add(number)
        if engine.sweep is None and len(accepted) == inputs:
            case.converged = True
            break
        number = (number + 1) % inputs
    case.final = engine.n
    case.residual_ps = selfcal.group_offset(run, sources.figure, engine.n)
    if not case.converged and not case.note:
        missing = [str(number) for number in range(inputs) if number not in accepted]
        case.note = f"no table on input {' and '.join(missing)} after {case.rounds} rounds"
    if case.misretimed_inputs:
        passed = " and ".join(str(number) for number in case.misretimed_inputs)
        case.note = (case.note + ", " if case.note else "") + f"passed misretimed on input {passed}"
    return case


def task(arguments):
    folder, figure, width_ps, starts, k, spread_ps, seed, round_limit, ideal, rule = arguments
    run = selfcal.load_run(folder)
    if run.retiming is None:
        raise selfcal.SelfcalError(f"{folder}: no retiming entries, run flow/retiming.py on the run first")
    if ideal:
        run.retiming = {number: ideal_registers(registers) for number, registers in run.retiming.items()}
    sources = Sources(run, figure, width_ps, spread_ps, rule)
    random = numpy.random.default_rng(seed)
    return [run_start(sources, start, k, random, round_limit) for start in starts]


# the same registers with no delay, for telling the retiming's share from the pulses'. a setup of a
# femtosecond keeps a cell clocked with its register out of that register's own edge.
def ideal_registers(registers):
    zero = {figure: 0.0 for figure in retiming.FIGURES}
    return [retiming.Register(register.name, register.instant, zero, zero, zero, 1e-3, 0.0)
            for register in registers]


def summarize(results):
    groups = {}
    for case in results:
        groups.setdefault((case.image, case.run, case.figure, case.width_ps), []).append(case)
    lines = [f"{'img':<3} {'run':<10} {'figure':<6} {'width':>6} {'starts':>6} {'within':>6} {'outside':>7} "
             f"{'held':>5} {'rounds':>9} {'retrims':>9} {'misret':>6} {'passed':>6} {'fewest':>6}"]
    for (image, label, figure, width), cases in sorted(groups.items()):
        within = sum(case.within for case in cases)
        outside = sum(case.converged and not case.within for case in cases)
        held = sum(not case.converged for case in cases)
        rounds = [case.rounds for case in cases]
        retrims = [case.retrims for case in cases]
        fewest = [case.fewest for case in cases if case.fewest is not None]
        lines.append(f"{image:<3} {label:<10} {figure:<6} {width / 1000:>5.3g}n {len(cases):>6} {within:>6} {outside:>7} "
                     f"{held:>5} {min(rounds):>3}-{max(rounds):<5} {min(retrims):>3}-{max(retrims):<5} "
                     f"{sum(case.misretimed_rounds > 0 for case in cases):>6} "
                     f"{sum(case.misretimed_passed > 0 for case in cases):>6} "
                     f"{min(fewest) if fewest else '-':>6}")
    return lines


def start_line(case):
    trim = cal.trim_of_index(case.start)
    outcome = "within" if case.within else "outside" if case.converged else "held"
    return (f"{case.image:<3} {case.run:<10} {case.figure:<6} {case.width_ps / 1000:>5.3g}n {case.start:>4} "
            f"({trim[0]:>2},{trim[1]}) {outcome:<7} {case.final:>4} {case.residual_ps:>+7.1f} {case.rounds:>6} "
            f"{case.retrims:>7} {case.sweeps:>6} {case.misretimed_rounds:>6} {case.misretimed_passed:>6} "
            f"{case.fewest if case.fewest is not None else '-':>6}  {case.note}")


START_HEADER = (f"{'img':<3} {'run':<10} {'figure':<6} {'width':>6} {'n':>4} {'trim':>7} {'outcome':<7} {'final':>4} "
                f"{'resid':>7} {'rounds':>6} {'retrims':>7} {'sweeps':>6} {'misret':>6} {'passed':>6} {'fewest':>6}")


def read_case(path):
    document = json.loads(Path(path).read_text())
    base = Path(path).parent
    return ([str(base / folder) for folder in document["runs"]], str(base / document["trim"]),
            document.get("starts"), document.get("widths_ps"), document.get("rounds"))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.trim_map")
    parser.add_argument("runs", nargs="+", help="routed run folders with retiming entries, or one case file")
    parser.add_argument("--trim", help="trim of the designated run (constraints/locks/trim.json)")
    parser.add_argument("--k", type=int, default=cal.K_DEFAULT)
    parser.add_argument("--spread-ps", type=float, default=CLOCK_SPREAD_PS)
    parser.add_argument("--seed", type=int, default=MAP_SEED)
    parser.add_argument("--rounds", type=int, default=selfcal.ROUND_LIMIT, help="round limit per start")
    parser.add_argument("--widths-ps", type=float, nargs="+", default=list(WIDTHS_PS))
    parser.add_argument("--starts", type=int, nargs="+", help="trim indices to start from (default every one)")
    parser.add_argument("--workers", type=int, default=WORKERS)
    parser.add_argument("--ideal-retiming", action="store_true",
                        help="take every retiming register with no delay, setup or hold (a diagnostic, not a check)")
    parser.add_argument("--rule", choices=retiming.RULES, default="final",
                        help="histogram rule: the hardware's (final), the shared pair serving a word only after an "
                             "uncounted word (once) or both words (twice), or every decoded hit (none); only final "
                             "is a check")
    parser.add_argument("--unpaired", action="store_true",
                        help="take runs of one image only (a diagnostic, not a check)")
    parser.add_argument("--report", help="write the summary here")
    parser.add_argument("--table", help="write one line per start here")
    args = parser.parse_args(argv)

    begin = time.monotonic()
    folders, trim_path = args.runs, args.trim
    starts, widths, rounds = args.starts, args.widths_ps, args.rounds
    try:
        if len(folders) == 1 and folders[0].endswith(".json"):
            folders, trim_path, case_starts, case_widths, case_rounds = read_case(folders[0])
            starts, widths, rounds = case_starts or starts, case_widths or widths, case_rounds or rounds
        if trim_path is None:
            raise selfcal.SelfcalError("give --trim")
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
    for number, folder in enumerate(folders):
        for figure in selfcal.CORNERS:
            for width in widths:
                tasks.append((folder, figure, float(width), starts, args.k, args.spread_ps,
                              args.seed + 1000 * len(tasks), rounds, args.ideal_retiming, args.rule))
    with multiprocessing.Pool(min(args.workers, len(tasks))) as pool:
        results = [case for found in pool.map(task, tasks, chunksize=1) for case in found]
    elapsed = time.monotonic() - begin

    structures = sorted({retiming.structure(run.retiming[number]) for run in runs for number in run.retiming})
    kind = "ideal retiming of the routed structure" if args.ideal_retiming else "the routed retiming"
    rule = {"final": "qualified histogram hits",
            "once": "the shared pair serving a word only after an uncounted word (a diagnostic)",
            "none": "every decoded hit (a diagnostic)",
            "twice": "the shared pair serving both words (a diagnostic)"}[args.rule]
    lines = [f"trim map with {rule} on {kind} ({', '.join(structures)}): k {args.k}, in-group clock spread "
             f"{args.spread_ps:g} ps, seed {args.seed}, {len(starts)} starts, pulse widths "
             f"{', '.join(f'{w / 1000:g} ns' for w in widths)}, designated trim TRIM_C {trim[0]} TRIM_D {trim[1]} "
             f"from {trim_run}"]
    lines.append("runs: " + ", ".join(folders))
    lines += summarize(results)

    held = [case for case in results if not case.converged]
    outside = [case for case in results if case.converged and not case.within]
    misretimed = [case for case in results if case.misretimed_passed]
    fewest = [case.fewest for case in results if case.fewest is not None]
    lines.append(f"starts: {len(results)}, within {selfcal.RESIDUAL_LIMIT_PS:g} ps {len(results) - len(held) - len(outside)}, "
                 f"converged outside {len(outside)}, held {len(held)}")
    lines.append(f"starts with a round drawn while a cell is misretimed: "
                 f"{sum(case.misretimed_rounds > 0 for case in results)}, with such a round passed: {len(misretimed)} "
                 f"({sum(case.misretimed_passed for case in results)} rounds)")
    lines.append(f"rounds per start {min(c.rounds for c in results)} to {max(c.rounds for c in results)}, "
                 f"retrims {min(c.retrims for c in results)} to {max(c.retrims for c in results)}")
    lines.append(f"fewest non-zero codes of a consistent round with the sweep condition: "
                 f"{min(fewest) if fewest else 'none drawn'} (SWEEP_CODES {cal.SWEEP_CODES})")
    worst = sorted(results, key=lambda case: (case.within, -case.misretimed_passed, -case.rounds))[:WORST_LINES]
    lines.append("worst starts")
    lines.append(START_HEADER)
    lines += [start_line(case) for case in worst]
    lines.append(f"run time {elapsed:.0f} s with {min(args.workers, len(tasks))} workers")

    failures = []
    if held or outside:
        failures.append(f"{len(held) + len(outside)} starts do not converge within {selfcal.RESIDUAL_LIMIT_PS:g} ps")
    if not fewest:
        failures.append("no consistent round with the sweep condition was drawn, so SWEEP_CODES is not checked")
    elif min(fewest) <= cal.SWEEP_CODES:
        failures.append(f"a consistent round with the sweep condition has {min(fewest)} non-zero codes, "
                        f"not above SWEEP_CODES {cal.SWEEP_CODES}")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS every start converges within the budget and "
                                                             "the fewest codes are above SWEEP_CODES"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if args.table:
        Path(args.table).write_text("\n".join([START_HEADER] + [start_line(case) for case in results]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
