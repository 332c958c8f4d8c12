import argparse
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path


def read_info(path):
    lines = defaultdict(dict)
    source = None
    for raw in Path(path).read_text().splitlines():
        if raw.startswith("SF:"):
            source = os.path.relpath(raw[3:])
        elif raw.startswith("DA:") and source is not None:
            number, count = raw[3:].split(",")[:2]
            lines[source][int(number)] = max(lines[source].get(int(number), 0), int(count))
        elif raw == "end_of_record":
            source = None
    return lines


def main():
    parser = argparse.ArgumentParser(prog="coverage.py")
    parser.add_argument("data", nargs="*")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--under", default="rtl/")
    args = parser.parse_args()

    data = [d for d in args.data if Path(d).is_file()]
    if not data:
        print("coverage: no coverage data, so no case ran to its end")
        return 1
    subprocess.run(["verilator_coverage", "--write-info", args.out, *data], check=True)

    lines = read_info(args.out)
    rows = []
    for source in sorted(lines):
        if not source.startswith(args.under):
            continue
        hit = sum(1 for count in lines[source].values() if count > 0)
        rows.append((source, hit, len(lines[source])))
    if not rows:
        print(f"coverage: no line under {args.under} in {args.out}")
        return 1

    width = max(len(source) for source, *_ in rows)
    for source, hit, total in rows:
        print(f"{source:<{width}}  {hit:6d} / {total:6d}  {100.0 * hit / total:6.1f} %")
    hit = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100.0 * hit / total
    print(f"{'total':<{width}}  {hit:6d} / {total:6d}  {percent:6.1f} %  (target {args.target:.0f} %, "
          f"{len(data)} runs)")
    return 0 if percent >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
