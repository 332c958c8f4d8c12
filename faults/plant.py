#!/usr/bin/env python3
"""Planted-fault table: draw rows, apply one row to a copy, run the table."""

import argparse
import csv
import difflib
import random
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "faults" / "table.tsv"
FIELDS = ["id", "file", "line", "operator", "check", "status", "note"]

# operators, each a pattern and its replacement, applied to the first match
OPERATORS = {
    "relational": [(r"==", "!="), (r"!=", "=="), (r">=", ">"), (r" < ", " <= "), (r" > ", " >= ")],
    "logical": [(r"&&", "||"), (r"\|\|", "&&")],
    "arithmetic": [(r"(?<![+])\+(?![+:=])", "-"), (r"(?<![-])-(?![-:=>])", "+")],
    "constant": [(r"(?<![\w'])(\d+)(?![\w'.])", None)],
    "negate": [(r"(if\s*\()", r"\1!(")],
    "iotype": [(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"), (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")],
    "frequency": [(r"FREQUENCY (PORT|NET) (\S+) ([0-9.]+) MHz", None)],
}

RTL_OPERATORS = ["relational", "logical", "arithmetic", "constant", "negate"]
LPF_OPERATORS = ["iotype", "frequency"]


def outside_strings(text):
    inside = [False] * len(text)
    quoted = False
    for index, character in enumerate(text):
        if character == '"':
            quoted = not quoted
        inside[index] = quoted or character == '"'
    return inside


def apply_operator(text, operator):
    code = text.split("//")[0]
    inside = outside_strings(code)
    for pattern, replacement in OPERATORS[operator]:
        for match in re.finditer(pattern, code):
            if operator not in LPF_OPERATORS and inside[match.start()]:
                continue
            if operator == "constant":
                value = int(match.group(1))
                return text[:match.start(1)] + str(value + 1) + text[match.end(1):]
            if operator == "frequency":
                value = float(match.group(3)) / 2
                return text[:match.start(3)] + f"{value:g}" + text[match.end(3):]
            return text[:match.start()] + match.expand(replacement) + text[match.end():]
    return None


def eligible(line):
    body = line.split("//")[0].strip()
    if not body or body.startswith(("module", "endmodule", "import", "package", "localparam", "parameter", "input",
                                     "output", "`", "logic", "wire", "reg ", "int ", "bit ", "genvar", "typedef",
                                     "for ", "for(", "function", "task", "assert", "else $", "$")):
        return False
    return True


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader((row for row in handle if not row.startswith("#")), delimiter="\t"))


def write_table(rows):
    header = TABLE.read_text().splitlines()[0] if TABLE.exists() and TABLE.read_text().startswith("#") else None
    with TABLE.open("w", newline="") as handle:
        if header:
            handle.write(header + "\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    chooser = random.Random(args.seed)
    files = sorted(ROOT.glob(args.glob))
    if not files:
        sys.exit(f"no file matches {args.glob}")
    operators = LPF_OPERATORS if args.glob.endswith(".lpf") else RTL_OPERATORS
    taken = {(row["file"], row["line"]) for row in rows}
    added = 0
    for _ in range(10000):
        if added == args.count:
            break
        path = chooser.choice(files)
        lines = path.read_text().splitlines()
        index = chooser.randrange(len(lines))
        line = lines[index]
        relative = str(path.relative_to(ROOT))
        if not eligible(line) or lines.count(line) != 1 or (relative, line) in taken:
            continue
        for operator in chooser.sample(operators, len(operators)):
            if apply_operator(line, operator) is not None:
                rows.append({"id": str(len(rows) + 1), "file": relative, "line": line,
                             "operator": operator, "check": args.check, "status": "drawn", "note": ""})
                taken.add((relative, line))
                added += 1
                break
    if added != args.count:
        sys.exit(f"drew {added} of {args.count} rows")
    write_table(rows)


def locate(lines, original):
    # a row follows its line when the line moves or is rewritten
    if lines.count(original) == 1:
        return lines.index(original)
    scores = [(difflib.SequenceMatcher(None, original.strip(), line.strip()).ratio(), number)
              for number, line in enumerate(lines)]
    best = max(scores)
    return best[1] if best[0] >= 0.75 else None


def plant(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines()
    number = locate(lines, row["line"])
    if number is None:
        raise SystemExit(f"row {row['id']}: line not found in {row['file']}")
    mutated = apply_operator(lines[number], row["operator"])
    if mutated is None:
        raise SystemExit(f"row {row['id']}: operator {row['operator']} does not apply")
    lines[number] = mutated
    path.write_text("\n".join(lines) + "\n")
    return number + 1, mutated


def run_row(row, timeout):
    with tempfile.TemporaryDirectory(prefix="fault-") as scratch:
        tree = Path(scratch) / "tree"
        shutil.copytree(ROOT, tree, symlinks=True, ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
        (tree / "build").mkdir()
        number, mutated = plant(row, tree)
        lines = [f"fault {row['id']}: {row['file']}:{number} {row['operator']}: {mutated.strip()}"]
        try:
            result = subprocess.run(row["check"], shell=True, cwd=tree, capture_output=True, text=True,
                                    timeout=timeout)
            caught = result.returncode != 0
            how = f"exit {result.returncode}"
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            lines.extend(f"    {line[:160]}" for line in tail)
        except subprocess.TimeoutExpired:
            caught = False
            how = "time-out"
        lines.append(f"fault {row['id']}: {'caught' if caught else 'NOT caught'} by '{row['check']}' ({how})")
        return row["id"], caught, "\n".join(lines)


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("fault table is empty")
    selected = [row for row in rows if (not args.only or row["id"] in args.only) and row["status"] != "equivalent"]
    for row in rows:
        if row["status"] == "equivalent":
            print(f"fault {row['id']}: listed as equivalent, not run")
    missed = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for identifier, caught, text in pool.map(lambda row: run_row(row, args.timeout), selected):
            print(text, flush=True)
            if not caught:
                missed.append(identifier)
    print(f"{len(selected) - len(missed)} passed, {len(missed)} failed")
    if missed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--glob", required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
