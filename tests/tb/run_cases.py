import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def case_variant(path):
    for raw in path.read_text().splitlines():
        body = raw.split("#", 1)[0].split()
        if body:
            if body[0] != "variant" or len(body) != 2 or body[1] not in ("A", "B"):
                return None
            return body[1].lower()
    return None


def read_times(path):
    times = {}
    for raw in Path(path).read_text().splitlines():
        body = raw.split("#", 1)[0].split()
        if body:
            times[body[0]] = float(body[1])
    return times


# the longest cases start first, so that none of them is left to run alone at the end; a case missing
# from the table goes ahead of all, because its length is not known
def longest_first(cases, times):
    return sorted(cases, key=lambda case: -times.get(case.stem, float("inf")))


def write_times(path, results):
    lines = [f"{name} {elapsed:.0f}\n" for name, verdict, elapsed, _ in sorted(results, key=lambda r: -r[2])]
    Path(path).write_text("# written by tests/tb/run_cases.py --record-times, wall seconds of each case\n"
                          + "".join(lines))


def run_case(case, args):
    stages = {}
    result = judge_case(case, args, stages)
    name, verdict, elapsed, note = result
    (Path(args.out) / name / "verdict.txt").write_text(f"{verdict} {elapsed:.1f} s {note}\n")
    (Path(args.out) / name / "stages.txt").write_text("".join(f"{stage} {seconds:.1f}\n"
                                                              for stage, seconds in stages.items()))
    print(f"done {name} {verdict} {elapsed:.1f} s", flush=True)
    return result


def judge_case(case, args, stages):
    name = case.stem
    out = Path(args.out) / name
    out.mkdir(parents=True, exist_ok=True)
    log = out / "sim.log"
    started = time.monotonic()

    variant = case_variant(case)
    if variant is None:
        return name, "FAIL", 0.0, "first command is not 'variant A' or 'variant B'"
    binary = Path(args.build) / variant / "sim"
    if not binary.is_file():
        return name, "FAIL", 0.0, f"testbench {binary} is missing"

    expand = subprocess.run([sys.executable, "-m", "model.expand", str(case), "--out", str(out)],
                            capture_output=True, text=True)
    stages["expand"] = time.monotonic() - started
    if expand.returncode != 0:
        return name, "FAIL", 0.0, "expander: " + (expand.stderr.strip() or "exit %d" % expand.returncode)

    command = [str(binary), f"+stimulus={out / 'stimulus.txt'}", f"+expected={out / 'expected.txt'}",
               f"+case={name}", f"+timeout_us={args.sim_timeout_us}", f"+received={out / 'received.txt'}"]
    # the frames of a calibration case are compared after the run, from the boundary record
    deferred = (out / "expected.txt").read_text().startswith("deferred")
    if deferred:
        command.append(f"+cal_record={out / 'cal_record.txt'}")
    if args.coverage:
        command += [f"+verilator+coverage+file+{out / 'coverage.dat'}", "+finish_on_fail"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.wall_timeout)
        code = result.returncode
        stages["sim"] = time.monotonic() - started - stages["expand"]
    except subprocess.TimeoutExpired:
        return name, "FAIL", time.monotonic() - started, f"wall-clock time-out after {args.wall_timeout} s"
    elapsed = time.monotonic() - started

    if code == 0 and deferred:
        with open(log, "a") as handle:
            check = subprocess.run([sys.executable, str(Path(__file__).with_name("check_cal.py")), str(case),
                                    str(out)], stdout=handle, stderr=subprocess.STDOUT)
        if check.returncode != 0 and check.returncode != 1:
            code = check.returncode
        stages["check"] = time.monotonic() - started - elapsed
        elapsed = time.monotonic() - started

    text = log.read_text(errors="replace")
    failures = [line for line in text.splitlines() if " FAIL " in line or line.startswith("FAIL ") or "ERROR" in line]
    passed = any(line.startswith(f"PASS {name}:") for line in text.splitlines())
    if deferred:
        passed = passed and "PASS check_cal" in text.splitlines()
    if code == 0 and passed and not failures:
        summary = next(line for line in text.splitlines() if line.startswith(f"PASS {name}:"))
        return name, "pass", elapsed, summary.split(":", 1)[1].strip()
    reason = failures[0].strip() if failures else (f"exit {code}" if code else "no PASS line in the log")
    return name, "FAIL", elapsed, reason


def main():
    parser = argparse.ArgumentParser(prog="run_cases.py")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--build", required=True, help="folder holding a/sim and b/sim")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall-timeout", type=int, default=900)
    parser.add_argument("--sim-timeout-us", type=int, default=3000)
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--times", help="expected wall seconds per case, to start the longest first")
    parser.add_argument("--record-times", help="write each case's wall seconds of this run to this file")
    args = parser.parse_args()

    cases = [Path(c) for c in args.cases]
    missing = [str(c) for c in cases if not c.is_file()]
    if missing:
        print("missing case files: " + ", ".join(missing))
        return 1
    if args.times:
        cases = longest_first(cases, read_times(args.times))

    # each verdict is written and printed as its case ends, so a stopped run still shows how far it got
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, case, args) for case in cases]
    results = [future.result() for future in futures]

    width = max(len(name) for name, *_ in results)
    for name, verdict, elapsed, note in results:
        print(f"{name:<{width}}  {verdict:<4}  {elapsed:7.1f} s  {note}")
    failed = [name for name, verdict, *_ in results if verdict != "pass"]
    if args.record_times:
        write_times(args.record_times, results)
    print(f"{len(results) - len(failed)} of {len(results)} cases pass")
    if failed:
        print("failing: " + " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
