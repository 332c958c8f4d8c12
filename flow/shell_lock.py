import hashlib
import json
import re

import nextpnrpy_ecp5 as nextpnr

LOCKED = nextpnr.STRENGTH_LOCKED
LOGIC_BEL = re.compile(r"^(X\d+/Y\d+/SLICE[A-D])\.(K|FF)([01])$")


def items(mapping):
    return [(item.first, item.second) for item in list(mapping)]


def port_net(cell, port):
    if port in [p.first for p in list(cell.ports)]:
        return cell.ports[port].net
    return None


def is_shell(name):
    return name.startswith("shell.") or name.startswith("$gbuf$shell.")


def fail(message):
    raise RuntimeError(message)


def file_hash(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def load(path, shell_json):
    with open(path) as handle:
        lock = json.load(handle)
    if lock.get("shell_netlist") != file_hash(shell_json):
        fail(f"{path} was made from another shell netlist, run the designated run again")
    return lock


# cluster partners
def carry_previous(cell):
    net = port_net(cell, "FCI")
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
        return None
    return net.driver.cell


def carry_next(cell):
    net = port_net(cell, "FCO")
    if net is None:
        return None
    for user in net.users:
        if user.port == "FCI" and user.cell.type == "TRELLIS_COMB":
            return user.cell
    return None


def paired_lut(flipflop):
    net = port_net(flipflop, "DI")
    if net is None or net.driver.cell is None:
        return None
    if net.driver.cell.type != "TRELLIS_COMB" or net.driver.port != "F":
        return None
    return net.driver.cell


def paired_flipflop(lut):
    net = port_net(lut, "F")
    if net is None:
        return None
    for user in net.users:
        if user.port == "DI" and user.cell.type == "TRELLIS_FF":
            return user.cell
    return None


def carry_partners(ctx):
    found = {}
    for name, cell in items(ctx.cells):
        if not is_shell(name) or cell.type != "TRELLIS_COMB":
            continue
        for direction, step in (("carry_in", carry_previous), ("carry_out", carry_next)):
            other = step(cell)
            count = 0
            while other is not None and not is_shell(other.name):
                count += 1
                found[f"{direction}:{count}:{name}"] = other
                other = step(other)
    return found


# the packer numbers its carry feed cells ($nextpnr_CCU2C_<n>) over the whole design, so one feed cell
# has another name in each image. partners are keyed by the shell cell they join and never by name.
def partners(ctx):
    found = carry_partners(ctx)
    in_carry = {cell.name for cell in found.values()}
    for name, cell in items(ctx.cells):
        if not is_shell(name):
            continue
        if cell.type == "TRELLIS_COMB":
            flipflop = paired_flipflop(cell)
            if flipflop is not None and not is_shell(flipflop.name):
                found["flipflop:" + name] = flipflop
        elif cell.type == "TRELLIS_FF":
            lut = paired_lut(cell)
            if lut is None or is_shell(lut.name) or lut.name in in_carry:
                continue
            if carry_previous(lut) is not None or carry_next(lut) is not None:
                fail(f"shell flip-flop {name} is packed into the core carry chain of {lut.name}")
            found["lut:" + name] = lut
    return found


def slice_neighbour(bel, kind):
    match = LOGIC_BEL.match(bel)
    if match is None:
        fail(f"{bel} is not a slice bel")
    return f"{match[1]}.{kind}{match[3]}"


def partner_bel(key, lock):
    if key in lock["partners"]:
        return lock["partners"][key]
    kind, shell_cell = key.split(":", 1)
    if kind == "lut":
        return slice_neighbour(lock["cells"][shell_cell], "K")
    if kind == "flipflop":
        return slice_neighbour(lock["cells"][shell_cell], "FF")
    fail(f"{key} is not in the placement lock")


def placement_targets(ctx, lock):
    wanted = lock["cells"]
    present = {name: cell for name, cell in items(ctx.cells) if is_shell(name)}
    stale = sorted(set(present) ^ set(wanted))
    if stale:
        fail(f"shell cells differ from the placement lock: {stale[:5]} ({len(stale)} in all)")
    found = partners(ctx)
    carries = set(carry_partners(ctx))
    if carries != set(lock["partners"]):
        odd = sorted(carries ^ set(lock["partners"]))
        fail(f"carry feed cells differ from the placement lock: {odd[:5]} ({len(odd)} in all)")

    targets = {name: (cell, wanted[name]) for name, cell in present.items()}
    for key, cell in sorted(found.items()):
        bel = partner_bel(key, lock)
        if cell.name in targets and targets[cell.name][1] != bel:
            fail(f"{cell.name} is wanted at {targets[cell.name][1]} and at {bel} ({key})")
        targets[cell.name] = (cell, bel)
    return targets


# the d input of a flip-flop comes over di from the lut of its own slice, or over m from the fabric
def data_port(cell):
    for port in ("DI", "M"):
        if port_net(cell, port) is not None:
            return port
    return ""


def data_ports(ctx):
    return {name: data_port(cell) for name, cell in items(ctx.cells) if is_shell(name) and cell.type == "TRELLIS_FF"}


# the packer gives the di path of a lut that drives several flip-flops to one of them, and its choice depends
# on the whole design, so it can differ between the images. a flip-flop left on di away from its lut cannot be
# routed, because di is reached only from the lut output of its own slice. every shell flip-flop is therefore
# put back on the port that it had in the designated run.
def align_data_ports(ctx, lock):
    wanted = lock.get("data_ports")
    if wanted is None:
        fail("the placement lock has no data_ports section, run the designated run again")
    moved = 0
    for name, port in sorted(data_ports(ctx).items()):
        target = wanted.get(name)
        if target is None:
            fail(f"{name} has no data port in the placement lock")
        if port == target:
            continue
        if not port or not target:
            fail(f"{name} takes its d input over '{port}', the lock has '{target}'")
        cell = ctx.cells[name]
        net = port_net(cell, port)
        ctx.disconnectPort(name, port)
        if target not in [item.first for item in list(cell.ports)]:
            cell.addInput(target)
        ctx.connectPort(net.name, name, target)
        moved += 1
    return moved


# pre-place: bind the shell and its partners
def bind(ctx, lock):
    moved = align_data_ports(ctx, lock)
    print(f"placement lock: {moved} shell flip-flops moved to the d input port of the lock")
    targets = placement_targets(ctx, lock)
    owners = {}
    for name, (cell, bel) in targets.items():
        if bel in owners:
            fail(f"{bel} is wanted by {owners[bel]} and {name}")
        owners[bel] = name

    for name, (cell, bel) in sorted(targets.items()):
        if cell.bel is not None:
            if str(cell.bel) != bel:
                fail(f"{name} was placed at {cell.bel} before the lock, the lock has {bel}")
            continue
        holder = ctx.getBoundBelCell(bel)
        if holder is not None:
            fail(f"{bel} is held by {holder.name}, the lock wants {name} there")
        ctx.bindBel(bel, cell, LOCKED)

    # the other clocks' buffers keep the dccs of the designated run, so every clock takes the same
    # global route in both images
    for name, bel in sorted(clock_buffers(ctx, lock).items()):
        cell = ctx.cells[name]
        if cell.bel is not None:
            if str(cell.bel) != bel:
                fail(f"{name} was placed at {cell.bel} before the lock, the lock has {bel}")
            continue
        holder = ctx.getBoundBelCell(bel)
        if holder is not None:
            fail(f"{bel} is held by {holder.name}, the lock wants {name} there")
        ctx.bindBel(bel, cell, LOCKED)

    # shell bels repeat a placement that nextpnr has checked once, so only the partner bels are checked
    partner_names = {cell.name for cell in partners(ctx).values()}
    invalid = sorted({bel for name, (_, bel) in targets.items()
                      if name in partner_names and not ctx.isBelLocationValid(bel, False)})
    if invalid:
        fail(f"{len(invalid)} bels of cells tied to the shell are not valid, first {invalid[:5]}")
    return len(targets)


def clock_buffers(ctx, lock):
    if "clock_buffers" not in lock:
        fail("the placement lock has no clock_buffers section, run the designated run again")
    wanted = lock["clock_buffers"]
    present = {name for name, _ in items(ctx.cells) if name.startswith("$gbuf$") and not is_shell(name)}
    if present != set(wanted):
        odd = sorted(present ^ set(wanted))
        fail(f"clock buffers differ from the placement lock: {odd[:5]}")
    return wanted


# pre-route: nothing locked may have moved
def check_placement(ctx, lock):
    targets = placement_targets(ctx, lock)
    targets.update({name: (ctx.cells[name], bel) for name, bel in clock_buffers(ctx, lock).items()})
    moved = sorted(name for name, (cell, bel) in targets.items() if cell.bel is None or str(cell.bel) != bel)
    if moved:
        fail(f"{len(moved)} locked cells left their bel during placement, first {moved[:5]}")
    return len(targets)


def partner_bels(ctx):
    return {key: str(cell.bel) for key, cell in carry_partners(ctx).items()}


# routing lock
# branches to core cells are left out, because the core differs between the images
def shell_route(ctx, net):
    wires = {str(wire): info.pip for wire, info in items(net.wires)}
    route = {}
    for user in net.users:
        if not is_shell(user.cell.name):
            continue
        wire = str(ctx.getBelPinWire(user.cell.bel, user.port))
        while wire not in route:
            if wire not in wires:
                fail(f"{net.name} is not routed to {user.cell.name}.{user.port}")
            pip = wires[wire]
            route[wire] = str(pip) if pip else ""
            if not pip:
                break
            wire = str(ctx.getPipSrcWire(pip))
    return sorted(([wire, pip] for wire, pip in route.items()), key=lambda entry: (entry[1] != "", entry[0]))


# a locked net is found by its driver pin, so that a renamed net keeps its route. the names of the design are
# read once per lock, because the routing lock holds thousands of nets
def design_names(ctx):
    return {item.first for item in list(ctx.cells)}, {item.first for item in list(ctx.nets)}


def locked_net(ctx, name, driver, names=None):
    cells, nets = names if names is not None else design_names(ctx)
    if driver:
        cell_name, port = driver.rsplit(".", 1)
        cell = ctx.cells[cell_name] if cell_name in cells else None
        net = port_net(cell, port) if cell is not None else None
        if net is None:
            fail(f"locked net {name}: its driver {driver} is not in the design")
        return net
    if name not in nets:
        fail(f"locked net {name} is not in the design")
    return ctx.nets[name]


def bind_routes(ctx, lock):
    drivers = lock.get("drivers", {})
    names = design_names(ctx)
    for name, route in sorted(lock["nets"].items()):
        net = locked_net(ctx, name, drivers.get(name, ""), names)
        for wire, pip in route:
            if pip:
                ctx.bindPip(pip, net, LOCKED)
            else:
                ctx.bindWire(wire, net, LOCKED)
    return len(lock["nets"])
