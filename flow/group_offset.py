#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PERIOD_PS = 6250.0
STEP_PS = PERIOD_PS / 32
NOMINAL_STEPS = 8
STEPS = 32
PLL_B_INSTANTS = frozenset((4, 5, 6, 7, 12, 13, 14, 15))
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([\d.]+):([\d.]+):([\d.]+)\)")
TERMS = (
    ("pll_a_to_pll_d", "pll_a", "CLKOP", "pll_d", "CLKI", +1, "PLL A CLKOP to PLL D CLKI"),
    ("pll_d_feedback", "pll_d", "CLKOP", "pll_d", "CLKFB", -1, "PLL D feedback"),
    ("ref_90_to_pll_b", "pll_d", "CLKOS", "pll_b", "CLKI", +1, "ref_90 to PLL B CLKI"),
    ("pll_b_feedback", "pll_b", "CLKOP", "pll_b", "CLKFB", -1, "PLL B feedback"),
)


class OffsetError(Exception):
    pass


def fold(value):
    return (value + PERIOD_PS / 2) % PERIOD_PS - PERIOD_PS / 2


def steps_of(pll_d):
    if pll_d["CLKOP_DIV"] != 4 or pll_d["CLKOS_DIV"] != 4:
        raise OffsetError("PLL D outputs must divide the 640 MHz VCO by 4")
    return 8 * (pll_d["CLKOS_CPHASE"] - pll_d["CLKOP_CPHASE"]) + pll_d["CLKOS_FPHASE"] - pll_d["CLKOP_FPHASE"]


def setting(steps):
    return 3 + steps // 8, steps % 8


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as problem:
        raise OffsetError(f"{path}: {problem}") from None


# routed delays, from the post-route hook or from the sdf
def hook_routes(path):
    document = read_json(path)
    routes = {}
    for name, *_ in TERMS:
        entry = document.get("routes", {}).get(name)
        if not entry or not entry.get("pips"):
            raise OffsetError(f"{path}: no route for {name}")
        routes[name] = (float(entry["delay_ps"]), None)
    return routes, steps_of(document["pll_d"]), "post-route hook"


def sdf_routes(path, netlist):
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                if "clocking.pll_" not in line:
                    continue
                match = INTERCONNECT.search(line.replace("\\", ""))
                if match:
                    found[match[1].split(".")[-1], match[2].split(".")[-1]] = (float(match[5]), float(match[3]))
    except OSError as problem:
        raise OffsetError(f"{path}: {problem}") from None
    routes = {}
    for name, source, output, sink, port, *_ in TERMS:
        key = (f"{source}/{output}", f"{sink}/{port}")
        if key not in found:
            raise OffsetError(f"{path}: no route from {key[0]} to {key[1]}")
        routes[name] = found[key]
    if netlist is None:
        raise OffsetError("an sdf carries no PLL settings, give the shell netlist with --netlist")
    return routes, steps_of(netlist_pll_d(netlist)), "sdf"


def netlist_pll_d(path):
    document = read_json(path)
    for module in document.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") == "EHXPLLL" and name.split(".")[-1] == "pll_d":
                params = cell["parameters"]
                return {key: int(str(params[key]), 2 if set(str(params[key])) <= {"0", "1"} else 10)
                        for key in ("CLKOP_CPHASE", "CLKOP_FPHASE", "CLKOS_CPHASE", "CLKOS_FPHASE",
                                    "CLKOP_DIV", "CLKOS_DIV")}
    raise OffsetError(f"{path}: no pll_d cell")


# capture clock routes after the pll, per group
def group_routes(delays, path):
    clocks = delays.get("clocks")
    if not isinstance(clocks, dict) or not delays.get("inputs"):
        raise OffsetError(f"{path}: no clocks or inputs section")
    local = {False: [], True: []}
    included = set()
    for entry in delays["inputs"]:
        for cell in entry["cells"]:
            label = f"cap_clk[{cell['instant'] % 8}]"
            if label not in clocks or clocks[label].get("reference_ps") is None:
                raise OffsetError(f"{path}: no reference delay for {label}")
            reference = float(clocks[label]["reference_ps"])
            group_b = cell["instant"] in PLL_B_INSTANTS
            local[group_b].append(float(cell["clock_ps"]) - reference)
            if group_b:
                included.add(reference)
    if not local[False] or not local[True]:
        raise OffsetError(f"{path}: the capture cells do not cover both PLL groups")
    if len(included) != 1:
        raise OffsetError(f"{path}: the PLL B clocks disagree on their reference delay")
    mean = {group: sum(values) / len(values) for group, values in local.items()}
    return mean[True] - mean[False], included.pop()


def evaluate(routes, group_ps):
    chain = sum(sign * routes[name][0] for name, *_, sign, _ in TERMS)

    def residual(steps):
        return fold(chain + group_ps + (steps - NOMINAL_STEPS) * STEP_PS)

    best = min(range(STEPS), key=lambda steps: (abs(residual(steps)), steps))
    return chain, residual, best


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="routed run with capture_delays.json and group_offset_routes.json or ets.sdf")
    parser.add_argument("--netlist", help="shell netlist, for the PLL D setting when the delays come from an sdf")
    parser.add_argument("--write-trim", metavar="SV", help="write the best PLL D setting to this package file")
    parser.add_argument("--limit", type=float, default=40.0, help="residual budget after the trim, ps")
    args = parser.parse_args(argv)

    run = Path(args.run)
    delays_path = run / "capture_delays.json"
    try:
        delays = read_json(delays_path)
        if (run / "group_offset_routes.json").exists():
            routes, current, source = hook_routes(run / "group_offset_routes.json")
        else:
            routes, current, source = sdf_routes(run / "ets.sdf", args.netlist)
        group_ps, included = group_routes(delays, delays_path)
    except (OffsetError, KeyError, TypeError, ValueError) as problem:
        print(f"FAIL {problem}")
        return 1
    chain, residual, best = evaluate(routes, group_ps)

    print(f"routed delays from the {source} of {run}")
    print(f"{'term':<36} {'ps':>9}")
    for name, *_, sign, label in TERMS:
        print(f"{label:<36} {sign * routes[name][0]:>+9.1f}")
    print(f"{'capture clock routes, B - A':<36} {group_ps:>+9.1f}")
    print(f"{'sum':<36} {chain + group_ps:>+9.1f}")
    print()
    print(f"{'ref_90 setting':<36} {'steps':>5} {'CPHASE':>6} {'FPHASE':>6} {'residual ps':>11}")
    for label, steps in (("nominal, 90 degrees", NOMINAL_STEPS), ("in the routed netlist", current),
                         ("best", best)):
        coarse, fine = setting(steps)
        print(f"{label:<36} {steps:>5} {coarse:>6} {fine:>6} {residual(steps):>+11.1f}")
    if all(low is not None for _, low in routes.values()):
        low = sum(sign * routes[name][1] for name, *_, sign, _ in TERMS)
        print(f"{'best, minimum route delays':<36} {best:>5} {setting(best)[0]:>6} {setting(best)[1]:>6} "
              f"{fold(low + group_ps + (best - NOMINAL_STEPS) * STEP_PS):>+11.1f}")

    delays["group_offset_ps"] = {
        "source": source,
        **{name: round(routes[name][0], 1) for name, *_ in TERMS},
        "reference_chain_ps": round(chain, 1),
        "in_clock_ps": included,
        "group_routes_ps": round(group_ps, 1),
        "ref_90_steps": current,
        "reference_folded_ps": round(fold(chain + (current - NOMINAL_STEPS) * STEP_PS), 1),
        "residual_ps": round(residual(current), 1),
        "untrimmed_residual_ps": round(residual(NOMINAL_STEPS), 1),
        "best_ref_90_steps": best,
        "best_residual_ps": round(residual(best), 1),
    }
    delays_path.write_text(json.dumps(delays, indent=1, sort_keys=True) + "\n")
    print(f"group_offset_ps written to {delays_path}")

    if args.write_trim:
        coarse, fine = setting(best)
        Path(args.write_trim).write_text(
            f"// generated by flow/group_offset.py from {run}, do not edit\n"
            f"// ref_90 at CLKOS_CPHASE {coarse} and CLKOS_FPHASE {fine}, "
            f"routed residual {residual(best):+.1f} ps\n"
            "// the trim offsets routed delays of the PLL reference paths, which an RTL simulation does not\n"
            "// have, so the testbenches build the nominal 90 degrees with ETS_NOMINAL_CLOCKS\n"
            "// a lint of the shell units under another top sees the package unused\n"
            "// verilator lint_off UNUSEDPARAM\n"
            "package ets_clock_trim_pkg;\n"
            "  localparam int NOMINAL_STEPS = 8;\n"
            "`ifdef ETS_NOMINAL_CLOCKS\n"
            "  localparam int REF_90_STEPS = NOMINAL_STEPS;\n"
            "`else\n"
            f"  localparam int REF_90_STEPS = {best};\n"
            "`endif\n"
            "endpackage\n"
            "// verilator lint_on UNUSEDPARAM\n")
        print(f"PLL D setting written to {args.write_trim}")

    if abs(residual(current)) > args.limit:
        print(f"FAIL residual {residual(current):+.1f} ps with the netlist's setting exceeds {args.limit:g} ps")
        return 1
    print(f"PASS residual {residual(current):+.1f} ps within {args.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
