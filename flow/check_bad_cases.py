#!/usr/bin/env python3
import subprocess
import sys


def expectation(path):
    with open(path) as handle:
        for line in handle:
            for marker in ("# expect: ", '"expect": "'):
                if marker in line:
                    return line.split(marker, 1)[1].rstrip().rstrip('",')
    return None


def main(argv):
    if len(argv) < 2:
        print("usage: check_bad_cases.py CHECKER CASE...")
        return 2
    checker, cases = argv[0], argv[1:]
    failures = 0
    for case in cases:
        expected = expectation(case)
        result = subprocess.run([sys.executable, checker, case], capture_output=True, text=True)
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
