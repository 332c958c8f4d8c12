#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_hold import Failure, read_sdf  # noqa: E402

FIGURES = ("min", "max")
DATA_PINS = ("DI", "M")
# the group phase toggles of cap_clk[4..7], found by their rtl name, and their samplers at the pll a instants
TOGGLE_NAME = ".pll_b_toggle"
A_INSTANTS = (0, 1, 2, 3, 8, 9, 10, 11)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as problem:
        raise Failure(f"{path}: {problem}") from None


class Graph:
    def __init__(self, sdf):
        self.cells, arcs, checks, wires = read_sdf(sdf)
        self.fanin = defaultdict(list)
        self.fanout = defaultdict(list)
        for source, target, low, high in wires:
            self.fanin[target].append((source, low, high, "wire"))
            self.fanout[source].append((target, low, high))
        self.launch = {}
        for name, source, target, low, high in arcs:
            if self.cells.get(name) == "TRELLIS_FF" and source == "CLK":
                previous = self.launch.get((name, target), (low, high))
                self.launch[(name, target)] = (min(previous[0], low), max(previous[1], high))
            elif self.cells.get(name) == "DCCA":
                self.fanin[(name, target)].append(((name, source), low, high, "cell"))
        self.checks = {}
        for name, pin, clock, edge, setup, hold in checks:
            if clock != "CLK":
                continue
            found = self.checks.setdefault((name, pin), (edge, setup, hold))
            if found[0] != edge:
                raise Failure(f"{name}.{pin} is checked on both clock edges")
            self.checks[(name, pin)] = (edge, max(found[1], setup), max(found[2], hold))

    # clock arrival from the pll output, through the dcc, at each figure
    def clock(self, cell):
        low = high = 0.0
        pin = (cell, "CLK")
        for _ in range(16):
            sources = self.fanin.get(pin, [])
            if not sources:
                break
            if len(sources) != 1:
                raise Failure(f"clock pin of {cell} is reached through logic at {pin[0]}.{pin[1]}")
            pin, step_low, step_high, _ = sources[0]
            low += step_low
            high += step_high
        else:
            raise Failure(f"clock of {cell} does not reach a source")
        if self.cells.get(pin[0]) != "EHXPLLL":
            raise Failure(f"clock of {cell} starts at {pin[0]}.{pin[1]}, not at a PLL output")
        return pin, low, high

    def data_edge(self, cell):
        edge = {check[0] for (name, _), check in self.checks.items() if name == cell}
        return edge.pop() if len(edge) == 1 else None

    def registers(self, cell):
        found = []
        for (target, port), low, high in self.fanout.get((cell, "Q"), []):
            if self.cells.get(target) == "TRELLIS_FF" and port in DATA_PINS:
                found.append((target, port, low, high))
        return found


def capture_names(delays, placement, graph):
    by_bel = defaultdict(list)
    for name, bel in placement.get("cells", {}).items():
        by_bel[bel].append(name)
    names = {}
    for entry in delays["inputs"]:
        for cell in entry["cells"]:
            key = (entry["input"], cell["instant"])
            if cell.get("cell"):
                names[key] = cell["cell"]
                continue
            # a run made before the hook recorded cell names: the flip-flop on the cell's bel whose data pin
            # is driven from a pad
            candidates = [name for name in by_bel.get(cell["bel"], []) if graph.cells.get(name) == "TRELLIS_FF"]
            if len(candidates) > 1:
                candidates = [name for name in candidates
                              if any(graph.cells.get(source[0][0]) == "TRELLIS_IO"
                                     for pin in DATA_PINS for source in graph.fanin.get((name, pin), []))]
            if len(candidates) != 1:
                raise Failure(f"input {key[0]} cell {key[1]}: {len(candidates)} flip-flops on {cell['bel']}")
            names[key] = candidates[0]
    return names


def toggle_paths(graph, sources):
    toggles = sorted(name for name, kind in graph.cells.items() if kind == "TRELLIS_FF" and TOGGLE_NAME in name)
    if len(toggles) != 4:
        raise Failure(f"{len(toggles)} group phase toggles ({TOGGLE_NAME}) in the SDF, expected 4")
    paths = []
    for toggle in toggles:
        root, launch_low, launch_high = graph.clock(toggle)
        if sources.get(root) not in range(4, 8):
            raise Failure(f"group phase toggle {toggle} is clocked from {root[0]}.{root[1]}, not from cap_clk[4:7]")
        k = sources[root] - 4
        if (toggle, "Q") not in graph.launch:
            raise Failure(f"{toggle} has no clock to Q delay")
        q_low, q_high = graph.launch[(toggle, "Q")]
        found = []
        for sampler, port, route_low, route_high in graph.registers(toggle):
            if sampler == toggle:
                continue
            check = graph.checks.get((sampler, port))
            if check is None:
                raise Failure(f"{sampler}.{port} has no setup and hold check")
            edge, setup, hold = check
            sampler_root, capture_low, capture_high = graph.clock(sampler)
            if sources.get(sampler_root) not in range(4):
                raise Failure(f"group phase sampler {sampler} is clocked from {sampler_root[0]}.{sampler_root[1]}, "
                              f"not from cap_clk[0:3]")
            found.append({
                "toggle": k, "instant": sources[sampler_root] + (8 if edge == "negedge" else 0),
                "toggle_register": toggle, "sampler": sampler, "port": port,
                "data_min_ps": round(q_low + route_low, 1), "data_max_ps": round(q_high + route_high, 1),
                "launch_min_ps": round(launch_low, 1), "launch_max_ps": round(launch_high, 1),
                "capture_min_ps": round(capture_low, 1), "capture_max_ps": round(capture_high, 1),
                "setup_ps": round(setup, 1), "hold_ps": round(hold, 1),
            })
        instants = sorted(path["instant"] for path in found)
        if instants != list(A_INSTANTS):
            raise Failure(f"group phase toggle {toggle} reaches samplers at instants {instants}, expected one at each "
                          f"of {', '.join(map(str, A_INSTANTS))}")
        paths += found
    if sorted(path["toggle"] for path in paths) != sorted(list(range(4)) * len(A_INSTANTS)):
        raise Failure("the group phase toggles are not one on each of cap_clk[4:7]")
    return sorted(paths, key=lambda path: (path["toggle"], path["instant"]))


def extract(run, out=None):
    delays_path = os.path.join(run, "capture_delays.json")
    delays = read_json(delays_path)
    placement = read_json(os.path.join(run, "placement.json"))
    sdf = os.path.join(run, "ets.sdf")
    if not os.path.exists(sdf):
        raise Failure(f"{sdf}: missing")
    graph = Graph(sdf)
    names = capture_names(delays, placement, graph)

    # clock sources of the capture clocks, from cells 0 to 7
    sources = {}
    for (number, instant), name in names.items():
        root = graph.clock(name)[0]
        index = instant % 8
        if sources.setdefault(root, index) != index:
            raise Failure(f"{root[0]}.{root[1]} drives cap_clk[{sources[root]}] and cap_clk[{index}]")

    rows = []
    for entry in delays["inputs"]:
        for cell in entry["cells"]:
            key = (entry["input"], cell["instant"])
            name = names[key]
            found = graph.registers(name)
            if len(found) != 1:
                raise Failure(f"input {key[0]} cell {key[1]} ({name}) drives {len(found)} flip-flop data pins")
            register, port, route_low, route_high = found[0]
            expected = cell.get("retiming_registers")
            if expected is not None and expected != [register]:
                raise Failure(f"input {key[0]} cell {key[1]}: the netlist gives {', '.join(expected) or 'none'}, "
                              f"the SDF {register}")
            check = graph.checks.get((register, port))
            if check is None:
                raise Failure(f"{register}.{port} has no setup and hold check")
            edge, setup, hold = check
            root, clock_low, clock_high = graph.clock(register)
            if root not in sources:
                raise Failure(f"{register} is clocked from {root[0]}.{root[1]}, which clocks no capture cell")
            launch_root, launch_low, launch_high = graph.clock(name)
            if (name, "Q") not in graph.launch:
                raise Failure(f"{name} has no clock to Q delay")
            q_low, q_high = graph.launch[(name, "Q")]
            index = sources[root]
            cell["cell"] = name
            cell["retiming"] = {
                "register": register, "port": port, "clock": f"cap_clk[{index}]",
                "edge": "rising" if edge == "posedge" else "falling",
                "instant": index + (8 if edge == "negedge" else 0),
                "data_min_ps": round(q_low + route_low, 1), "data_max_ps": round(q_high + route_high, 1),
                "clock_min_ps": round(clock_low, 1), "clock_max_ps": round(clock_high, 1),
                "launch_min_ps": round(launch_low, 1), "launch_max_ps": round(launch_high, 1),
                "setup_ps": round(setup, 1), "hold_ps": round(hold, 1),
            }
            rows.append((key, cell["retiming"]))
    delays["retiming_source"] = "ets.sdf"
    delays["group_phase_paths"] = toggle_paths(graph, sources)

    target = out or run
    if out:
        os.makedirs(out, exist_ok=True)
        for extra in ("group_offset_routes.json",):
            if os.path.exists(os.path.join(run, extra)):
                shutil.copy(os.path.join(run, extra), os.path.join(out, extra))
    with open(os.path.join(target, "capture_delays.json"), "w") as handle:
        json.dump(delays, handle, indent=1, sort_keys=True)
        handle.write("\n")
    return rows, delays["group_phase_paths"]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="flow/retiming.py")
    parser.add_argument("run", help="routed run with ets.sdf, placement.json and capture_delays.json")
    parser.add_argument("--out", help="write the extended capture_delays.json into this folder instead")
    args = parser.parse_args(argv)
    try:
        rows, toggles = extract(args.run, args.out)
    except (Failure, KeyError, TypeError) as problem:
        print(f"FAIL {problem}")
        return 1
    print(f"{'in':>2} {'cell':>4} {'register clock':>16} {'data min':>9} {'data max':>9} {'setup':>6} {'hold':>6}")
    for (number, instant), fields in rows:
        print(f"{number:>2} {instant:>4} {fields['clock'] + ' ' + fields['edge']:>16} {fields['data_min_ps']:>9.1f} "
              f"{fields['data_max_ps']:>9.1f} {fields['setup_ps']:>6.1f} {fields['hold_ps']:>6.1f}")
    print()
    print(f"{'toggle':>6} {'instant':>7} {'data min':>9} {'data max':>9} {'launch':>13} {'capture':>13} {'setup':>6} "
          f"{'hold':>6}")
    for path in toggles:
        print(f"{path['toggle']:>6} {path['instant']:>7} {path['data_min_ps']:>9.1f} {path['data_max_ps']:>9.1f} "
              f"{path['launch_min_ps']:>6.1f}-{path['launch_max_ps']:<6.1f} "
              f"{path['capture_min_ps']:>6.1f}-{path['capture_max_ps']:<6.1f} {path['setup_ps']:>6.1f} "
              f"{path['hold_ps']:>6.1f}")
    print(f"retiming of {len(rows)} capture cells and {len(toggles)} group phase paths written to {os.path.join(args.out or args.run, 'capture_delays.json')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
