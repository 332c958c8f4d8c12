#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "constraints"))
import clocks  # noqa: E402

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing"

# clock pins by cell type
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_RAMW": set(),
    "TRELLIS_IO": set(),
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
    "DCCA": set(),
    "EHXPLLL": set(),
}

ALIASES = {"adc_bit_clk[0]": "bit_clk", "sdram_clock": "sdram_clk", "sdram_read_clock": "sdram_read_clk"}

# names used in the crossing tables
DOMAIN_WORDS = [
    (re.compile(r"cap_clk\[(\d):(\d)\]"), lambda m: [f"cap_clk[{n}]" for n in range(int(m[1]), int(m[2]) + 1)]),
    (re.compile(r"cap_clk\[(\d)\]"), lambda m: [f"cap_clk[{m[1]}]"]),
    (re.compile(r"\b(bit_clk|core_clk|sdram_clk|sdram_read_clk|usb_clk|ref_clk|ref_90)\b"), lambda m: [m[1]]),
    (re.compile(r"\bcap_rst\b"), lambda m: ["cap_clk[0]"]),
    (re.compile(r"\bbit_rst\b"), lambda m: ["bit_clk"]),
    (re.compile(r"\bcore_rst\b"), lambda m: ["core_clk"]),
    (re.compile(r"\bsdram_rst\b"), lambda m: ["sdram_clk"]),
    (re.compile(r"\busb_rst\b"), lambda m: ["usb_clk"]),
    (re.compile(r"\bread_rst\b"), lambda m: ["sdram_read_clk"]),
]

SDF_TRIPLE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
SDF_PIN = r"((?:\([a-z]+ )?(?:\\.|[^\s()])+\)?)"
SDF_INTERCONNECT = re.compile(rf"^\(INTERCONNECT ((?:\\.|\S)+) ((?:\\.|\S)+) {SDF_TRIPLE} {SDF_TRIPLE}\)$")
SDF_IOPATH = re.compile(rf"^\(IOPATH {SDF_PIN} {SDF_PIN} {SDF_TRIPLE} {SDF_TRIPLE}\)$")
SDF_EDGE = r"\((posedge|negedge) (\S+)\)"
SDF_SETUPHOLD = re.compile(rf"^\(SETUPHOLD {SDF_EDGE} {SDF_EDGE} {SDF_TRIPLE} {SDF_TRIPLE}\)$")
SDF_FRAME = re.compile(r"^(\(DELAYFILE|\(SDFVERSION .*\)|\(DESIGN .*\)|\(VENDOR .*\)|\(PROGRAM .*\)|\(VERSION .*\)"
                       r"|\(DIVIDER /\)|\(CELL|\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\))$")


class Failure(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    match = re.match(r"^((?:\\.|[^/])*)/((?:\\.|[^/])+)$", text)
    if not match:
        raise Failure(f"SDF pin {text} has no cell part")
    return unescape(match[1]), unescape(match[2])


def triples(values, scale):
    if scale is None:
        raise Failure("SDF delay before the timescale")
    numbers = [float(v) * scale if v != "" else None for v in values]
    if any(n is None for n in numbers):
        raise Failure("SDF delay with an empty field")
    return numbers


def read_sdf(path):
    cells = {}
    arcs = []
    checks = []
    wires = []
    scale = None
    cell = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            where = f"{path}:{number}"
            if line.startswith("(TIMESCALE"):
                units = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
                value = line[len("(TIMESCALE"):-1].strip().replace(" ", "")
                if value not in units:
                    raise Failure(f"{where}: timescale {value} is not handled")
                scale = units[value]
                continue
            match = re.match(r'^\(CELLTYPE "(\w+)"\)$', line)
            if match:
                cell = {"type": match[1], "name": None}
                continue
            match = re.match(r"^\(INSTANCE ?(.*)\)$", line)
            if match:
                if cell is None:
                    raise Failure(f"{where}: INSTANCE outside a CELL")
                cell["name"] = unescape(match[1].strip())
                if cell["type"] != "top":
                    cells[cell["name"]] = cell["type"]
                continue
            match = SDF_INTERCONNECT.match(line)
            if match:
                low = triples(match.groups()[2:5], scale)
                high = triples(match.groups()[5:8], scale)
                wires.append((split_pin(match[1]), split_pin(match[2]), min(low[0], high[0]), max(low[2], high[2])))
                continue
            match = SDF_IOPATH.match(line)
            if match:
                source = re.sub(r"^\((posedge|negedge) (.*)\)$", r"\2", match[1])
                low = triples(match.groups()[2:5], scale)
                high = triples(match.groups()[5:8], scale)
                arcs.append((cell["name"], unescape(source), unescape(match[2]), min(low[0], high[0]),
                             max(low[2], high[2])))
                continue
            match = SDF_SETUPHOLD.match(line)
            if match:
                setup = triples(match.groups()[4:7], scale)
                hold = triples(match.groups()[7:10], scale)
                checks.append((cell["name"], unescape(match[2]), unescape(match[4]), match[3], setup[2], hold[2]))
                continue
            if SDF_FRAME.match(line):
                continue
            raise Failure(f"{where}: unparsed SDF line: {line[:120]}")
    if scale is None:
        raise Failure(f"{path}: no timescale")
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells, arcs, checks, wires


def ram_write_arc(speed):
    path = os.path.join(TRELLIS_TIMING, f"speed_{speed}", "cells.json")
    if not os.path.exists(path):
        raise Failure(f"{path}: missing, the distributed RAM write-to-read delay is unknown")
    with open(path) as handle:
        database = json.load(handle)
    delays = [(e["rising"], e["falling"]) for e in database.get("SDPRAME", [])
              if e.get("type") == "IOPath" and e.get("from_pin") == "WCK"]
    if not delays:
        raise Failure(f"{path}: SDPRAME has no WCK to F delay")
    low = min(min(r[0], f[0]) for r, f in delays)
    high = max(max(r[2], f[2]) for r, f in delays)
    return low, high


def domain_name(net):
    base = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").replace("$TRELLIS_IO_OUT", "")
    for clock in clocks.CLOCKS:
        if base == clock or base.endswith("." + clock):
            return ALIASES.get(clock, clock)
    return base


def parse_event(text):
    match = re.match(r"^(posedge|negedge) (.+)$", text or "")
    return (match[1], match[2]) if match else None


def read_plan(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows = []
    index = 0
    while index < len(lines):
        if not re.match(r"^=+( +=+)+ *$", lines[index]):
            index += 1
            continue
        if index + 2 >= len(lines):
            break
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]
        header = lines[index + 1]
        names = [header[a:b if k + 1 < len(spans) else None].strip() for k, (a, b) in enumerate(spans)]
        end = index + 3
        if not re.match(r"^=+( +=+)+ *$", lines[index + 2]):
            index += 1
            continue
        body = []
        while end < len(lines) and not re.match(r"^=+( +=+)+ *$", lines[end]):
            body.append(lines[end])
            end += 1
        index = end + 1
        if not {"From", "To", "Rule"} <= set(names):
            continue
        current = None
        rule = names.index("Rule")
        for line in body:
            fields = [line[a:(spans[k + 1][0] if k + 1 < len(spans) else None)].strip()
                      for k, (a, b) in enumerate(spans)]
            # a wrapped first cell carries on its row, so only a line with a rule starts a new one
            if fields[0] and fields[rule]:
                current = {name: field for name, field in zip(names, fields)}
                rows.append(current)
            elif current is not None:
                for name, field in zip(names, fields):
                    if field:
                        current[name] = (current[name] + " " + field).strip()
    plan = []
    for row in rows:
        rule = row["Rule"].strip()
        if rule not in ("S", "F", "H", "C"):
            raise Failure(f"{path}: crossing row {row['From']!r} has rule {rule!r}")
        primitive = row.get("Primitive", "")
        plan.append({"from": domains_in(row["From"]), "to": domains_in(row["To"]), "rule": rule,
                     "bound": row.get("Bound", ""), "text": row["From"],
                     "reset": "ets_reset_sync" in primitive,
                     "data": "ets_reset_sync" not in primitive or bool(re.search(r"\bets_sync\b", primitive))})
    if not plan:
        raise Failure(f"{path}: no crossing table found")
    return plan


def domains_in(text):
    if "every domain" in text:
        return {"*"}
    found = set()
    for pattern, expand in DOMAIN_WORDS:
        for match in pattern.finditer(text):
            found.update(expand(match))
    if not found:
        found.update(re.findall(r"\b\w*clk\w*\b", text))
    return found


# a row of ets_reset_sync covers asynchronous reset pins only, every other row covers data pins
def listed(plan, source, target, rule, reset=False):
    return [row for row in plan if row["rule"] == rule and (source in row["from"] or "*" in row["from"])
            and (target in row["to"] or "*" in row["to"]) and row["reset" if reset else "data"]]


def bound_ns(text):
    match = re.search(r"(\d+(?:\.\d+)?) ns", text)
    return float(match[1]) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", default=os.path.join(ROOT, "doc", "clock_reset_plan.rst"))
    parser.add_argument("--speed", default="8")
    parser.add_argument("--frequency", action="append", default=[], metavar="CLOCK=MHZ")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        return check(args)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1


def check(args):
    failures = []
    for path in (args.sdf, args.report):
        if not os.path.exists(path):
            raise Failure(f"{path}: missing")
    cells, arcs, checks, wires = read_sdf(args.sdf)
    with open(args.report) as handle:
        report = json.load(handle)
    for key in ("fmax", "critical_paths", "detailed_net_timings"):
        if key not in report:
            raise Failure(f"{args.report}: no {key} section")
    plan = read_plan(args.plan)

    unknown = sorted({kind for kind in cells.values() if kind not in CLOCK_PINS})
    if unknown:
        raise Failure(f"cell types without a timing rule: {', '.join(unknown)}")

    # timing graph
    fanin = defaultdict(list)
    fanout = defaultdict(list)
    for source, target, low, high in wires:
        for name, _ in (source, target):
            if name not in cells:
                raise Failure(f"interconnect names cell {name}, which has no CELL entry")
        fanin[target].append((source, low, high))
        fanout[source].append((target, low, high))
    launches = []
    for name, source, target, low, high in arcs:
        if source in CLOCK_PINS[cells[name]]:
            launches.append(((name, source), (name, target), low, high))
        else:
            fanin[(name, target)].append(((name, source), low, high))
            fanout[(name, source)].append(((name, target), low, high))
    endpoints = defaultdict(list)
    edges = {}
    for name, pin, clock, edge, setup, hold in checks:
        if any(entry[0] == clock for entry in endpoints[(name, pin)]):
            continue
        endpoints[(name, pin)].append((clock, edge, setup, hold))
        previous = edges.setdefault((name, clock), edge)
        if previous != edge:
            raise Failure(f"{name}.{clock} is checked on both edges")

    # the write port of a distributed RAM reads through to F, which nextpnr leaves out of its arcs
    ram_low, ram_high = ram_write_arc(args.speed)
    for (name, clock), edge in list(edges.items()):
        if cells[name] == "TRELLIS_COMB" and clock == "WCK":
            launches.append(((name, "WCK"), (name, "F"), ram_low, ram_high))

    # clock trees
    roots = {}

    def clock_root(pin):
        if pin in roots:
            return roots[pin]
        low = high = 0.0
        current = pin
        chain = [(pin, 0.0, 0.0)]
        while fanin.get(current):
            if len(fanin[current]) != 1:
                raise Failure(f"clock pin {pin[0]}.{pin[1]} is reached through logic at {current[0]}.{current[1]}")
            if len(chain) > len(cells) + 1:
                raise Failure(f"clock pin {pin[0]}.{pin[1]} sits on a loop")
            current, step_low, step_high = fanin[current][0]
            low += step_low
            high += step_high
            chain.append((current, low, high))
        roots[pin] = (current, low, high, [(node, low - a, high - b) for node, a, b in reversed(chain)])
        return roots[pin]

    # the route that every sink of a clock shares is taken at one delay, so the min and max of the same
    # wires never meet in one hold check
    trunks = {}
    for pin in [clock_pin for clock_pin, _, _, _ in launches] + [(c, k) for c, _, k, _, _, _ in checks]:
        root, _, _, chain = clock_root(pin)
        if root not in trunks:
            trunks[root] = chain
            continue
        shared = trunks[root]
        length = 0
        while length < min(len(shared), len(chain)) and shared[length][0] == chain[length][0]:
            length += 1
        trunks[root] = shared[:length]

    def trunk(root):
        return trunks[root][-1][1:] if trunks.get(root) else (0.0, 0.0)

    # a PLL fed by another PLL aligns its feedback pin to its reference pin, so its outputs lead by the
    # feedback route and lag by the reference route
    def reference_chain(root, depth=0):
        cell = root[0]
        if cells.get(cell) != "EHXPLLL" or not fanin.get((cell, "CLKI")):
            return []
        if depth > 4:
            raise Failure(f"PLL reference chain through {cell} does not end")
        upstream, reference_low, reference_high, _ = clock_root((cell, "CLKI"))
        feedback_low = feedback_high = 0.0
        if fanin.get((cell, "CLKFB")):
            _, feedback_low, feedback_high, _ = clock_root((cell, "CLKFB"))
        return reference_chain(upstream, depth + 1) + [(cell, reference_low - feedback_high,
                                                        reference_high - feedback_low)]

    def relative_offsets(launch, capture):
        # reference routes below the last shared PLL
        first, second = reference_chain(launch), reference_chain(capture)
        shared = 0
        while shared < min(len(first), len(second)) and first[shared][0] == second[shared][0]:
            shared += 1
        return sum(step[2] for step in first[shared:]), sum(step[1] for step in second[shared:])

    def chain_range(launch, capture):
        first, second = reference_chain(launch), reference_chain(capture)
        shared = 0
        while shared < min(len(first), len(second)) and first[shared][0] == second[shared][0]:
            shared += 1
        return (sum(step[1] for step in first[shared:]) - sum(step[2] for step in second[shared:]),
                sum(step[2] for step in first[shared:]) - sum(step[1] for step in second[shared:]))

    # files of one run
    for net in report["detailed_net_timings"]:
        for cell in [net["driver"]] + [endpoint["cell"] for endpoint in net.get("endpoints", [])]:
            if cell not in cells:
                raise Failure(f"{args.report} names cell {cell}, which {args.sdf} does not have")

    launch_index = defaultdict(list)
    for clock_pin, output, _, _ in launches:
        launch_index[output].append(clock_pin)

    # clock names from report events
    names = defaultdict(set)
    for net in report["detailed_net_timings"]:
        event = parse_event(net.get("event"))
        driver = (net["driver"], net["port"])
        if event and not fanin.get(driver):
            for clock_pin in launch_index.get(driver, ()):
                names[clock_root(clock_pin)[0]].add(event[1])
        for endpoint in net.get("endpoints", []):
            event = parse_event(endpoint.get("event"))
            for clock, _, _, _ in endpoints.get((endpoint["cell"], endpoint["port"]), ()) if event else ():
                names[clock_root((endpoint["cell"], clock))[0]].add(event[1])

    def clock_name(root):
        found = names.get(root, set())
        if len(found) > 1:
            raise Failure(f"clock root {root[0]}.{root[1]} carries several clocks: {', '.join(sorted(found))}")
        return next(iter(found)) if found else f"{root[0]}.{root[1]}"

    fmax = report["fmax"]
    given = {}
    for item in args.frequency:
        name, _, value = item.partition("=")
        given[name] = float(value)

    def period(name):
        if name in fmax and fmax[name].get("constraint"):
            return 1000.0 / fmax[name]["constraint"]
        if name in given:
            return 1000.0 / given[name]
        for clock, frequency in clocks.CLOCKS.items():
            if domain_name(name) == ALIASES.get(clock, clock):
                return 1000.0 / frequency
        raise Failure(f"clock {name} has no frequency in the report or in constraints/clocks.py")

    driver_events = {(net["driver"], net["port"]): parse_event(net.get("event"))
                     for net in report["detailed_net_timings"]}

    def launch_edge(clock_pin, output):
        if clock_pin in edges:
            return edges[clock_pin]
        event = driver_events.get(output)
        return event[0] if event else None

    # arrival propagation
    starts = defaultdict(dict)
    for clock_pin, output, low, high in launches:
        root, clock_low, clock_high, _ = clock_root(clock_pin)
        clock_low -= trunk(root)[0]
        edge = launch_edge(clock_pin, output)
        kind = "ram" if cells[clock_pin[0]] == "TRELLIS_COMB" else "register"
        merge(starts[output], (root, edge, kind), [clock_low + low, high, low, clock_pin[0], clock_pin[0], clock_high])
    reached = set(starts)
    queue = deque(starts)
    while queue:
        node = queue.popleft()
        for target, _, _ in fanout.get(node, ()):
            if target not in reached:
                reached.add(target)
                queue.append(target)
    waiting = {node: sum(1 for source, _, _ in fanin.get(node, ()) if source in reached) for node in reached}
    arrival = {node: dict(values) for node, values in starts.items()}
    queue = deque(node for node, count in waiting.items() if count == 0)
    done = 0
    while queue:
        node = queue.popleft()
        done += 1
        values = arrival.get(node, {})
        for target, low, high in fanout.get(node, ()):
            into = arrival.setdefault(target, {})
            for tag, (with_clock, data_high, data_low, low_from, high_from, clock_high) in values.items():
                merge(into, tag, [with_clock + low, data_high + high, data_low + low, low_from, high_from, clock_high])
            waiting[target] -= 1
            if waiting[target] == 0:
                queue.append(target)
    if done != len(reached):
        stuck = sorted(f"{c}.{p}" for (c, p), count in waiting.items() if count > 0)
        raise Failure(f"combinational loop through {len(stuck)} pins, first {stuck[:3]}")

    # hold and crossings
    hold = {}
    longest = {}
    crossings = []
    for pin, pin_checks in endpoints.items():
        for clock, edge, setup, hold_time in pin_checks:
            capture, capture_low, capture_high, _ = clock_root((pin[0], clock))
            for (root, launch, kind), values in arrival.get(pin, {}).items():
                with_clock, data_high, data_low, low_from, high_from, clock_high = values
                if root == capture:
                    if launch == edge:
                        key = (clock_name(root), edge)
                        longest[key] = max(longest.get(key, 0.0), data_high + setup)
                    if launch is None:
                        raise Failure(f"launch edge of the path from {low_from} to {pin[0]}.{pin[1]} is unknown")
                    name = domain_name(clock_name(root))
                    offset = period(clock_name(root)) * 500.0 if launch != edge else 0.0
                    slack = with_clock + offset - (capture_high - trunk(root)[1]) - hold_time
                    entry = hold.setdefault(name, {"slack_ps": slack, "from": low_from, "to": f"{pin[0]}.{pin[1]}",
                                                   "paths": 0})
                    entry["paths"] += 1
                    if slack < entry["slack_ps"]:
                        entry.update(slack_ps=slack, **{"from": low_from, "to": f"{pin[0]}.{pin[1]}"})
                else:
                    launch_chain, capture_chain = relative_offsets(root, capture)
                    chain_low, chain_high = chain_range(root, capture)
                    crossings.append({"from": clock_name(root), "to": clock_name(capture), "kind": kind,
                                      "cell": pin[0], "pin": pin[1], "source": high_from,
                                      "delay_ps": data_high + setup, "data_high_ps": data_high,
                                      "data_low_ps": data_low, "setup_ps": setup, "hold_ps": hold_time,
                                      "skew_ps": capture_low + capture_chain - clock_high - launch_chain,
                                      "network_skew_ps": capture_low - clock_high,
                                      "launch_low_ps": with_clock - data_low + trunk(root)[0],
                                      "launch_high_ps": clock_high, "capture_low_ps": capture_low,
                                      "capture_high_ps": capture_high, "launch_edge": launch,
                                      "capture_edge": edge, "chain_low_ps": chain_low,
                                      "chain_high_ps": chain_high})

    # longest paths against nextpnr
    for path in report["critical_paths"]:
        launch, capture = parse_event(path.get("from")), parse_event(path.get("to"))
        if not launch or launch != capture:
            continue
        theirs = 1000.0 * sum(step["delay"] for step in path["path"])
        ours = longest.get((launch[1], launch[0]))
        if ours is None or abs(ours - theirs) > 2.0:
            found = "none" if ours is None else f"{ours / 1000.0:.3f} ns"
            failures.append(f"longest path in {launch[1]} is {found} here and {theirs / 1000.0:.3f} ns "
                            f"in {args.report}")

    # block RAMs on two clocks
    for name, kind in sorted(cells.items()):
        if kind == "DP16KD" and fanin.get((name, "CLKA")) and fanin.get((name, "CLKB")):
            first, second = clock_root((name, "CLKA"))[0], clock_root((name, "CLKB"))[0]
            if first != second:
                crossings.append({"from": clock_name(first), "to": clock_name(second), "kind": "block",
                                  "cell": name, "pin": "CLKB", "source": name})
    if not hold:
        raise Failure("no flip-flop to flip-flop path within one clock was found")
    for name, entry in hold.items():
        if entry["slack_ps"] < 0:
            failures.append(f"hold in {name}: slack {entry['slack_ps']:.0f} ps from {entry['from']} to {entry['to']}")

    results = judge_crossings(crossings, plan, cells, fanout, clock_root, period, failures)

    print(f"{'clock':24} {'paths':>7} {'worst hold slack':>17}")
    for name in sorted(set(hold) | {domain_name(clock) for clock in fmax}):
        entry = hold.get(name)
        slack = f"{entry['slack_ps'] / 1000.0:.3f} ns" if entry else "no path"
        print(f"{name:24} {entry['paths'] if entry else 0:7d} {slack:>17}")
    print()
    print(f"{'from':16} {'to':16} {'rule':14} {'paths':>6} {'worst':>10} {'bound':>10}")
    for row in results:
        worst = f"{row['worst_ps'] / 1000.0:.3f} ns" if row["worst_ps"] is not None else "-"
        limit = f"{row['bound_ps'] / 1000.0:.3f} ns" if row["bound_ps"] is not None else "-"
        print(f"{row['from']:16} {row['to']:16} {row['rule']:14} {row['paths']:6d} {worst:>10} {limit:>10}")
    windows = [row for row in results if "window" in row]
    for row in windows:
        window = row["window"]
        print()
        print(f"tap window of {row['from']} to {row['to']} at {window['offsets']} trim offsets of each chain "
              f"figure, tap from the measured phase and from it 1/16 off either way")
        print(f"{'chain':8} {'chain ps':>9} {'worst setup':>12} {'at trim':>8} {'worst hold':>11} {'at trim':>8}")
        for corner in window["corners"]:
            print(f"{corner['chain']:8} {corner['chain_ps']:9.1f} {corner['setup_ps'] / 1000.0:9.3f} ns "
                  f"{corner['setup_trim']:8d} {corner['hold_ps'] / 1000.0:8.3f} ns {corner['hold_trim']:8d}")
    if args.out:
        with open(args.out, "w") as handle:
            json.dump({"hold": hold, "crossings": results, "failures": failures}, handle, indent=1, sort_keys=True)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS hold in every clock and every crossing within its bound")
    return 0


def merge(into, tag, values):
    if tag not in into:
        into[tag] = values
        return
    current = into[tag]
    if values[0] < current[0]:
        current[0], current[3] = values[0], values[3]
    if values[1] > current[1]:
        current[1], current[4], current[5] = values[1], values[4], values[5]
    current[2] = min(current[2], values[2])


def synchronizer_stage(cell, cells, fanout, clock_root):
    users = fanout.get((cell, "Q"), [])
    if cells.get(cell) != "TRELLIS_FF" or not users:
        return False
    own = clock_root((cell, "CLK"))[0]
    for (target, port), _, _ in users:
        if cells.get(target) != "TRELLIS_FF" or port not in ("DI", "M"):
            return False
        if clock_root((target, "CLK"))[0] != own:
            return False
    return True


def row_words(row):
    return [word for word in re.findall(r"[a-z_]{4,}", row["text"])
            if "clk" not in word and "_rst" not in word and word not in ("capture", "cells")]


def row_for(rows, source):
    named = [row for row in rows if any(word in source for word in row_words(row))]
    if named:
        return named if len(named) == 1 else None
    general = [row for row in rows if not row_words(row)]
    if len(general) > 1:
        return None
    return general


def judge_crossings(crossings, plan, cells, fanout, clock_root, period, failures):
    groups = {}
    unlisted = {}
    differential = defaultdict(list)
    measured = defaultdict(list)
    windows = defaultdict(list)
    for path in crossings:
        source, target = domain_name(path["from"]), domain_name(path["to"])
        target_period = period(path["to"]) * 1000.0
        source_period = period(path["from"]) * 1000.0
        where = f"{path['source']} to {path['cell']}.{path['pin']} ({source} to {target})"
        row = None
        bound = None
        label = None
        if path["kind"] == "block":
            rows = listed(plan, source, target, "F") + listed(plan, target, source, "F")
            rule, label = "F", "F inside RAM"
        elif path["kind"] == "ram":
            rule, rows, label = "F", listed(plan, source, target, "F"), "F data"
            bound = 2 * target_period
        elif path["pin"] == "LSR":
            rule, rows, label = "S", listed(plan, source, target, "S", reset=True), "S reset"
            bound = target_period
        else:
            capture_rows = listed(plan, source, target, "C")
            named = row_for(capture_rows, path["source"]) if capture_rows else []
            pointer = listed(plan, source, target, "F") + listed(plan, target, source, "F")
            gray = "gray" in path["cell"] or "gray" in path["source"]
            if named and any(row_words(row) for row in named):
                rule, rows, row = "C", named, named[0]
            elif synchronizer_stage(path["cell"], cells, fanout, clock_root) and not (
                    named and not listed(plan, source, target, "S") and not (pointer and gray)):
                if gray:
                    rule, rows, label = "F", pointer, "F gray"
                    bound = min(source_period, target_period)
                else:
                    rule, rows = "S", listed(plan, source, target, "S")
                    bound = target_period
            elif named:
                rule, rows, row = "C", named, named[0]
            elif named is None:
                failures.append(f"crossing {where} matches several capture group rows")
                continue
            else:
                rule, rows = "H", listed(plan, source, target, "H")
                bound = 2 * target_period
        if not rows:
            missing = unlisted.setdefault((source, target, label or rule), [0, where])
            missing[0] += 1
            continue
        delay = path.get("delay_ps")
        note = "inside RAM" if path["kind"] == "block" else ""
        if rule == "C":
            if "tap window" in row["bound"]:
                windows[row["text"]].append(path)
                note = "tap window"
            elif "none" in row["bound"]:
                measured[row["text"]].append(path)
                note = "measured"
            elif "see below" in row["bound"]:
                differential[row["text"]].append(path)
                bound = bound_ns(row["bound"]) * 1000.0
                note = "differential"
            else:
                value = bound_ns(row["bound"])
                if value is None:
                    failures.append(f"crossing {where}: plan row {row['text']!r} gives no bound")
                    continue
                bound = value * 1000.0
                # edges of two clocks of one frequency repeat every period, so the skew is folded into half a
                # period either way
                skew = path["skew_ps"]
                if abs(source_period - target_period) < 1.0:
                    skew = (skew + target_period / 2) % target_period - target_period / 2
                delay -= skew
        key = (source, target, label or (f"{rule} {note}" if note else rule))
        group = groups.setdefault(key, {"from": source, "to": target, "rule": key[2], "paths": 0,
                                        "worst_ps": None, "bound_ps": bound, "note": note or "", "worst": ""})
        group["paths"] += 1
        if note:
            continue
        if group["worst_ps"] is None or delay - bound > group["worst_ps"] - group["bound_ps"]:
            group.update(worst_ps=delay, worst=where, bound_ps=bound)
        if delay > bound:
            group["over"] = group.get("over", 0) + 1

    for (source, target, rule), (count, where) in sorted(unlisted.items()):
        failures.append(f"{count} crossings from {source} to {target} have no bound in the clock and reset plan "
                        f"(rule {rule}), first {where}")
    for group in sorted(groups.values(), key=lambda group: (group["from"], group["to"], group["rule"])):
        if group.get("over"):
            failures.append(f"{group['over']} crossings from {group['from']} to {group['to']} exceed their bound "
                            f"(rule {group['rule']}), worst {group['worst']} takes {group['worst_ps'] / 1000.0:.3f} ns "
                            f"against {group['bound_ps'] / 1000.0:.3f} ns")

    # retimer against the toggle of its own clock
    for text, paths in differential.items():
        sources = {domain_name(path["from"]) for path in paths}
        references = [path for group in measured.values() for path in group if domain_name(path["from"]) in sources]
        if not references:
            failures.append(f"no measured reference path for the capture group row {text!r}")
            continue
        bound = bound_ns(next(row["bound"] for row in plan if row["text"] == text)) * 1000.0
        early = min(path["data_low_ps"] for path in references)
        late = max(path["data_high_ps"] for path in references)
        worst = max(max(path["data_high_ps"] + path["setup_ps"] - early for path in paths),
                    max(late - path["data_low_ps"] + path["hold_ps"] for path in paths))
        for group in groups.values():
            if group["note"] == "differential":
                group.update(worst_ps=worst, bound_ps=bound)
        if worst > bound:
            failures.append(f"{text}: routed delays differ from the measured reference by {worst / 1000.0:.3f} ns, "
                            f"bound {bound / 1000.0:.3f} ns")

    # tap hop of the pll b word
    for text, paths in windows.items():
        toggles = [path for group in measured.values() for path in group if capture_index(path["from"]) in range(4, 8)]
        if not toggles:
            failures.append(f"no measured group phase path for the capture group row {text!r}")
            continue
        window = tap_window(paths, toggles)
        source = domain_name(paths[0]["from"])
        for group in groups.values():
            if group["note"] == "tap window" and group["from"] == source:
                group.update(window=window, worst_ps=-window["setup_ps"], bound_ps=0.0,
                             worst=window["setup_where"])
        for kind in ("setup", "hold"):
            if window[f"{kind}_ps"] < 0:
                failures.append(f"{text}: {kind} of the tap hop fails by {-window[kind + '_ps'] / 1000.0:.3f} ns at trim "
                                f"{window[kind + '_trim']} ({window[kind + '_chain']} chain), {window[kind + '_where']}")
    return sorted(groups.values(), key=lambda group: (group["from"], group["to"], group["rule"]))


# tap window
# the trim sets the pll b group later by 39.0625 ps per index modulo a period, over 160 indices, on top of
# the routed reference chain at its minimum or maximum. at each offset the group phase measurement sees the
# toggles through their own routes, so its m lies within 1/16 of the phase that those routes show. the tap
# of m, and of m 1/16 off either way, must take the b word with setup and hold met.
CAPTURE_PERIOD_PS = 6250.0
SIXTEENTH_PS = CAPTURE_PERIOD_PS / 16
TRIM_INDICES = 160
NOMINAL_B_PS = 4 * SIXTEENTH_PS
TAPS = {0: (0, "posedge"), 3: (3, "posedge"), 8: (0, "negedge"), 11: (3, "negedge")}


def capture_index(name):
    match = re.search(r"cap_clk\[(\d)\]", name or "")
    return int(match[1]) if match else None


def tap_of(measured):
    # tap nearest half a period after the launch at m, ties to the earlier tap
    best = None
    for instant in sorted(TAPS):
        distance = (instant - measured) % 16
        if best is None or abs(distance - 8) < abs(best[1] - 8):
            best = (instant, distance)
    return best


def tap_window(paths, toggles):
    result = {"offsets": TRIM_INDICES, "corners": [], "setup_ps": None, "hold_ps": None}
    for chain in ("min", "max"):
        chain_ps = min(path["chain_low_ps"] for path in paths) if chain == "min" else \
            max(path["chain_high_ps"] for path in paths)
        corner = {"chain": chain, "chain_ps": chain_ps, "setup_ps": None, "hold_ps": None}
        for index in range(TRIM_INDICES):
            offset = chain_ps + index * CAPTURE_PERIOD_PS / TRIM_INDICES
            # phase of cap_clk[4] as the toggles show it, in sixteenths
            seen = []
            for path in toggles:
                early = path["data_low_ps"] + path["launch_low_ps"] - path["capture_high_ps"] - path["hold_ps"]
                late = path["data_high_ps"] + path["launch_high_ps"] - path["capture_low_ps"] + path["setup_ps"]
                seen.extend(((NOMINAL_B_PS + offset + early) / SIXTEENTH_PS,
                             (NOMINAL_B_PS + offset + late) / SIXTEENTH_PS))
            low, high = min(seen), max(seen)
            candidates = {m % 16 for m in range(int(low) - 2, int(high) + 3) if low - 1 <= m <= high + 1}
            for measured in sorted(candidates):
                instant, distance = tap_of(measured)
                clock, edge = TAPS[instant]
                launch = NOMINAL_B_PS + offset
                launch += CAPTURE_PERIOD_PS * round((measured * SIXTEENTH_PS - launch) / CAPTURE_PERIOD_PS)
                # the launch is the cap_clk[4] edge nearest m, and the capture the tap's edge that m gives
                capture_time = (measured + distance) * SIXTEENTH_PS
                for path in paths:
                    if capture_index(path["to"]) != clock or path["capture_edge"] != edge:
                        continue
                    setup = capture_time + path["capture_low_ps"] - (launch + path["launch_high_ps"] +
                                                                     path["data_high_ps"] + path["setup_ps"])
                    hold = launch + path["launch_low_ps"] + path["data_low_ps"] - \
                        (capture_time - CAPTURE_PERIOD_PS + path["capture_high_ps"]) - path["hold_ps"]
                    where = f"{path['source']} to {path['cell']}.{path['pin']} with m {measured}"
                    for kind, value in (("setup", setup), ("hold", hold)):
                        if corner[f"{kind}_ps"] is None or value < corner[f"{kind}_ps"]:
                            corner.update({f"{kind}_ps": value, f"{kind}_trim": index})
                        if result[f"{kind}_ps"] is None or value < result[f"{kind}_ps"]:
                            result.update({f"{kind}_ps": value, f"{kind}_trim": index, f"{kind}_chain": chain,
                                           f"{kind}_where": where})
        if corner["setup_ps"] is None:
            raise Failure("no b word path reaches a tap register")
        result["corners"].append(corner)
    return result


if __name__ == "__main__":
    sys.exit(main())
