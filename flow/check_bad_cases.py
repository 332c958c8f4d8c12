#!/usr/bin/env python3
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def expectation(path):
    with open(path) as handle:
        for line in handle:
            for marker in ("# expect: ", '"expect": "'):
                if marker in line:
                    return line.split(marker, 1)[1].rstrip().rstrip('",')
    return None


# a json case may give the checker's arguments, relative to the repository, instead of being its input
def arguments(path):
    if path.endswith(".json"):
        with open(path) as handle:
            case = json.load(handle)
        if isinstance(case, dict) and "arguments" in case:
            return case["arguments"]
    return [os.path.abspath(path)]


def main(argv):
    if len(argv) < 2:
        print("usage: check_bad_cases.py CHECKER CASE...")
        return 2
    checker, cases = argv[0], argv[1:]
    failures = 0
    for case in cases:
        expected = expectation(case)
        result = subprocess.run([sys.executable, os.path.abspath(checker)] + arguments(case), capture_output=True,
                                text=True, cwd=ROOT)
        output = result.stdout + result.stderr
        if expected is None:
            print(f"FAIL {case}: no expected message in the case")
            failures += 1
        elif result.returncode == 0:
            print(f"FAIL {case}: {checker} passed a bad input")
            failures += 1
        elif expected not in output:
            print(f"FAIL {case}: {checker} failed without the expected message: {expected}")
            failures += 1
        else:
            print(f"PASS {case}: rejected with '{expected}'")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
