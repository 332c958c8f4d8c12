import json
import os
import re
import sys

import nextpnrpy_ecp5 as nextpnr

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "constraints"))
import floorplan  # noqa: E402
import shell_lock  # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "flow", "hooks"))
import capture_route  # noqa: E402

CAPTURE_NET = re.compile(r"^shell\.trigger\.tdc\[(\d)\]\.(?:.*\.)?cell\[(\d+)\]$")
LOCKED = nextpnr.STRENGTH_LOCKED


def settings():
    return {
        "image": os.environ["ETS_IMAGE"],
        "out": os.environ["ETS_OUT"],
        "locks": os.environ.get("ETS_LOCKS", ""),
        "shell_json": os.environ["ETS_SHELL_JSON"],
    }


def items(mapping):
    return [(item.first, item.second) for item in list(mapping)]


is_shell = shell_lock.is_shell


def fail(message):
    raise RuntimeError(message)


# pre-pack: pll sites
def pre_pack(ctx):
    placed = set()
    for name, cell in items(ctx.cells):
        if cell.type != "EHXPLLL":
            continue
        for key, bel in floorplan.PLL_SITES.items():
            if name.endswith("." + key):
                cell.setAttr("BEL", bel)
                placed.add(key)
    missing = sorted(set(floorplan.PLL_SITES) - placed)
    if missing:
        fail("PLL instances not found: " + ", ".join(missing))

    # a constant d input would pair its flip-flop with the one constant lut of the packer, which goes to a
    # different flip-flop in each image. every such shell flip-flop gets a lut of its own on a new net.
    # driving the old constant net from the new lut instead made the static placer stall.
    ties = 0
    for name, cell in items(ctx.cells):
        if not is_shell(name) or cell.type != "TRELLIS_FF" or "DI" not in [p.first for p in list(cell.ports)]:
            continue
        net = cell.ports["DI"].net
        source = net.driver.cell if net is not None else None
        if source is None or source.type not in ("GND", "VCC"):
            continue
        tie = ctx.createCell(name + "$tie", "LUT4")
        tie.addOutput("Z")
        for pin in "ABCD":
            tie.addInput(pin)
        tie.setParam("INIT", ("1" if source.type == "VCC" else "0") * 16)
        ctx.disconnectPort(name, "DI")
        tied_net = ctx.createNet(name + "$tie")
        ctx.connectPort(tied_net.name, tie.name, "Z")
        ctx.connectPort(tied_net.name, name, "DI")
        ties += 1
    print(f"constant inputs of shell flip-flops tied: {ties}")


def capture_cells(ctx):
    cells = {}
    for name, net in items(ctx.nets):
        match = CAPTURE_NET.match(name)
        if not match or net.driver.cell is None:
            continue
        key = (int(match[1]), int(match[2]))
        if key in cells:
            fail(f"capture cell {key} found twice")
        cells[key] = net.driver.cell
    expected = {(n, j) for n in floorplan.CAPTURE_INPUTS for j in range(16)}
    if set(cells) != expected:
        fail(f"capture cells found {len(cells)}, expected {len(expected)}")
    for key, cell in cells.items():
        if cell.type != "TRELLIS_FF":
            fail(f"capture cell {key} is a {cell.type}, not a flip-flop")
    return cells


# pre-place: regions, capture clusters and the shell placement lock
def pre_place(ctx):
    config = settings()
    x0, y0, x1, y1 = floorplan.CORE_AREA
    ctx.createRectangularRegion("core", x0, y0, x1, y1)

    if config["locks"]:
        lock = shell_lock.load(os.path.join(config["locks"], "shell_placement.json"), config["shell_json"])
        count = shell_lock.bind(ctx, lock)
        print(f"placement lock: {count} cells bound")
    else:
        cells = capture_cells(ctx)
        for key, bel in floorplan.CAPTURE_BELS.items():
            ctx.bindBel(bel, cells[key], LOCKED)

    # carry feed cells and paired luts of shell cells stay out of the core region
    tied = {cell.name for cell in shell_lock.partners(ctx).values()}
    for name, cell in items(ctx.cells):
        if not is_shell(name) and name not in tied and cell.bel is None:
            ctx.constrainCellToRegion(name, "core")


def locked_nets(ctx):
    cells = capture_cells(ctx)
    nets = set()
    for cell in cells.values():
        for port in ("DI", "M", "CLK"):
            if port in [p.first for p in list(cell.ports)] and cell.ports[port].net is not None:
                nets.add(cell.ports[port].net.name)
    for name, cell in items(ctx.cells):
        if cell.type == "EHXPLLL" and (name.endswith(".pll_b") or name.endswith(".pll_d")):
            for port in ("CLKI", "CLKFB"):
                net = cell.ports[port].net
                if net is not None:
                    nets.add(net.name)
    # upstream of each global: the pll output that feeds its buffer
    for name in list(nets):
        driver = ctx.nets[name].driver.cell
        if driver is not None and driver.type == "DCCA":
            nets.add(driver.ports["CLKI"].net.name)
    return sorted(nets)


# pre-route: the routing lock
def pre_route(ctx):
    config = settings()
    if not config["locks"]:
        capture_route.bind(ctx, capture_cells(ctx))
        return
    placement = shell_lock.load(os.path.join(config["locks"], "shell_placement.json"), config["shell_json"])
    count = shell_lock.check_placement(ctx, placement)
    print(f"placement lock: {count} cells on their locked bels after placement")
    routing = shell_lock.load(os.path.join(config["locks"], "shell_routing.json"), config["shell_json"])
    count = shell_lock.bind_routes(ctx, routing)
    print(f"routing lock: {count} nets bound")


def delay_ps(ctx, net, user):
    return round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)) * 1000.0, 1)


def user_of(net, cell, port):
    for user in net.users:
        if user.cell.name == cell.name and user.port == port:
            return user
    fail(f"{cell.name}.{port} is not a user of {net.name}")


def clock_chain(ctx, net):
    """Routed delay from the reference pin of PLL A to the clock net, with the pll that drives it."""
    driver = net.driver.cell
    upstream = 0.0
    if driver.type == "DCCA":
        feed = driver.ports["CLKI"].net
        upstream += delay_ps(ctx, feed, user_of(feed, driver, "CLKI"))
        driver = feed.driver.cell
    pll = driver
    if pll.type != "EHXPLLL":
        return None, None, upstream
    chain = 0.0
    current = pll
    while True:
        reference = current.ports["CLKI"].net
        source = reference.driver.cell
        if source is not None and source.type == "DCCA":
            source = source.ports["CLKI"].net.driver.cell
        if source is None or source.type != "EHXPLLL":
            break
        chain += delay_ps(ctx, reference, user_of(reference, current, "CLKI"))
        feedback = current.ports["CLKFB"].net
        if feedback is not None:
            chain -= delay_ps(ctx, feedback, user_of(feedback, current, "CLKFB"))
        current = source
    return pll, chain, upstream


def clock_domain(cell):
    for port in ("CLK", "CLKA", "CLKB", "WCK", "SCLK"):
        if port in [p.first for p in list(cell.ports)] and cell.ports[port].net is not None:
            return cell.ports[port].net.name
    return None


def global_source(ctx, name):
    net = ctx.nets[name]
    driver = net.driver.cell
    if driver is not None and driver.type == "DCCA":
        return driver.ports["CLKI"].net.name
    return name


def crossings(ctx):
    found = []
    for name, net in items(ctx.nets):
        driver = net.driver.cell
        if driver is None or driver.type not in ("TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_COMB"):
            continue
        if driver.type == "TRELLIS_COMB" and net.driver.port not in ("WDO0", "WDO1", "WDO2", "WDO3", "F0", "F1", "OFX0"):
            continue
        source = clock_domain(driver)
        if driver.type == "TRELLIS_COMB":
            wck = driver.ports["WCK"].net if "WCK" in [p.first for p in list(driver.ports)] else None
            source = wck.name if wck is not None else None
        if source is None:
            continue
        for user in net.users:
            if user.cell.type not in ("TRELLIS_FF", "DP16KD") or user.port in ("CLK", "CLKA", "CLKB"):
                continue
            target = clock_domain(user.cell)
            if target is None or global_source(ctx, target) == global_source(ctx, source):
                continue
            found.append({"net": name, "from": source, "to": target,
                          "sink": f"{user.cell.name}.{user.port}", "delay_ps": delay_ps(ctx, net, user)})
    return found


# post-route: dumps and routed capture delays
def post_route(ctx):
    config = settings()
    out = config["out"]

    placement = {name: cell.bel for name, cell in items(ctx.cells) if cell.bel is not None}
    with open(os.path.join(out, "placement.json"), "w") as handle:
        json.dump({"image": config["image"], "cells": placement, "partners": shell_lock.partner_bels(ctx)},
                  handle, indent=0, sort_keys=True)

    lock_nets = locked_nets(ctx)
    routing = {name: shell_lock.shell_route(ctx, ctx.nets[name]) for name in lock_nets}
    with open(os.path.join(out, "routing.json"), "w") as handle:
        json.dump({"image": config["image"], "nets": routing}, handle, indent=0, sort_keys=True)

    cells = capture_cells(ctx)
    inputs = []
    clock_report = {}
    for n in sorted(floorplan.CAPTURE_INPUTS):
        entries = []
        for j in range(16):
            cell = cells[(n, j)]
            ports = [p.first for p in list(cell.ports)]
            data_port = "M" if "M" in ports and cell.ports["M"].net is not None else "DI"
            data_net = cell.ports[data_port].net
            clock_net = cell.ports["CLK"].net
            pll, chain, upstream = clock_chain(ctx, clock_net)
            clock = upstream + delay_ps(ctx, clock_net, user_of(clock_net, cell, "CLK")) + (chain or 0.0)
            entries.append({"instant": j, "data_ps": delay_ps(ctx, data_net, user_of(data_net, cell, data_port)),
                            "clock_ps": round(clock, 1), "bel": cell.bel, "data_net": data_net.name,
                            "clock_net": clock_net.name})
            label = f"cap_clk[{j % 8}]"
            clock_report.setdefault(label, {"net": clock_net.name, "pll": pll.name if pll else None,
                                            "global": clock_net.driver.cell.type == "DCCA",
                                            "reference_ps": chain, "pll_to_global_ps": upstream, "sinks": []})
            clock_report[label]["sinks"].append(entries[-1]["clock_ps"])
        inputs.append({"input": n, "cells": entries})

    for label, entry in clock_report.items():
        entry["clock_ps_min"] = min(entry["sinks"])
        entry["clock_ps_max"] = max(entry["sinks"])
        del entry["sinks"]

    result = {"image": config["image"], "inputs": inputs, "clocks": clock_report, "crossings": crossings(ctx)}
    with open(os.path.join(out, "capture_delays.json"), "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
