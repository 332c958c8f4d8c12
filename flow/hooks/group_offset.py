import json
import os

CONNECTIONS = (
    ("pll_a_to_pll_d", "pll_a", "CLKOP", "pll_d", "CLKI"),
    ("pll_d_feedback", "pll_d", "CLKOP", "pll_d", "CLKFB"),
    ("ref_90_to_pll_b", "pll_d", "CLKOS", "pll_b", "CLKI"),
    ("pll_b_feedback", "pll_b", "CLKOP", "pll_b", "CLKFB"),
)
PHASES = ("CLKOP_CPHASE", "CLKOP_FPHASE", "CLKOS_CPHASE", "CLKOS_FPHASE", "CLKOP_DIV", "CLKOS_DIV")


def fail(message):
    raise RuntimeError(message)


def find_pll(ctx, key):
    found = []
    for item in list(ctx.cells):
        if item.second.type == "EHXPLLL" and item.first.endswith("." + key):
            found.append(item.second)
    if len(found) != 1:
        fail(f"group offset: {len(found)} PLL cells named {key}")
    return found[0]


def number(value):
    text = str(value).strip()
    if text and set(text) <= {"0", "1"} and len(text) > 8:
        return int(text, 2)
    return int(text)


# walk each sink back to the driver, so that a partly routed net is caught rather than estimated
def traced_route(ctx, net, user):
    wires = {}
    for item in list(net.wires):
        wires[str(item.first)] = item.second.pip
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))
    wire = str(ctx.getBelPinWire(user.cell.bel, user.port))
    pips = []
    while wire != source:
        if wire not in wires:
            return None
        pip = wires[wire]
        if not pip:
            return None
        pips.append(str(pip))
        wire = str(ctx.getPipSrcWire(pip))
    return pips[::-1]


def connection(ctx, plls, source, output, sink, port):
    driver, target = plls[source], plls[sink]
    net = target.ports[port].net
    if net is None:
        fail(f"group offset: {target.name}.{port} is not connected")
    if net.driver.cell is None or net.driver.cell.name != driver.name or net.driver.port != output:
        fail(f"group offset: {target.name}.{port} is not driven by {driver.name}.{output}")
    users = []
    for user in net.users:
        if user.cell.name == target.name and user.port == port:
            users.append(user)
    if len(users) != 1:
        fail(f"group offset: {target.name}.{port} is not a user of {net.name}")
    pips = traced_route(ctx, net, users[0])
    if pips is None:
        fail(f"group offset: {net.name} is not routed to {target.name}.{port}")
    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, users[0])) * 1000.0
    return {"net": net.name, "from": f"{driver.name}/{output}", "to": f"{target.name}/{port}",
            "delay_ps": round(delay, 1), "pips": pips}


def report(ctx, out):
    plls = {key: find_pll(ctx, key) for key in ("pll_a", "pll_b", "pll_d")}
    routes = {name: connection(ctx, plls, *ends) for name, *ends in CONNECTIONS}
    params = {}
    for item in list(plls["pll_d"].params):
        params[item.first] = str(item.second)
    missing = [name for name in PHASES if name not in params]
    if missing:
        fail("group offset: pll_d has no " + ", ".join(missing))
    result = {"routes": routes,
              "pll_d": {name: number(params[name]) for name in PHASES},
              "sites": {key: cell.bel for key, cell in plls.items()}}
    with open(os.path.join(out, "group_offset_routes.json"), "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
