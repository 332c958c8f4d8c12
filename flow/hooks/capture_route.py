import heapq
import json
import os
import re
import sys

import nextpnrpy_ecp5 as nextpnr

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "constraints"))
import floorplan  # noqa: E402

ROUTES = os.environ.get("ETS_CAPTURE_ROUTES", os.path.join(ROOT, "constraints", "capture_routes.json"))
STRENGTH = nextpnr.STRENGTH_LOCKED
TILE = re.compile(r"^X(\d+)/Y(\d+)/")
GLOBAL_WIRES = ("G_", "HPBX", "VPTX", "HPRX", "ECLK", "DCC", "PCLK")


def fail(message):
    raise RuntimeError(message)


def pad_bel(ctx, port):
    pad = ctx.cells[port + "$tr_io"]
    return pad.bel or str(pad.attrs["BEL"])


def pad_wire(ctx, port):
    return ctx.getBelPinWire(pad_bel(ctx, port), "O")


def delay_ps(ctx, pip):
    return ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay()) * 1000.0


# pre-route: bind the fixed capture routes
def bind(ctx, cells):
    with open(ROUTES) as handle:
        table = json.load(handle)
    for n, port in floorplan.CAPTURE_INPUTS.items():
        entry = table["inputs"][str(n)]
        if entry["pad"] != port:
            fail(f"capture route {n} was made for {entry['pad']}, not {port}")
        net = cells[(n, 0)].ports["M"].net
        if net is None:
            fail(f"capture cell {n}.0 has no net on M")
        source = pad_wire(ctx, port)
        if entry["source"] != source:
            fail(f"capture route of {port} starts at {entry['source']}, the pad drives {source}")
        reached = {source}
        for wire, pip in entry["route"]:
            if ctx.getPipSrcWire(pip) not in reached or ctx.getPipDstWire(pip) != wire:
                fail(f"capture route of {port} is broken at {pip}")
            reached.add(wire)
        for j in range(16):
            cell = cells[(n, j)]
            bel = floorplan.CAPTURE_BELS[(n, j)]
            if entry["bels"][j] != bel:
                fail(f"capture route of {port} was made for {entry['bels'][j]} as cell {n}.{j}, "
                     f"the floorplan has {bel}")
            if cell.bel != bel:
                fail(f"capture cell {n}.{j} is at {cell.bel}, the floorplan has {bel}")
            if cell.ports["M"].net is None or cell.ports["M"].net.name != net.name:
                fail(f"capture cell {n}.{j} is not driven by {net.name} on M")
            if ctx.getBelPinWire(bel, "M") not in reached:
                fail(f"capture route of {port} misses cell {n}.{j} at {bel}")
        for wire, pip in [(source, "")] + entry["route"]:
            bound = ctx.getBoundWireNet(wire)
            if bound is not None and bound.name != net.name:
                fail(f"{wire} of the capture route of {port} is taken by {bound.name}")
        if ctx.getBoundWireNet(source) is None:
            ctx.bindWire(source, net, STRENGTH)
        for wire, pip in entry["route"]:
            ctx.bindPip(pip, net, STRENGTH)


# search: shortest-path tree from each pad
def shortest_paths(ctx, source, blocked, limit):
    x_max, y_min, y_max = limit
    best = {source: 0.0}
    parent = {}
    queue = [(0.0, source)]
    while queue:
        delay, wire = heapq.heappop(queue)
        if delay > best[wire]:
            continue
        for pip in ctx.getPipsDownhill(wire):
            target = ctx.getPipDstWire(pip)
            tile = TILE.match(target)
            if target in blocked or tile is None or any(k in target.split("/")[-1] for k in GLOBAL_WIRES):
                continue
            if int(tile[1]) > x_max or not y_min <= int(tile[2]) <= y_max:
                continue
            arrival = delay + delay_ps(ctx, pip)
            if arrival < best.get(target, 1e18):
                best[target] = arrival
                parent[target] = pip
                heapq.heappush(queue, (arrival, target))
    return best, parent


def pick_tiles(ctx, arrivals, taken, pad_row, width):
    tiles = {}
    for bel, delay in arrivals.items():
        location = ctx.getBelLocation(bel)
        if (location.x, location.y) not in taken:
            tiles.setdefault((location.x, location.y), []).append((delay, bel))
    best = None
    for low in sorted({d for ffs in tiles.values() for d, _ in ffs}):
        fit = []
        for tile, ffs in tiles.items():
            inside = [f for f in ffs if low <= f[0] <= low + width]
            if inside:
                fit.append((tile[0] + abs(tile[1] - pad_row), tile, min(inside)))
        if len(fit) >= 16:
            fit.sort()
            score = sum(f[0] for f in fit[:16])
            if best is None or score < best[0]:
                best = (score, fit[:16])
    if best is None:
        return None
    return sorted(best[1], key=lambda f: f[1])


def tree_route(ctx, parent, source, wires):
    pips = set()
    for wire in wires:
        while wire != source:
            pips.add(parent[wire])
            wire = ctx.getPipSrcWire(parent[wire])

    # pips in tree order, so each wire is reached before the pips it feeds
    children = {}
    for pip in pips:
        children.setdefault(ctx.getPipSrcWire(pip), []).append(pip)
    route, stack = [], [source]
    while stack:
        for pip in sorted(children.get(stack.pop(), [])):
            route.append(pip)
            stack.append(ctx.getPipDstWire(pip))
    return route


def measure(ctx, net, source, route, wires):
    # pip delays grow with the pips bound on their source wire, so the tree is bound before it is timed
    ctx.bindWire(source, net, STRENGTH)
    for pip in route:
        ctx.bindPip(pip, net, STRENGTH)
    feeding = {ctx.getPipDstWire(pip): pip for pip in route}
    arrivals = []
    for wire in wires:
        total = 0.0
        while wire != source:
            total += delay_ps(ctx, feeding[wire])
            wire = ctx.getPipSrcWire(feeding[wire])
        arrivals.append(round(total, 1))
    return arrivals


def release(ctx, source, route):
    for pip in route:
        ctx.unbindPip(pip)
    ctx.unbindWire(source)


def candidate(ctx, order, width, first, sinks, limit):
    result, blocked, taken = {}, set(), set()
    for n in order:
        port = floorplan.CAPTURE_INPUTS[n]
        source = pad_wire(ctx, port)
        best, parent = first if not blocked else shortest_paths(ctx, source, blocked, limit)
        arrivals = {bel: best[wire] for bel, wire in sinks.items() if wire in best}
        pad_row = ctx.getBelLocation(pad_bel(ctx, port)).y
        chosen = pick_tiles(ctx, arrivals, taken, pad_row, width)
        if chosen is None:
            return None
        bels = [bel for _, _, (_, bel) in chosen]
        taken |= {tile for _, tile, _ in chosen}
        route = tree_route(ctx, parent, source, [sinks[bel] for bel in bels])
        blocked |= {source} | {ctx.getPipDstWire(pip) for pip in route}
        result[n] = {"pad": port, "source": source, "bels": bels, "pips": route,
                     "score": sum(score for score, _, _ in chosen)}
    for n, entry in result.items():
        net = ctx.nets[ctx.cells[entry["pad"] + "$tr_io"].ports["O"].net.name]
        entry["arrival_ps"] = measure(ctx, net, entry["source"], entry["pips"], [sinks[bel] for bel in entry["bels"]])
    for entry in result.values():
        release(ctx, entry["source"], entry["pips"])
    return result


def search(ctx):
    limit = (14, 16, 50)
    x_max, y_min, y_max = floorplan.CAPTURE_AREA
    sinks = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if ctx.getBelType(bel) == "TRELLIS_FF" and location.x <= x_max and y_min <= location.y <= y_max:
            sinks[bel] = ctx.getBelPinWire(bel, "M")

    # one capture cell per tile, because nextpnr allows a single clock net and edge per tile
    runs = []
    for order in ((0, 1), (1, 0)):
        first = shortest_paths(ctx, pad_wire(ctx, floorplan.CAPTURE_INPUTS[order[0]]), set(), limit)
        for width in (4, 6, 10, 14):
            result = candidate(ctx, order, width, first, sinks, limit)
            if result is None:
                print(f"capture search: order {order} window {width} ps, fewer than 16 tiles", flush=True)
                continue
            spreads = [max(e["arrival_ps"]) - min(e["arrival_ps"]) for e in result.values()]
            print(f"capture search: order {order} window {width} ps, spreads "
                  + ", ".join(f"{s:.1f}" for s in spreads) + " ps", flush=True)
            runs.append((round(max(spreads), 1), sum(e["score"] for e in result.values()), order, width, result))
    if not runs:
        fail("capture search found no cluster")
    spread, _, order, width, result = min(runs, key=lambda run: run[:2])

    table = {"generated_by": "flow/hooks/capture_route.py", "order": list(order), "window_ps": width,
             "spread_ps": spread, "inputs": {}}
    for n, entry in sorted(result.items()):
        table["inputs"][str(n)] = {"pad": entry["pad"], "source": entry["source"],
                                   "bels": entry["bels"], "arrival_ps": entry["arrival_ps"],
                                   "route": [[ctx.getPipDstWire(pip), pip] for pip in entry["pips"]]}
    with open(os.environ["ETS_CAPTURE_OUT"], "w") as handle:
        json.dump(table, handle, indent=0)
    raise SystemExit(0)


if "ctx" in globals() and os.environ.get("ETS_CAPTURE_OUT"):
    search(ctx)  # noqa: F821
