#!/usr/bin/env python3
"""Writes the routed figures of the PLL B capture cells that the retiming cases of the top-level testbench
use, from one routed run of make full."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
from model.variant import BIN_PS, CAPTURE_PERIOD_PS  # noqa: E402

TRIM_UNIT_PS = 39.0625
TRIM_UNITS = 160
PLL_B_CELLS = (4, 5, 6, 7, 12, 13, 14, 15)
CELL_NET = re.compile(r"^shell\.(?:trigger\.tdc\[(\d)\]|adc_rx\.(bit_phase))\.cell\[(\d+)\]$")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([-\d.]+):([-\d.]+):([-\d.]+)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE (.*)\)\s*$")
CLOCK_TO_Q = re.compile(r"^\s*\(IOPATH CLK Q \(([-\d.]+):([-\d.]+):([-\d.]+)\) \(([-\d.]+):([-\d.]+):([-\d.]+)\)\)")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\w+)\) \((posedge|negedge) CLK\) "
                       r"\(([-\d.]+):([-\d.]+):([-\d.]+)\) \(([-\d.]+):([-\d.]+):([-\d.]+)\)\)")


class FigureError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def fold(value):
    return (value + CAPTURE_PERIOD_PS / 2) % CAPTURE_PERIOD_PS - CAPTURE_PERIOD_PS / 2


def retiming_paths(delays):
    paths = {}
    for crossing in delays.get("crossings", []):
        match = CELL_NET.match(crossing["net"])
        if not match:
            continue
        converter = 2 if match[2] else int(match[1])
        cell = int(match[3])
        if cell not in PLL_B_CELLS:
            continue
        if crossing["to"] != "shell.cap_clk[0]":
            raise FigureError(f"{crossing['net']} crosses into {crossing['to']}, not cap_clk[0]")
        if (converter, cell) in paths:
            raise FigureError(f"{crossing['net']} reaches more than one register on cap_clk[0]")
        register, _, pin = crossing["sink"].rpartition(".")
        paths[(converter, cell)] = {"net": crossing["net"], "register": register, "pin": pin,
                                    "crossing_ps": float(crossing["delay_ps"])}
    missing = [(c, j) for c in range(3) for j in PLL_B_CELLS if (c, j) not in paths]
    if missing:
        raise FigureError(f"no crossing to cap_clk[0] for converter and cell {missing[:4]}")
    return paths


# the route of each cell net and the cells at both ends, from the sdf at nextpnr's maximum figures
def sdf_figures(path, paths):
    sinks = {(path["register"], path["pin"]): key for key, path in paths.items()}
    routes = {}
    for line in open(path):
        if "INTERCONNECT" not in line or ("early" not in line and "late" not in line):
            continue
        match = INTERCONNECT.match(line)
        if not match:
            continue
        source, sink = unescape(match[1]), unescape(match[2])
        key = sinks.get(tuple(sink.rsplit("/", 1)))
        if key is not None:
            driver, _, port = source.rpartition("/")
            if port != "Q" or key in routes:
                raise FigureError(f"{sink} is driven by {source}, not by one register output")
            routes[key] = (driver, float(match[5]))
    missing = [key for key in paths if key not in routes]
    if missing:
        raise FigureError(f"{path}: no route into the retiming register of converter and cell {missing[:4]}")

    wanted = {driver for driver, _ in routes.values()} | {p["register"] for p in paths.values()}
    cells = {}
    current = None
    for line in open(path):
        match = INSTANCE.match(line)
        if match:
            name = unescape(match[1].strip())
            current = name if name in wanted else None
            if current:
                cells[current] = {"clock_to_q": None, "checks": {}}
            continue
        if current is None:
            continue
        match = CLOCK_TO_Q.match(line)
        if match:
            cells[current]["clock_to_q"] = max(float(match[3]), float(match[6]))
            continue
        match = SETUPHOLD.match(line)
        if match:
            pin, edge = match[1], match[2]
            setup, hold = float(match[5]), float(match[8])
            previous = cells[current]["checks"].get(pin)
            if previous and previous[0] != edge:
                raise FigureError(f"{current}.{pin} is checked on both clock edges")
            cells[current]["checks"][pin] = (edge, max(setup, previous[1] if previous else setup),
                                             max(hold, previous[2] if previous else hold))
    missing = sorted(name for name in wanted if name not in cells)
    if missing:
        raise FigureError(f"{path}: no timing of {missing[:3]}")

    figures = {}
    for key, entry in paths.items():
        driver, wire = routes[key]
        clock_to_q = cells[driver]["clock_to_q"]
        check = cells[entry["register"]]["checks"].get(entry["pin"])
        if clock_to_q is None or check is None:
            raise FigureError(f"no clock to Q of {driver} or no setup and hold of {entry['register']}.{entry['pin']}")
        edge, setup, hold = check
        cell = key[1]
        wanted_edge = "posedge" if cell < 9 else "negedge"
        if edge != wanted_edge:
            raise FigureError(f"cell {cell} of converter {key[0]} is retimed on the {edge} of cap_clk[0], "
                              f"release 1.1 retimes it on the {wanted_edge}")
        if abs(wire - entry["crossing_ps"]) > 1.0:
            raise FigureError(f"{entry['net']}: {wire} ps in the sdf, {entry['crossing_ps']} ps in the crossings")
        figures[key] = {"clock_to_q": clock_to_q, "wire": wire, "route": clock_to_q + wire, "setup": setup,
                        "hold": hold, "register": entry["register"], "edge": edge}
    return figures


# slack to the retiming edge that release 1.1 intends (the first one after the cell's own edge) and from
# the hold of the edge before it, with group b at the given offset
def margins(cell, route, setup, hold, offset):
    launch = (cell % 8) * BIN_PS + (CAPTURE_PERIOD_PS / 2 if cell >= 8 else 0.0) + offset
    base = CAPTURE_PERIOD_PS / 2 if cell >= 9 else 0.0
    intended = base + math.ceil((launch - base) / CAPTURE_PERIOD_PS) * CAPTURE_PERIOD_PS
    if intended == launch:
        intended += CAPTURE_PERIOD_PS
    arrival = launch + route
    return intended - setup - arrival, arrival - (intended - CAPTURE_PERIOD_PS) - hold


def state(slack_setup, slack_hold, hold):
    if slack_setup >= 0:
        return "clean" if slack_hold >= 0 else "window"
    return "window" if slack_setup + hold >= 0 else "late"


def ranges(values):
    spans = []
    for value in values:
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(f"{low} to {high}" if high > low else f"{low}" for low, high in spans)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="routed run folder of make full, after flow/group_offset.py")
    parser.add_argument("--label", required=True, help="the run, as the header names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    run = Path(args.run)
    try:
        delays = json.loads((run / "capture_delays.json").read_text())
        group = delays.get("group_offset_ps")
        if not group or "offset_ps" not in group or "offset_min_ps" not in group:
            raise FigureError(f"{run}/capture_delays.json has no group_offset_ps, run flow/group_offset.py first")
        figures = sdf_figures(run / "ets.sdf", retiming_paths(delays))
    except (OSError, ValueError, KeyError, FigureError) as problem:
        print(f"FAIL {problem}")
        return 1

    offset = float(group["offset_ps"])
    lines = [f"# generated by tests/cases/retime/make_cell_delays.py from {args.label}, do not edit\n",
             "# group b offset at trim 0 (untrimmed), at nextpnr's maximum and minimum figures\n",
             f"group_offset max {offset:.1f}\n",
             f"group_offset min {float(group['offset_min_ps']):.1f}\n",
             "# converter (0 and 1 trigger inputs, 2 bit clock phase), cell, route = clock to Q + wire to the\n",
             "# retiming register's D, that register's setup and hold, all at the maximum figures in ps; the comment\n",
             "# gives the parts and the slack to setup at the intended edge and from the hold of the edge before,\n",
             "# at trim 0\n"]
    print(f"{'conv':>4} {'cell':>4} {'c-q':>6} {'wire':>6} {'route':>7} {'setup':>5} {'hold':>5} "
          f"{'to setup':>9} {'from hold':>9}  at trim 0")
    for (converter, cell), entry in sorted(figures.items()):
        to_setup, from_hold = margins(cell, entry["route"], entry["setup"], entry["hold"], offset)
        lines.append(f"cell {converter} {cell:>2} {entry['route']:7.1f} {entry['setup']:5.1f} {entry['hold']:5.1f}"
                     f"  # {entry['clock_to_q']:.0f} + {entry['wire']:.0f} to {entry['register']} "
                     f"({entry['edge']}), {to_setup:+.1f} / {from_hold:+.1f}\n")
        print(f"{converter:>4} {cell:>4} {entry['clock_to_q']:6.0f} {entry['wire']:6.0f} {entry['route']:7.1f} "
              f"{entry['setup']:5.0f} {entry['hold']:5.0f} {to_setup:+9.1f} {from_hold:+9.1f}  "
              f"{state(to_setup, from_hold, entry['hold'])}")

    # every trim index at the maximum figures: cells in a setup and hold window or a cycle late
    print()
    print("trim index n, group b offset at the maximum figures, cells away from their intended edge "
          "(converter.cell, w window, l a cycle late)")
    affected = []
    triggers = []
    for n in range(TRIM_UNITS):
        shifted = fold(offset + TRIM_UNIT_PS * n)
        found = []
        for (converter, cell), entry in sorted(figures.items()):
            kind = state(*margins(cell, entry["route"], entry["setup"], entry["hold"], shifted), entry["hold"])
            if kind != "clean":
                found.append(f"{converter}.{cell}{kind[0]}")
        if found:
            affected.append(n)
            print(f"{n:>4} {shifted:+8.1f}  {' '.join(found)}")
        if any(not name.startswith("2.") for name in found):
            triggers.append(n)
    summary = (f"trim indices with a PLL B cell away from its intended edge at the maximum figures: "
               f"{len(affected)} of {TRIM_UNITS}, {len(triggers)} of them with a cell of a trigger input "
               f"({ranges(triggers)})")
    lines.append(f"# {summary}\n")
    Path(args.out).write_text("".join(lines))
    print(summary)
    print(f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
