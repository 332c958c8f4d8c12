#!/usr/bin/env python3
import json
import sys

PREFIX = "shell."


def cells(path, prefix=""):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = {name: m for name, m in netlist["modules"].items() if not m.get("attributes", {}).get("blackbox")}
    module = modules.get("ets_top") or modules.get("ets_shell")
    if module is None:
        raise SystemExit(f"{path}: neither ets_top nor ets_shell found")
    found = {}
    for name, cell in module["cells"].items():
        if name.startswith(prefix):
            found[name[len(prefix):]] = (cell["type"], json.dumps(cell["parameters"], sort_keys=True))
    return found


def main(argv):
    if len(argv) < 2:
        print("usage: check_shell_netlist.py SHELL_JSON TOP_JSON...")
        return 2
    shell = cells(argv[0])
    if not shell:
        print(f"FAIL {argv[0]}: the shell netlist has no cells")
        return 1
    failures = 0
    for top in argv[1:]:
        joined = cells(top, PREFIX)
        missing = sorted(set(shell) - set(joined))
        extra = sorted(set(joined) - set(shell))
        changed = sorted(name for name in set(shell) & set(joined) if shell[name] != joined[name])
        for label, names in (("missing", missing), ("not in the shell netlist", extra), ("changed", changed)):
            if names:
                print(f"FAIL {top}: {len(names)} shell cells {label}, first {names[:3]}")
                failures += 1
        if not (missing or extra or changed):
            print(f"PASS {top}: all {len(shell)} shell cells present with their type and parameters")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
