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
WORD_COPY = re.compile(r"^shell\.adc_rx\.bit_word_copy\[(\d)\]\.bits\[(\d+)\]\.copy$")
TOGGLE_COPY = re.compile(r"^shell\.adc_rx\.bit_toggle_copy\[(\d+)\]\.copy$")
CAPTURE_BUFFER = re.compile(r"^shell\.clocking\.capture_buffer\[(\d)\]\.(group_[ab])$")
ACCUMULATOR_RAM = re.compile(r"^core\.acquire\.accumulator\.channel\[(\d+)\]\.")
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
GLOBAL_BRANCH = re.compile(r"/G_HPBX(\d\d)\d\d$")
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


def port_names(cell):
    return [port.first for port in list(cell.ports)]


def port_net(cell, port):
    return cell.ports[port].net if port in port_names(cell) else None


def reaches(ctx, source, sink, depth=6):
    frontier, seen = [sink], {str(sink)}
    for _ in range(depth):
        found = []
        for wire in frontier:
            for pip in ctx.getPipsUphill(wire):
                upstream = ctx.getPipSrcWire(pip)
                if str(upstream) == str(source):
                    return True
                if str(upstream) not in seen:
                    seen.add(str(upstream))
                    found.append(upstream)
        frontier = found
    return False


# pre-pack: pll sites and capture clock buffers
def pre_pack(ctx):
    plls = {}
    for name, cell in items(ctx.cells):
        if cell.type != "EHXPLLL":
            continue
        for key, bel in floorplan.PLL_SITES.items():
            if name.endswith("." + key):
                cell.setAttr("BEL", bel)
                plls[key] = cell
    missing = sorted(set(floorplan.PLL_SITES) - set(plls))
    if missing:
        fail("PLL instances not found: " + ", ".join(missing))

    # the buffers are bound here, before global promotion, so that no other clock takes their dccs
    buffers = {}
    for name, cell in items(ctx.cells):
        match = CAPTURE_BUFFER.match(name)
        if cell.type == "DCCA" and match:
            buffers[(match[2], int(match[1]))] = cell
    if set(buffers) != set(floorplan.CAPTURE_BUFFER_SITES):
        fail(f"capture clock buffers found {sorted(buffers)}, expected {sorted(floorplan.CAPTURE_BUFFER_SITES)}")
    for key, (pll, output, bel) in sorted(floorplan.CAPTURE_BUFFER_SITES.items()):
        cell = buffers[key]
        net = port_net(cell, "CLKI")
        driver = net.driver if net is not None else None
        if driver is None or driver.cell is None or driver.cell.name != plls[pll].name or driver.port != output:
            found = f"{driver.cell.name}.{driver.port}" if driver is not None and driver.cell else "nothing"
            fail(f"{cell.name}.CLKI is driven by {found}, the floorplan wants {plls[pll].name}.{output}")
        source = ctx.getBelPinWire(floorplan.PLL_SITES[pll], output)
        if not reaches(ctx, source, ctx.getBelPinWire(bel, "CLKI")):
            fail(f"{bel} CLKI cannot be reached from {floorplan.PLL_SITES[pll]} {output}, "
                 f"so {cell.name} cannot sit there")
        cell.setAttr("BEL", bel)
        ctx.bindBel(bel, cell, LOCKED)
    print(f"capture clock buffers bound: {len(buffers)}")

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


# the retimer pairs of the floorplan: each word and toggle copy with its one flip-flop load, and a lut that
# feeds a copy's DI pin with it, since such a lut and flip-flop share a slice
def retimer_bels(ctx):
    bels = {}
    words = toggles = 0
    for name, cell in items(ctx.cells):
        word, toggle = WORD_COPY.match(name), TOGGLE_COPY.match(name)
        if not word and not toggle:
            continue
        if cell.type != "TRELLIS_FF":
            fail(f"retimer copy {name} is a {cell.type}, not a flip-flop")
        net = port_net(cell, "Q")
        loads = [user.cell for user in list(net.users) if user.cell.type == "TRELLIS_FF"] if net else []
        if len(loads) != 1:
            fail(f"retimer copy {name} drives {len(loads)} flip-flops, not one")
        if word:
            copy_bel, load_bel = floorplan.retimer_word_bels(int(word[1]), int(word[2]))
            lut_bel = copy_bel.replace(".FF", ".K")
            words += 1
        else:
            copy_bel, lut_bel, load_bel = floorplan.retimer_toggle_bels(int(toggle[1]))
            toggles += 1
        wanted = [(cell, copy_bel), (loads[0], load_bel)]
        data = port_net(cell, "DI")
        if data is not None and data.driver.cell is not None and data.driver.cell.type == "TRELLIS_COMB" \
                and data.driver.port == "F":
            wanted.append((data.driver.cell, lut_bel))
        for target, bel in wanted:
            if bels.get(target.name, bel) != bel:
                fail(f"{target.name} is wanted at {bels[target.name]} and {bel}")
            bels[target.name] = bel
    if words != 4 * 48 or toggles != 16:
        fail(f"retimer copies found: {words} of the word, {toggles} of the toggle, expected 192 and 16")
    owners = {}
    for name, bel in bels.items():
        if bel in owners:
            fail(f"{bel} is wanted by {owners[bel]} and {name}")
        owners[bel] = name
    return bels


def channel_count(ctx):
    channels = set()
    for name, cell in items(ctx.cells):
        match = ACCUMULATOR_RAM.match(name)
        if match and cell.type == "DP16KD":
            channels.add(int(match[1]))
    if not channels or channels != set(range(len(channels))):
        fail(f"accumulator channels found {sorted(channels)}")
    return len(channels)


# a rectangle less the holes in it, as a list of rectangles
SCARCE_TYPES = ("DP16KD", "MULT18X18D")


def split(area, holes):
    pieces = [area]
    for hx0, hy0, hx1, hy1 in holes:
        kept = []
        for x0, y0, x1, y1 in pieces:
            if hx0 > x1 or hx1 < x0 or hy0 > y1 or hy1 < y0:
                kept.append((x0, y0, x1, y1))
                continue
            if y0 < hy0:
                kept.append((x0, y0, x1, hy0 - 1))
            if hy1 < y1:
                kept.append((x0, hy1 + 1, x1, y1))
            if x0 < hx0:
                kept.append((x0, max(y0, hy0), hx0 - 1, min(y1, hy1)))
            if hx1 < x1:
                kept.append((hx1 + 1, max(y0, hy0), x1, min(y1, hy1)))
        pieces = kept
    return pieces


# the placer tests only the cell it moves against its region, not the cell it swaps with, so no core region
# may hold a bel of a shell area
def region(ctx, name, area, holes=(), tiles=None):
    pieces = split(area, holes)
    x0, y0, x1, y1 = pieces[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for x0, y0, x1, y1 in pieces[1:]:
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                for bel in tiles.get((x, y), ()):
                    ctx.addBelToRegion(name, bel)
    return name


def bels_by_tile(ctx):
    tiles = {}
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        tiles.setdefault((loc.x, loc.y), []).append(bel)
    return tiles


# pre-place: areas, capture clusters and the shell placement lock
def pre_place(ctx):
    config = settings()
    tiles = bels_by_tile(ctx)
    holes = [floorplan.SHELL_AREAS["ring_memory"]]
    core = region(ctx, "core", floorplan.CORE_AREA, holes, tiles)
    shell = {key: region(ctx, "shell_" + key, area) for key, area in floorplan.SHELL_AREAS.items()}
    channels = channel_count(ctx)
    accumulators = [region(ctx, f"accumulator_{c}", floorplan.accumulator_area(c, channels), holes, tiles)
                    for c in range(channels)]

    if config["locks"]:
        lock = shell_lock.load(os.path.join(config["locks"], "shell_placement.json"), config["shell_json"])
        count = shell_lock.bind(ctx, lock)
        print(f"placement lock: {count} cells bound")
    else:
        cells = capture_cells(ctx)
        for key, bel in floorplan.CAPTURE_BELS.items():
            ctx.bindBel(bel, cells[key], LOCKED)
        pairs = retimer_bels(ctx)
        for name, bel in sorted(pairs.items()):
            ctx.bindBel(bel, ctx.cells[name], LOCKED)
        print(f"retimer pair cells bound: {len(pairs)}")

    # a cluster of the packer moves as a whole, so it takes the area of the shell cells in it and its core
    # cells (carry feed cells, paired luts) get no region of their own
    counts = {}
    placed_types = {}
    for group in clusters(ctx):
        names = [name for name in group if ctx.cells[name].bel is None and ctx.cells[name].type in LOGIC_TYPES]
        owners = [name for name in names if is_shell(name)]
        if owners:
            members = [ctx.cells[name] for name in owners]
            areas = [floorplan.shell_area(cell.name, cell.type, cell_clock(cell)) for cell in members]
            target = shell[max(sorted(set(areas)), key=areas.count)]
            names = owners
        for name in names:
            if not owners:
                match = ACCUMULATOR_RAM.match(name)
                target = accumulators[int(match[1])] if match and ctx.cells[name].type == "DP16KD" else core
            ctx.constrainCellToRegion(name, target)
            counts[target] = counts.get(target, 0) + 1
            if ctx.cells[name].type in SCARCE_TYPES:
                placed_types[(target, ctx.cells[name].type)] = placed_types.get((target, ctx.cells[name].type), 0) + 1
    print("cells per area: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))

    # the legaliser never ends when an area holds more block rams or multipliers than it has sites
    areas = {"core": (floorplan.CORE_AREA, holes)}
    areas.update({"shell_" + key: (area, ()) for key, area in floorplan.SHELL_AREAS.items()})
    areas.update({f"accumulator_{c}": (floorplan.accumulator_area(c, channels), holes) for c in range(channels)})
    for (target, cell_type), wanted in sorted(placed_types.items()):
        area, area_holes = areas[target]
        sites = 0
        for x0, y0, x1, y1 in split(area, area_holes):
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    sites += sum(1 for bel in tiles.get((x, y), ()) if ctx.getBelType(bel) == cell_type)
        if wanted > sites:
            fail(f"{target} holds {wanted} {cell_type} cells and has {sites} sites")


# the clock of a flip-flop, or of the first flip-flops that a lut drives within three levels, or else of
# the nearest flip-flop that it drives within DEEP_LEVELS levels. without the deeper search the first luts
# of a long cone had no clock and took the band of their unit: in the designated run of f212f59 a bit_clk
# path of the receiver went from the right band 20 rows up into the top band and back (158.08 MHz)
DEEP_LEVELS = 8
DEEP_CELLS = 2000


def cell_clock(cell, depth=3):
    clock = near_clock(cell, depth)
    if clock or cell.type != "TRELLIS_COMB" or depth != 3:
        return clock
    frontier, seen = [cell], {str(cell.name)}
    for _ in range(DEEP_LEVELS):
        if len(seen) > DEEP_CELLS:
            break
        following = []
        for driver in frontier:
            for port in ("F", "OFX"):
                net = port_net(driver, port)
                if net is None:
                    continue
                for user in net.users:
                    if user.cell.type == "TRELLIS_FF":
                        clock_net = port_net(user.cell, "CLK")
                        if clock_net is not None:
                            return clock_net.name
                    elif user.cell.type == "TRELLIS_COMB" and str(user.cell.name) not in seen:
                        seen.add(str(user.cell.name))
                        following.append(user.cell)
        frontier = following
    return ""


def near_clock(cell, depth):
    if cell.type == "TRELLIS_FF":
        net = port_net(cell, "CLK")
        return net.name if net is not None else ""
    if cell.type != "TRELLIS_COMB" or depth == 0:
        return ""
    for port in ("F", "OFX"):
        net = port_net(cell, port)
        if net is None:
            continue
        for user in list(net.users)[:8]:
            clock = near_clock(user.cell, depth - 1)
            if clock:
                return clock
    return ""


# clusters of the packer: carry chains, lut and flip-flop pairs, distributed ram and its luts
def clusters(ctx):
    parent = {name: name for name, _ in items(ctx.cells)}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in items(ctx.cells):
        for port in ("FCO", "F", "OFX", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3"):
            net = port_net(cell, port)
            if net is None:
                continue
            for user in list(net.users):
                linked = (port == "FCO" and user.port == "FCI") or (port in ("F", "OFX") and user.port == "DI") \
                    or (port.startswith("W") and user.cell.type == "TRELLIS_COMB")
                if linked:
                    parent[root(user.cell.name)] = root(name)
    groups = {}
    for name in parent:
        groups.setdefault(root(name), []).append(name)
    return list(groups.values())


# locked nets are found by their pins, never by name: the capture cells' data and clock nets, every net from a
# pll clock output to a pll input (reference chain and any fabric feedback), and the pll output ahead of each
# capture clock buffer. internal feedback from clkintfb is left out.
def locked_nets(ctx):
    cells = capture_cells(ctx)
    nets = set()
    for cell in cells.values():
        for port in ("DI", "M", "CLK"):
            net = port_net(cell, port)
            if net is not None:
                nets.add(net.name)
    for name, cell in items(ctx.cells):
        if cell.type != "EHXPLLL":
            continue
        for port in ("CLKI", "CLKFB"):
            net = port_net(cell, port)
            driver = net.driver if net is not None else None
            if driver is not None and driver.cell is not None and driver.cell.type == "EHXPLLL" \
                    and driver.port in PLL_OUTPUTS:
                nets.add(net.name)
    for name in list(nets):
        driver = ctx.nets[name].driver.cell
        if driver is not None and driver.type == "DCCA":
            nets.add(driver.ports["CLKI"].net.name)
    return sorted(nets)


def driver_pin(net):
    return f"{net.driver.cell.name}.{net.driver.port}" if net.driver.cell is not None else ""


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
    for user in list(net.users):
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
        for user in list(net.users):
            if user.cell.type not in ("TRELLIS_FF", "DP16KD") or user.port in ("CLK", "CLKA", "CLKB"):
                continue
            target = clock_domain(user.cell)
            if target is None or global_source(ctx, target) == global_source(ctx, source):
                continue
            found.append({"net": name, "from": source, "to": target,
                          "sink": f"{user.cell.name}.{user.port}", "delay_ps": delay_ps(ctx, net, user)})
    return found


# the dcc and the global network numbers (from the branch wires G_HPBXnn00) of every buffered clock
def global_networks(ctx):
    found = {}
    for name, net in items(ctx.nets):
        driver = net.driver.cell
        if driver is None or driver.type != "DCCA":
            continue
        networks = sorted({match[1] for wire, _ in items(net.wires) if (match := GLOBAL_BRANCH.search(str(wire)))})
        found[name] = {"dcc": str(driver.bel), "networks": networks}
    if not found:
        fail("no net is driven by a dcc")
    return found


# the flip-flops whose data pins the capture cell drives, found by connection. their routed delays and checks
# are added from the sdf by flow/retiming.py, because nextpnr writes the sdf after this hook, and that script
# fails unless there is exactly one, so the run is not lost here.
def retiming_register(cell):
    output = port_net(cell, "Q")
    registers = [user.cell for user in (list(output.users) if output is not None else [])
                 if user.cell.type == "TRELLIS_FF" and user.port in ("DI", "M")]
    clocks = [port_net(register, "CLK") for register in registers]
    return {"retiming_registers": [register.name for register in registers],
            "retiming_clock_nets": [clock.name if clock is not None else None for clock in clocks]}


# post-route: dumps and routed capture delays
def post_route(ctx):
    config = settings()
    out = config["out"]

    placement = {name: cell.bel for name, cell in items(ctx.cells) if cell.bel is not None}
    with open(os.path.join(out, "placement.json"), "w") as handle:
        json.dump({"image": config["image"], "cells": placement, "partners": shell_lock.partner_bels(ctx),
                   "data_ports": shell_lock.data_ports(ctx)}, handle, indent=0, sort_keys=True)

    lock_nets = locked_nets(ctx)
    routing = {name: shell_lock.shell_route(ctx, ctx.nets[name]) for name in lock_nets}
    drivers = {name: driver_pin(ctx.nets[name]) for name in lock_nets}
    with open(os.path.join(out, "routing.json"), "w") as handle:
        json.dump({"image": config["image"], "nets": routing, "drivers": drivers, "globals": global_networks(ctx)},
                  handle, indent=0, sort_keys=True)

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
                            "clock_net": clock_net.name, "cell": cell.name})
            entries[-1].update(retiming_register(cell))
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
