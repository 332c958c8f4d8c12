#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "constraints"))
import clocks  # noqa: E402
import floorplan  # noqa: E402

MATCH_PS = 20.0
SPREAD_PS = 97.7
HALF_PERIOD_NS = 3.125
CAPTURE_CLOCK = "cap_clk["


def check_hold(run, failures):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_hold.py"),
                             "--sdf", os.path.join(run, "ets.sdf"), "--report", os.path.join(run, "report.json"),
                             "--out", os.path.join(run, "hold.json")], capture_output=True, text=True)
    found = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    failures.extend(f"{run}: {line}" for line in found)
    if result.returncode != 0 and not found:
        failures.append(f"{run}: check_hold.py stopped: {result.stderr.strip()[-300:]}")


def check_io(run, netlist, failures):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_io.py"),
                             "--sdf", os.path.join(run, "ets.sdf"), "--netlist", netlist,
                             "--out", os.path.join(run, "io.json")], capture_output=True, text=True)
    found = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    failures.extend(f"{run}: {line}" for line in found)
    if result.returncode != 0 and not found:
        failures.append(f"{run}: check_io.py stopped: {result.stderr.strip()[-300:]}")


def load(path, failures):
    if not os.path.exists(path):
        failures.append(f"{path}: missing")
        return None
    with open(path) as handle:
        return json.load(handle)


def clock_of(name):
    base = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").replace("$TRELLIS_IO_OUT", "")
    for clock in clocks.CLOCKS:
        if base == clock or base.endswith("." + clock):
            return clock
    return None


def check_timing(run, report, netlist, failures):
    fmax = report.get("fmax")
    if not fmax:
        failures.append(f"{run}: report has no fmax section")
        return
    for net, entry in fmax.items():
        if entry["achieved"] < entry["constraint"]:
            failures.append(f"{run}: {net} reaches {entry['achieved']:.2f} MHz of {entry['constraint']:.2f}")
        clock = clock_of(net)
        expected = clocks.CLOCKS.get(clock)
        if expected is None:
            failures.append(f"{run}: {net} is not a clock of the design")
        elif abs(entry["constraint"] - expected) > 0.01 * expected:
            failures.append(f"{run}: {net} is constrained to {entry['constraint']:.2f} MHz, {clock} runs at {expected}")
    # nextpnr leaves paths between two clock nets untimed, so the capture retiming is checked here
    for path in report.get("critical_paths", []):
        source, target = path["from"], path["to"]
        if CAPTURE_CLOCK in source and CAPTURE_CLOCK in target and source != target:
            delay = sum(step["delay"] for step in path["path"])
            if delay > HALF_PERIOD_NS:
                failures.append(f"{run}: {source} to {target} takes {delay:.3f} ns, more than half a period")
    check_hold(run, failures)
    check_io(run, netlist, failures)


# every locked run must keep the routes of its lock: the designated run's routes of the locked shell nets,
# which nextpnr binds before routing and may not rip up. nets are matched by their driver pins, as the lock
# finds them
def by_driver(dump):
    drivers = dump.get("drivers", {})
    return {drivers.get(name) or name: sorted(map(tuple, route)) for name, route in dump["nets"].items()}


def check_locked_routes(run, lock, routing, failures):
    locked, routed = by_driver(lock), by_driver(routing)
    missing = sorted(set(locked) - set(routed))
    if missing:
        failures.append(f"{run}: {len(missing)} locked nets are not in its routing dump, first {missing[:3]}")
    moved = sorted(key for key in set(locked) & set(routed) if locked[key] != routed[key])
    if moved:
        key = moved[0]
        pips = {pip for _, pip in locked[key] if pip} ^ {pip for _, pip in routed[key] if pip}
        failures.append(f"{run}: {len(moved)} locked nets are routed off their lock, first the net of {key} "
                        f"({len(pips)} pips differ)")
    return not missing and not moved


def check_capture(image, delays, failures):
    for clock, entry in sorted(delays["clocks"].items()):
        if not entry.get("global"):
            failures.append(f"{image}: {clock} reaches its capture cells on fabric routing, not on a global")
    for entry in delays["inputs"]:
        cells = entry["cells"]
        if len(cells) != 16:
            failures.append(f"{image}: input {entry['input']} has {len(cells)} capture cells")
            continue
        arrivals = [cell["data_ps"] for cell in cells]
        spread = max(arrivals) - min(arrivals)
        if spread > SPREAD_PS:
            failures.append(f"{image}: input {entry['input']} data arrivals spread {spread:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True, help="shell netlist, for the PLL phases of the SDRAM clocks")
    parser.add_argument("--locks", required=True, help="folder of the shell locks")
    args = parser.parse_args()

    failures = []
    met = {}
    table = []
    lock = load(os.path.join(args.locks, "shell_routing.json"), failures)
    for image in ("A", "B"):
        for seed in args.seeds:
            run = os.path.join(args.runs, f"{image}_{seed}")
            before = len(failures)
            report = load(os.path.join(run, "report.json"), failures)
            if report is not None:
                check_timing(run, report, args.netlist, failures)
            routing = load(os.path.join(run, "routing.json"), failures)
            if lock is not None and routing is not None:
                check_locked_routes(run, lock, routing, failures)
            if not os.path.exists(os.path.join(run, "ets.bit")):
                failures.append(f"{run}: no bitstream")
            met[(image, seed)] = len(failures) == before
            worst = min((e["achieved"] / e["constraint"] for e in (report or {}).get("fmax", {}).values()), default=0)
            table.append((image, seed, "met" if met[(image, seed)] else "failed", f"{worst:.3f}"))

    # the committed seed must close, and one other seed of each image
    for image in ("A", "B"):
        others = [seed for seed in args.seeds if seed != args.committed and met.get((image, seed))]
        if not met.get((image, args.committed)):
            failures.append(f"image {image}: the committed seed {args.committed} does not close")
        if not others:
            failures.append(f"image {image}: none of the other seeds closes")

    committed = {image: os.path.join(args.runs, f"{image}_{args.committed}") for image in ("A", "B")}
    placements = {image: load(os.path.join(path, "placement.json"), failures) for image, path in committed.items()}
    delays = {image: load(os.path.join(path, "capture_delays.json"), failures) for image, path in committed.items()}
    routes = {image: load(os.path.join(path, "routing.json"), failures) for image, path in committed.items()}

    if all(placements.values()):
        shell = {image: {name: bel for name, bel in placements[image]["cells"].items()
                         if name.startswith("shell.") or name.startswith("$gbuf$shell.")} for image in ("A", "B")}
        if not shell["A"]:
            failures.append("image A: no shell cells in the placement")
        inside = []
        for name, bel in shell["A"].items():
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match and floorplan.in_core_area(int(match[1]), int(match[2])):
                inside.append(name)
        if inside:
            failures.append(f"{len(inside)} shell cells lie in the core area, first {inside[:3]}")
        moved = sorted(name for name in set(shell["A"]) | set(shell["B"]) if shell["A"].get(name) != shell["B"].get(name))
        if moved:
            failures.append(f"shell placement differs in {len(moved)} cells, first {moved[:3]}")
        if placements["A"].get("partners") != placements["B"].get("partners"):
            failures.append("carry feed cells of the shell are placed differently in the two images")

    if all(routes.values()):
        nets = {image: routes[image]["nets"] for image in ("A", "B")}
        if not nets["A"]:
            failures.append("image A: no locked nets in the routing dump")
        for name in sorted(set(nets["A"]) | set(nets["B"])):
            if name not in nets["A"] or name not in nets["B"]:
                failures.append(f"locked net {name} is missing in one image")
            elif nets["A"][name] != nets["B"][name]:
                pips = {image: {pip for _, pip in nets[image][name] if pip} for image in ("A", "B")}
                failures.append(f"locked net {name} differs in {len(pips['A'] ^ pips['B'])} pips between images")

    if all(routes.values()):
        networks = {image: routes[image].get("globals") for image in ("A", "B")}
        if not all(networks.values()):
            failures.append("routing dump has no globals section")
        else:
            for name in sorted(set(networks["A"]) | set(networks["B"])):
                if networks["A"].get(name) != networks["B"].get(name):
                    failures.append(f"clock {name} takes {networks['A'].get(name)} in image A and "
                                    f"{networks['B'].get(name)} in image B")
                elif len(networks["A"][name]["networks"]) != 1:
                    failures.append(f"clock {name} uses global networks {networks['A'][name]['networks']}")

    if all(delays.values()):
        for image in ("A", "B"):
            check_capture(image, delays[image], failures)
            os.makedirs(os.path.join(args.out, image), exist_ok=True)
            shutil.copy(os.path.join(committed[image], "capture_delays.json"),
                        os.path.join(args.out, image, "capture_delays.json"))
        cells_b = {(e["input"], c["instant"]): c for e in delays["B"]["inputs"] for c in e["cells"]}
        for entry in delays["A"]["inputs"]:
            for cell in entry["cells"]:
                other = cells_b.get((entry["input"], cell["instant"]))
                if other is None:
                    failures.append(f"capture cell {entry['input']}.{cell['instant']} missing in image B")
                    continue
                for key in ("data_ps", "clock_ps"):
                    if abs(cell[key] - other[key]) > MATCH_PS:
                        failures.append(f"capture cell {entry['input']}.{cell['instant']} {key} differs by "
                                        f"{abs(cell[key] - other[key]):.1f} ps between images")

    print("image seed result worst fmax/target")
    for row in table:
        print(" ".join(row))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS every check of the full runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
