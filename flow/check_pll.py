#!/usr/bin/env python3
import argparse
import json
import re
import sys

OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
FEEDBACK = {"CLKOP": "CLKOP", "INT_OP": "CLKOP", "USERCLOCK": "CLKOP", "CLKOS": "CLKOS", "INT_OS": "CLKOS",
            "CLKOS2": "CLKOS2", "INT_OS2": "CLKOS2", "CLKOS3": "CLKOS3", "INT_OS3": "CLKOS3"}
STEP = 22.5
REF_90 = 90.0


def number(value):
    if isinstance(value, int):
        return value
    if set(value) <= {"0", "1"}:
        return int(value, 2)
    return int(value)


def text(value):
    return value.strip() if isinstance(value, str) else str(value)


def load(path):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = [m for m in netlist["modules"].values() if not m.get("attributes", {}).get("blackbox")]
    if len(modules) != 1:
        raise SystemExit(f"{path}: expected one module, found {len(modules)}")
    return modules[0]


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(label)
    return names


# output phase in degrees of its own period, after the feedback output is held at the reference phase
def output_phases(cell):
    params = cell["parameters"]
    feedback = FEEDBACK.get(text(params.get("FEEDBK_PATH", "CLKOP")))
    if feedback is None:
        raise SystemExit(f"unsupported FEEDBK_PATH {params.get('FEEDBK_PATH')}")

    def vco_steps(output):
        divider = number(params.get(f"{output}_DIV", 8))
        coarse = number(params.get(f"{output}_CPHASE", 0))
        fine = number(params.get(f"{output}_FPHASE", 0))
        return divider, 8 * (coarse - divider + 1) + fine

    _, feedback_steps = vco_steps(feedback)
    phases = {}
    for output in OUTPUTS:
        divider, steps = vco_steps(output)
        phases[output] = ((steps - feedback_steps) * 360.0 / (8 * divider), divider)
    return phases


def committed_trim(path):
    with open(path) as handle:
        found = re.findall(r"REF_90_STEPS\s*=\s*(\d+)", handle.read())
    if len(found) != 1:
        raise SystemExit(f"{path}: no single REF_90_STEPS")
    return int(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--trim", metavar="SV", help="package with the committed REF_90_STEPS")
    args = parser.parse_args()

    module = load(args.netlist)
    names = net_names(module)
    plls = {name: cell for name, cell in module["cells"].items() if cell["type"] == "EHXPLLL"}
    by_output = {}
    for name, cell in plls.items():
        for output in OUTPUTS:
            for bit in cell["connections"].get(output, []):
                if isinstance(bit, int):
                    by_output[bit] = (name, output)

    # a global buffer passes its pll output on unchanged
    for cell in module["cells"].values():
        if cell["type"] == "DCCA":
            source = cell["connections"]["CLKI"][0]
            if source in by_output:
                by_output[cell["connections"]["CLKO"][0]] = by_output[source]

    # absolute phase of each pll: the phase of the clock net at its reference input
    def reference_phase(name, seen=()):
        if name in seen:
            raise SystemExit(f"reference loop through {name}")
        bit = plls[name]["connections"]["CLKI"][0]
        if bit not in by_output:
            return 0.0
        source, output = by_output[bit]
        phase, _ = output_phases(plls[source])[output]
        return reference_phase(source, seen + (name,)) + phase

    def capture_driver(n):
        label = f"cap_clk[{n}]"
        bits = [bit for bit, labels in names.items()
                if any(net == label or net.endswith("." + label) for net in labels)]
        drivers = [by_output[bit] for bit in bits if bit in by_output]
        return drivers[0] if drivers else None

    # group trim: a reference pll that drives no capture clock may place its output off 90 degrees, to take
    # back the routed delay of the references. a capture pll's own output is never trimmed.
    errors = []
    capture_plls = {driver[0] for driver in map(capture_driver, range(8)) if driver}
    trim = 0.0
    group_b = capture_driver(4)
    source = by_output.get(plls[group_b[0]]["connections"]["CLKI"][0]) if group_b else None
    if source and source[0] not in capture_plls:
        phase, divider = output_phases(plls[source[0]])[source[1]]
        step = 360.0 / (8 * divider)
        steps = round(phase / step)
        if abs(steps * step - phase) > 1e-6:
            errors.append(f"{source[0]} {source[1]} is at {phase:g} degrees, not a whole number of phase steps")
        trim = (phase - REF_90 + 180.0) % 360.0 - 180.0
        print(f"{source[0]} {source[1]} at {steps} steps of {step:g} degrees, trim {trim:+g} degrees "
              f"({trim / 360.0 * 6250.0:+.1f} ps at 160 MHz), taken out of the {group_b[0]} group below")
        if args.trim:
            wanted = committed_trim(args.trim)
            if steps != wanted:
                errors.append(f"{source[0]} {source[1]} is at {steps} steps, {args.trim} sets {wanted}")
    elif args.trim:
        errors.append(f"cap_clk[4] has no trimmed reference pll, {args.trim} cannot apply")

    sampling = []
    for n in range(8):
        label = f"cap_clk[{n}]"
        bits = [bit for bit, labels in names.items()
                if any(net == label or net.endswith("." + label) for net in labels)]
        drivers = [by_output[bit] for bit in bits if bit in by_output]
        if not drivers:
            errors.append(f"{label}: no PLL output drives it")
            continue
        pll, output = drivers[0]
        phase, divider = output_phases(plls[pll])[output]
        removed = trim if group_b and pll == group_b[0] else 0.0
        rise = (reference_phase(pll) + phase - removed) % 360.0
        sampling.append((rise, f"{label} rising", pll, output))
        sampling.append(((rise + 180.0) % 360.0, f"{label} falling", pll, output))

    sampling.sort()
    print(f"{'phase':>8}  clock edge          PLL output")
    for phase, label, pll, output in sampling:
        print(f"{phase:8.3f}  {label:<18}  {pll} {output}")

    wanted = [STEP * k for k in range(16)]
    found = [round(phase, 6) for phase, *_ in sampling]
    if found != wanted:
        errors.append("sampling phases are not 0 to 337.5 degrees in steps of 22.5: "
                      + ", ".join(f"{p:g}" for p in found))
    for phase, label, *_ in sampling:
        instant = int(label[label.index("[") + 1]) + (8 if "falling" in label else 0)
        if abs(phase - STEP * instant) > 1e-6:
            errors.append(f"{label} samples at {phase:g} degrees, instant {instant} needs {STEP * instant:g}")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print("PASS 16 sampling phases, 0 to 337.5 degrees in steps of 22.5")
    return 0


if __name__ == "__main__":
    sys.exit(main())
