#!/usr/bin/env python3
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def shell_defaults():
    path = os.path.join(ROOT, "doc", "units.rst")
    defaults = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Z][A-Z_]+_(?:CYCLES|MIN))\s+(\d+)\s", line)
            if match:
                defaults[match[1]] = int(match[2])
    if not defaults:
        raise SystemExit(f"no shell parameter defaults found in {path}")
    return defaults


# the shell and core netlists are fixed, so their instances in the top must keep the hardware defaults
def main(argv):
    if len(argv) != 1:
        print("usage: bind_netlists.py TOP_ONLY_JSON")
        return 2
    with open(argv[0]) as handle:
        netlist = json.load(handle)
    defaults = shell_defaults()
    top = netlist["modules"]["ets_top"]
    errors = []
    found = set()
    for name, cell in top["cells"].items():
        if cell["type"] not in ("ets_shell", "ets_core"):
            continue
        found.add(cell["type"])
        if cell["type"] == "ets_shell":
            for key, value in cell["parameters"].items():
                actual = int(value, 2) if set(value) <= {"0", "1"} else value
                if key not in defaults:
                    errors.append(f"{name}: parameter {key} is not a shell parameter")
                elif actual != defaults[key]:
                    errors.append(f"{name}: {key} = {actual}, the shell netlist is built with {defaults[key]}")
        cell["parameters"] = {}
    if found != {"ets_shell", "ets_core"}:
        errors.append(f"ets_top instantiates {sorted(found)}, expected ets_shell and ets_core")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    with open(argv[0], "w") as handle:
        json.dump(netlist, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
