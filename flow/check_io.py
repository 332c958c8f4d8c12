#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "constraints"))
import check_hold  # noqa: E402
import clocks  # noqa: E402
from check_hold import Failure  # noqa: E402

# sdram part and board, assumed
T_AC_PS = 5400.0
T_OH_PS = 2700.0
T_IS_PS = 1500.0
T_IH_PS = 800.0
BOARD_PS = 500.0
MISMATCH_PS = 100.0
NETWORK_SKEW_PS = 300.0
CAS_LATENCY = 3
READ_CAPTURE_CYCLES = 4

# usb bridge, assumed
BRIDGE_OUTPUT_MIN_PS = 1000.0
BRIDGE_OUTPUT_MAX_PS = 7150.0
BRIDGE_SETUP_PS = 8000.0
BRIDGE_HOLD_PS = 0.0
USB_INSERTION_PS = 2500.0

SDRAM_COMMAND = ["sdram_ras_n", "sdram_cas_n", "sdram_we_n"] + [f"sdram_ba[{n}]" for n in range(2)] + \
    [f"sdram_a[{n}]" for n in range(13)]
SDRAM_DQ = [f"sdram_dq[{n}]" for n in range(16)]
USB_DATA = [f"usb_data[{n}]" for n in range(8)]
USB_INPUTS = USB_DATA + ["usb_rxf_n", "usb_txe_n"]
USB_OUTPUTS = USB_DATA + ["usb_rd_n", "usb_wr_n", "usb_oe_n"]

IO_LOGIC = ("IOLOGIC", "SIOLOGIC")


def trellis(speed):
    path = os.path.join(check_hold.TRELLIS_TIMING, f"speed_{speed}", "cells.json")
    if not os.path.exists(path):
        raise Failure(f"{path}: missing, the pad and I/O register delays are unknown")
    with open(path) as handle:
        return json.load(handle)


def io_path(database, key, source, target):
    entries = [e for e in database.get(key, []) if e.get("type") == "IOPath" and e.get("from_pin") == source
               and e.get("to_pin") == target]
    if not entries:
        raise Failure(f"Trellis timing data has no {key} {source} to {target} delay")
    low = min(min(e["rising"][0], e["falling"][0]) for e in entries)
    high = max(max(e["rising"][2], e["falling"][2]) for e in entries)
    return float(low), float(high)


def io_types(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    types = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
            if match:
                found = re.search(r"IO_TYPE=(\w+)", match[2])
                if found:
                    types[match[1]] = found[1]
    return types


def pll_cells(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    with open(path) as handle:
        netlist = json.load(handle)
    found = {}
    for module in netlist.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") == "EHXPLLL":
                found[name] = cell.get("parameters", {})
    if not found:
        raise Failure(f"{path}: no EHXPLLL cell")
    return found


def shell_buffers(path):
    # pad cells that the shell instantiates (BB) carry the instance name, not the port name
    with open(path) as handle:
        netlist = json.load(handle)
    found = {}
    module = netlist.get("modules", {}).get("ets_shell", {})
    bits = {}
    for port, entry in module.get("ports", {}).items():
        width = len(entry.get("bits", []))
        for index, bit in enumerate(entry.get("bits", [])):
            bits[bit] = f"{port}[{index}]" if width > 1 else port
    for name, cell in module.get("cells", {}).items():
        if cell.get("type") == "TRELLIS_IO":
            for bit in cell.get("connections", {}).get("B", []):
                if bit in bits:
                    found[bits[bit]] = f"shell.{name}"
    return found


def number(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and set(text) <= {"0", "1"} and len(text) > 1:
        return int(text, 2)
    return int(text)


class Design:
    def __init__(self, sdf, speed, lpf, netlist):
        self.cells, arcs, checks, wires = check_hold.read_sdf(sdf)
        self.database = trellis(speed)
        self.types = io_types(lpf)
        self.plls = pll_cells(netlist)
        self.buffers = shell_buffers(netlist)
        self.fanin = defaultdict(list)
        self.fanout = defaultdict(list)
        self.launches = defaultdict(list)
        for source, target, low, high in wires:
            self.fanin[target].append((source, low, high))
            self.fanout[source].append((target, low, high))
        for name, source, target, low, high in arcs:
            if source in check_hold.CLOCK_PINS.get(self.cells[name], set()):
                self.launches[(name, target)].append(((name, source), low, high))
            else:
                self.fanin[(name, target)].append(((name, source), low, high))
                self.fanout[(name, source)].append(((name, target), low, high))
        self.checks = defaultdict(list)
        self.edges = {}
        for name, pin, clock, edge, setup, hold in checks:
            if any(entry[0] == clock for entry in self.checks[(name, pin)]):
                continue
            self.checks[(name, pin)].append((clock, edge, setup, hold))
            self.edges[(name, clock)] = edge

    def pad(self, port):
        name = f"{port}$tr_io"
        if self.cells.get(name) != "TRELLIS_IO":
            name = self.buffers.get(port, name)
        if self.cells.get(name) != "TRELLIS_IO":
            raise Failure(f"port {port} has no pad cell {name} in the SDF")
        return name

    def buffer(self, port, source, target):
        io_type = self.types.get(port)
        if io_type is None:
            raise Failure(f"port {port} has no IO_TYPE in the LPF")
        return io_path(self.database, f"PIO:IOTYPE={io_type}", source, target)

    def clock(self, pin):
        low = high = 0.0
        current = pin
        for _ in range(len(self.cells) + 1):
            sources = self.fanin.get(current, [])
            if not sources:
                return current, low, high
            if len(sources) != 1:
                raise Failure(f"clock pin {pin[0]}.{pin[1]} is reached through logic at {current[0]}.{current[1]}")
            current, step_low, step_high = sources[0]
            low += step_low
            high += step_high
        raise Failure(f"clock pin {pin[0]}.{pin[1]} sits on a loop")

    def forward(self, start):
        # shortest and longest delay from start to every register input
        found = {}
        best = {start: (0.0, 0.0)}
        order = []
        state = {}
        stack = [(start, False)]
        while stack:
            node, done = stack.pop()
            if done:
                state[node] = 2
                order.append(node)
                continue
            if state.get(node) == 2:
                continue
            if state.get(node) == 1:
                raise Failure(f"combinational loop through {node[0]}.{node[1]}")
            state[node] = 1
            stack.append((node, True))
            for target, _, _ in self.fanout.get(node, ()):
                if state.get(target) == 1:
                    raise Failure(f"combinational loop through {target[0]}.{target[1]}")
                if state.get(target) != 2:
                    stack.append((target, False))
        for node in reversed(order):
            low, high = best[node]
            if node in self.checks and node != start:
                found[node] = (low, high)
            for target, step_low, step_high in self.fanout.get(node, ()):
                if target in best:
                    best[target] = (min(best[target][0], low + step_low), max(best[target][1], high + step_high))
                else:
                    best[target] = (low + step_low, high + step_high)
        return found

    def backward(self, pin):
        # register outputs that reach pin, with the shortest and longest delay from them
        found = {}
        stack = [(pin, 0.0, 0.0, 0)]
        while stack:
            node, low, high, depth = stack.pop()
            if depth > 64:
                raise Failure(f"path into {pin[0]}.{pin[1]} does not end in a register")
            if node in self.launches:
                previous = found.get(node)
                found[node] = (min(previous[0], low), max(previous[1], high)) if previous else (low, high)
            for source, step_low, step_high in self.fanin.get(node, ()):
                stack.append((source, low + step_low, high + step_high, depth + 1))
        return found

    def phase_ps(self, launch_root, capture_root, period_ps):
        if launch_root[0] != capture_root[0]:
            raise Failure(f"capture clock {capture_root[0]}.{capture_root[1]} is not an output of the PLL of "
                          f"the forwarded clock, {launch_root[0]}")
        names = [name for name in self.plls if launch_root[0] == name or launch_root[0].endswith("." + name)]
        if len(names) != 1:
            raise Failure(f"PLL {launch_root[0]} is not in the netlist")
        params = self.plls[names[0]]

        def steps(output):
            divider = number(params.get(f"{output}_DIV", 8))
            return divider, 8 * (number(params.get(f"{output}_CPHASE", 0)) - divider + 1) + \
                number(params.get(f"{output}_FPHASE", 0))

        divider, launch_steps = steps(launch_root[1])
        capture_divider, capture_steps = steps(capture_root[1])
        if capture_divider != divider:
            raise Failure(f"{capture_root[1]} and {launch_root[1]} of {launch_root[0]} run at different frequencies")
        step_ps = period_ps / divider / 8
        return ((capture_steps - launch_steps) * step_ps) % period_ps


def launch_at_pad(design, port, pin, database):
    # earliest and latest arrival at the pad after the launching clock edge at its root, and the root
    pad = design.pad(port)
    buffer = design.buffer(port, "PADDT" if pin in ("T", "IOLTO") else "PADDO", "PAD")
    sources = design.fanin.get((pad, pin), [])
    if len(sources) != 1:
        raise Failure(f"{port}: pad pin {pin} has {len(sources)} drivers")
    source, wire_low, wire_high = sources[0]
    results = []
    if design.cells.get(source[0]) in IO_LOGIC:
        # the I/O register arcs are missing from the SDF, so they come from the Trellis data
        logic = source[0]
        used = {p for (cell, p) in design.fanin if cell == logic}
        if source[1] == "IOLTO":
            mode, output = "TSREG", "IOLTO"
        elif {"TXDATA0", "TXDATA1"} <= used:
            mode, output = "ODDRX1F", "IOLDO"
        elif "TXDATA0" in used:
            mode, output = "OREG", "IOLDO"
        else:
            raise Failure(f"{port}: I/O logic {logic} is in a mode that this check does not handle")
        register_low, register_high = io_path(database, f"IOLOGIC:MODE={mode}", "CLK", output)
        root, clock_low, clock_high = design.clock((logic, "CLK"))
        results.append({"root": root, "from": logic, "mode": mode, "clock_low": clock_low, "clock_high": clock_high,
                        "low": clock_low + register_low + wire_low + buffer[0],
                        "high": clock_high + register_high + wire_high + buffer[1]})
        return results
    for output, (low, high) in design.backward((pad, pin)).items():
        for clock_pin, arc_low, arc_high in design.launches[output]:
            root, clock_low, clock_high = design.clock(clock_pin)
            edge = design.edges.get(clock_pin, "posedge")
            results.append({"root": root, "from": output[0], "mode": "fabric", "edge": edge,
                            "clock_low": clock_low, "clock_high": clock_high,
                            "low": clock_low + arc_low + low + buffer[0],
                            "high": clock_high + arc_high + high + buffer[1]})
    return results


def worst(rows, key):
    return min(rows, key=lambda row: row[key]) if rows else None


def check_sdram(design, database, failures):
    period = 1e6 / clocks.CLOCKS["sdram_clk"]
    clock = launch_at_pad(design, "sdram_clk", "IOLDO", database)
    if len(clock) != 1 or clock[0]["mode"] != "ODDRX1F":
        raise Failure("sdram_clk does not leave from an ODDRX1F")
    clock = clock[0]
    # the clock leaves inverted, so it rises at the pad half a period after the edge
    clock_low, clock_high = clock["low"] + period / 2, clock["high"] + period / 2

    outputs = []
    for port in SDRAM_COMMAND + SDRAM_DQ:
        pins = ("IOLDO", "T") if port in SDRAM_DQ else ("IOLDO",)
        for pin in pins:
            pad = design.pad(port)
            if not design.fanin.get((pad, pin)) and pin == "T":
                pin = "IOLTO"
            launches = launch_at_pad(design, port, pin, database)
            if not launches:
                failures.append(f"{port}: no register drives pad pin {pin}")
                continue
            for launch in launches:
                if launch["root"] != clock["root"]:
                    source = f"{launch['root'][0]}.{launch['root'][1]}"
                    failures.append(f"{port}: {launch['from']} is clocked from {source}, "
                                    f"not from the sdram_clk root {clock['root'][0]}.{clock['root'][1]}")
                    continue
                if launch.get("edge", "posedge") != "posedge":
                    failures.append(f"{port}: {launch['from']} launches on the falling edge")
                    continue
                kind = "enable" if pin in ("T", "IOLTO") else "command" if port in SDRAM_COMMAND else "data"
                outputs.append({"port": port, "kind": kind, "from": launch["from"], "mode": launch["mode"],
                                "setup_ps": clock_low - launch["high"] - MISMATCH_PS - T_IS_PS,
                                "hold_ps": period + launch["low"] - clock_high - MISMATCH_PS - T_IH_PS})

    # read data at the pads, from the part's edge after the READ
    edge_low, edge_high = clock_low + BOARD_PS, clock_high + BOARD_PS
    valid_from = edge_high + (CAS_LATENCY - 1) * period + T_AC_PS + BOARD_PS + MISMATCH_PS
    valid_to = edge_low + CAS_LATENCY * period + T_OH_PS + BOARD_PS - MISMATCH_PS
    reads = []
    phases = set()
    for port in SDRAM_DQ:
        pad = design.pad(port)
        buffer = design.buffer(port, "PAD", "PADDI")
        loads = design.forward((pad, "O"))
        if len(loads) != 1:
            failures.append(f"{port}: read data reaches {len(loads)} registers, not one")
            continue
        (cell, pin), (route_low, route_high) = next(iter(loads.items()))
        for capture_clock, edge, setup, hold in design.checks[(cell, pin)]:
            root, capture_low, capture_high = design.clock((cell, capture_clock))
            phase = design.phase_ps(clock["root"], root, period)
            phases.add(round(phase, 1))
            instant = READ_CAPTURE_CYCLES * period + phase + (period / 2 if edge == "negedge" else 0.0)
            reads.append({"port": port, "to": cell, "pin": pin,
                          "setup_ps": instant + capture_low - NETWORK_SKEW_PS
                          - (valid_from + buffer[1] + route_high) - setup,
                          "hold_ps": valid_to + buffer[0] + route_low - (instant + capture_high + NETWORK_SKEW_PS)
                          - hold,
                          "route_ps": (route_low, route_high), "phase_ps": phase})
    if len(reads) != len(SDRAM_DQ):
        failures.append(f"read capture found for {len(reads)} of {len(SDRAM_DQ)} sdram_dq pads")

    for row in outputs + reads:
        for kind in ("setup", "hold"):
            if row[f"{kind}_ps"] < 0:
                what = f"{row['port']} into {row['to']}.{row['pin']}" if "to" in row else \
                    f"{row['port']} {row['kind']} from {row['from']}"
                failures.append(f"sdram {kind} fails by {-row[kind + '_ps'] / 1000.0:.3f} ns: {what}")
    return outputs, reads, phases


def check_usb(design, database, failures):
    period = 1e6 / clocks.CLOCKS["usb_clk"]
    clock_pad = design.pad("usb_clk")
    clock_buffer = design.buffer("usb_clk", "PAD", "PADDI")
    root = (clock_pad, "O")

    # nextpnr gives the global network no delay from its buffer to the loads, so hold takes the assumed
    # insertion where it is larger than the routed one
    def insertion(clock_pin):
        found, low, high = design.clock(clock_pin)
        if found != root:
            raise Failure(f"{clock_pin[0]}.{clock_pin[1]} is clocked from {found[0]}.{found[1]}, not from usb_clk")
        return clock_buffer[0] + low, max(clock_buffer[1] + high, USB_INSERTION_PS), clock_buffer[1] + high

    inputs = []
    for port in USB_INPUTS:
        pad = design.pad(port)
        buffer = design.buffer(port, "PAD", "PADDI")
        loads = design.forward((pad, "O"))
        if not loads:
            failures.append(f"{port}: the input reaches no register")
        for (cell, pin), (route_low, route_high) in loads.items():
            for capture_clock, edge, setup, hold in design.checks[(cell, pin)]:
                low, high, routed = insertion((cell, capture_clock))
                offset = period / 2 if edge == "negedge" else 0.0
                inputs.append({"port": port, "to": cell, "pin": pin,
                               "setup_ps": period + offset + low - BRIDGE_OUTPUT_MAX_PS - buffer[1] - route_high
                               - setup,
                               "hold_ps": BRIDGE_OUTPUT_MIN_PS + buffer[0] + route_low - offset - high - hold,
                               "route_ps": (buffer[0] + route_low, buffer[1] + route_high),
                               "clock_ps": (low, high), "routed_clock_ps": routed})

    outputs = []
    for port in USB_OUTPUTS:
        pad = design.pad(port)
        pins = [pin for pin in ("I", "IOLDO", "T", "IOLTO") if design.fanin.get((pad, pin))]
        if not pins:
            failures.append(f"{port}: no driver on the pad")
        for pin in pins:
            launches = launch_at_pad(design, port, pin, database)
            if not launches:
                failures.append(f"{port}: no register drives pad pin {pin}")
            for launch in launches:
                if launch["root"] != root:
                    failures.append(f"{port}: {launch['from']} is not clocked from usb_clk")
                    continue
                offset = period / 2 if launch.get("edge") == "negedge" else 0.0
                clock_high = launch["clock_high"] + clock_buffer[1]
                late = launch["high"] - launch["clock_high"] + max(clock_high, USB_INSERTION_PS)
                outputs.append({"port": port, "kind": "enable" if pin in ("T", "IOLTO") else "data",
                                "from": launch["from"],
                                "setup_ps": period - offset - late - BRIDGE_SETUP_PS,
                                "hold_ps": launch["low"] + clock_buffer[0] + offset - BRIDGE_HOLD_PS})

    for row in inputs + outputs:
        for kind in ("setup", "hold"):
            if row[f"{kind}_ps"] < 0:
                what = f"{row['port']} into {row['to']}.{row['pin']}" if "to" in row else \
                    f"{row['port']} {row['kind']} from {row['from']}"
                failures.append(f"usb {kind} fails by {-row[kind + '_ps'] / 1000.0:.3f} ns: {what}")
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "ets.lpf"))
    parser.add_argument("--speed", default="8")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        return check(args)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1


def check(args):
    if not os.path.exists(args.sdf):
        raise Failure(f"{args.sdf}: missing")
    design = Design(args.sdf, args.speed, args.lpf, args.netlist)
    failures = []
    sdram_outputs, reads, phases = check_sdram(design, design.database, failures)
    usb_inputs, usb_outputs = check_usb(design, design.database, failures)

    groups = [("sdram", "command out", [r for r in sdram_outputs if r["kind"] == "command"]),
              ("sdram", "write data out", [r for r in sdram_outputs if r["kind"] == "data"]),
              ("sdram", "dq enable out", [r for r in sdram_outputs if r["kind"] == "enable"]),
              ("sdram", "read data in", reads),
              ("usb", "inputs", usb_inputs),
              ("usb", "outputs", usb_outputs)]
    print(f"{'interface':10} {'paths':20} {'count':>5} {'worst setup':>12} {'worst hold':>11}  worst path")
    summary = []
    for interface, name, rows in groups:
        if not rows:
            failures.append(f"{interface} {name}: no path found")
            continue
        setup, hold = worst(rows, "setup_ps"), worst(rows, "hold_ps")
        closest = setup if setup["setup_ps"] <= hold["hold_ps"] else hold
        where = f"{closest['port']} {closest.get('to') or closest.get('from')}"
        print(f"{interface:10} {name:20} {len(rows):5d} {setup['setup_ps'] / 1000.0:9.3f} ns "
              f"{hold['hold_ps'] / 1000.0:8.3f} ns  {where}")
        summary.append({"interface": interface, "paths": name, "count": len(rows), "setup_ps": setup["setup_ps"],
                        "setup_at": setup["port"], "hold_ps": hold["hold_ps"], "hold_at": hold["port"]})
    if reads:
        setup, hold = worst(reads, "setup_ps"), worst(reads, "hold_ps")
        phase = reads[0]["phase_ps"]
        routes = [row["route_ps"] for row in reads]
        print(f"\nread clock at {phase / 1000.0:.3f} ns after sdram_clk, routes from the pads "
              f"{min(r[0] for r in routes) / 1000.0:.3f} to {max(r[1] for r in routes) / 1000.0:.3f} ns, "
              f"phases that meet both {(phase - setup['setup_ps']) / 1000.0:.3f} to "
              f"{(phase + hold['hold_ps']) / 1000.0:.3f} ns")
    if usb_inputs:
        clocks_seen = [row["clock_ps"] for row in usb_inputs]
        routed = max(row["routed_clock_ps"] for row in usb_inputs)
        print(f"usb_clk pin to registers {min(c[0] for c in clocks_seen) / 1000.0:.3f} ns routed at the earliest and "
              f"{routed / 1000.0:.3f} ns at the latest, taken at {max(c[1] for c in clocks_seen) / 1000.0:.3f} ns "
              f"for hold")
    if len(phases) > 1:
        failures.append(f"read capture registers see {len(phases)} different read clock phases")
    if args.out:
        with open(args.out, "w") as handle:
            json.dump({"summary": summary, "failures": failures}, handle, indent=1, sort_keys=True)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS SDRAM and USB pad paths within their budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
