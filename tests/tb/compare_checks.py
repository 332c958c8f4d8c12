import argparse
import difflib
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def outputs(tree, case, run, scratch):
    expand = subprocess.run([sys.executable, "-m", "model.expand", str(case), "--out", str(scratch)],
                            cwd=tree, env={"PYTHONPATH": str(tree), "PATH": "/usr/bin:/bin"},
                            capture_output=True, text=True)
    result = {"expand": expand.stdout + expand.stderr + f"exit {expand.returncode}\n"}
    for name in ("stimulus.txt", "expected.txt"):
        path = scratch / name
        result[name] = path.read_text() if path.exists() else "missing\n"
    if result["expected.txt"].startswith("deferred"):
        check = subprocess.run([sys.executable, str(tree / "tests/tb/check_cal.py"), str(case), str(run)],
                               cwd=tree, capture_output=True, text=True)
        result["check"] = check.stdout + check.stderr + f"exit {check.returncode}\n"
    return result


def main():
    parser = argparse.ArgumentParser(prog="compare_checks.py")
    parser.add_argument("runs", help="folder of a run_cases.py run, one folder per case")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--reference", required=True, help="git revision of the expander and check to compare")
    args = parser.parse_args()

    differing = []
    with tempfile.TemporaryDirectory(prefix="compare-") as scratch:
        reference = Path(scratch) / "reference"
        reference.mkdir()
        archive = subprocess.run(["git", "-C", str(ROOT), "archive", args.reference, "model", "tests/tb"],
                                 capture_output=True, check=True)
        subprocess.run(["tar", "-x", "-C", str(reference)], input=archive.stdout, check=True)
        for case in map(Path, args.cases):
            run = Path(args.runs) / case.stem
            if not (run / "stimulus.txt").exists():
                print(f"{case.stem}: no run in {args.runs}")
                differing.append(case.stem)
                continue
            results = []
            for tree in (reference, ROOT):
                folder = Path(scratch) / tree.name / case.stem
                folder.mkdir(parents=True)
                results.append(outputs(tree, case.resolve(), run.resolve(), folder))
            old, new = results
            same = old == new
            for key in sorted(set(old) | set(new)):
                if old.get(key) != new.get(key):
                    print(f"{case.stem}: {key} differs")
                    sys.stdout.writelines(list(difflib.unified_diff(
                        (old.get(key) or "").splitlines(True), (new.get(key) or "").splitlines(True),
                        "reference", "tree", n=1))[:20])
            if same:
                checked = "expander and check" if "check" in new else "expander"
                print(f"{case.stem}: {checked} equal")
            else:
                differing.append(case.stem)
    print(f"{len(args.cases) - len(differing)} of {len(args.cases)} cases equal")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
