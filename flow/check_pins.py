#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import package  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# dedicated pins of the clock inputs
CLOCK_PINS = {
    "ref_clk": lambda pin: pin.function == "ULC_GPLL1T_IN" or pin.function == "ULC_GPLL0T_IN",
    "usb_clk": lambda pin: pin.pclk,
    "adc_bit_clk[0]": lambda pin: pin.pclk,
}

# banks each interface may use
INTERFACE_BANKS = {
    "adc_data": (2, 3, 6),
    "adc_frame": (2, 3, 6),
    "adc_bit_clk": (2, 3, 6),
    "trig_in": (7,),
    "adc_encode": (7,),
}


def parse_lpf(path):
    locate, iotype, frequency, vccio = {}, {}, {}, {}
    errors = []
    with open(path) as handle:
        text = handle.read()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            if match[1] in locate:
                errors.append(f"line {number}: {match[1]} located twice")
            locate[match[1]] = match[2]
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);', line)
        if match:
            settings = dict(item.split("=") for item in match[2].split())
            if "IO_TYPE" not in settings:
                errors.append(f"line {number}: IOBUF without IO_TYPE")
            iotype[match[1]] = settings.get("IO_TYPE")
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', line)
        if match:
            frequency[match[1]] = float(match[2])
            continue
        match = re.fullmatch(r"BANK (\d+) VCCIO ([0-9.]+) V;", line)
        if match:
            vccio[int(match[1])] = match[2]
            continue
        errors.append(f"line {number}: not understood: {raw.strip()}")
    return locate, iotype, frequency, vccio, errors


def check(lpf_path, interface_path):
    pins = package.load_pins()
    bits = package.port_bits(package.board_ports(interface_path))
    locate, iotype, frequency, vccio, errors = parse_lpf(lpf_path)
    occupied = {}

    known = {port for port, *_ in bits}
    for port in sorted(set(locate) | set(iotype)):
        if port not in known:
            errors.append(f"{port}: not a board port")

    for port, base, direction, standard in bits:
        if port not in locate:
            errors.append(f"{port}: no pin")
            continue
        name = locate[port]
        if name not in pins:
            errors.append(f"{port}: pin {name} is not in the package")
            continue
        pin = pins[name]
        wanted = package.io_type(standard)
        if iotype.get(port) != wanted:
            errors.append(f"{port}: IO_TYPE {iotype.get(port)}, the interface needs {wanted}")
        bank_supply = vccio.get(pin.bank)
        if bank_supply is None:
            errors.append(f"{port}: bank {pin.bank} has no VCCIO")
        elif iotype.get(port) not in package.LEGAL_STANDARDS.get(bank_supply, set()):
            errors.append(f"{port}: {iotype.get(port)} is illegal in bank {pin.bank} at {bank_supply} V")

        taken = [name]
        if wanted == "LVDS":
            if pin.bank not in package.SIDE_BANKS:
                errors.append(f"{port}: LVDS in bank {pin.bank}, not on the left or right side")
            if not pin.true_pin:
                errors.append(f"{port}: pin {name} is the complement of its pair")
            if pin.partner is None:
                errors.append(f"{port}: pin {name} has no bonded partner, the pair is incomplete")
            else:
                taken.append(pin.partner.name)
            if direction == "out" and pin.pio != "A":
                errors.append(f"{port}: LVDS output on a {pin.pair} pair, a true driver needs A/B")
        elif pin.bank not in package.TOP_BOTTOM_BANKS:
            errors.append(f"{port}: single-ended port in bank {pin.bank}, not on the top or bottom")

        for used in taken:
            if used in occupied:
                errors.append(f"{port}: pin {used} is already used by {occupied[used]}")
            occupied[used] = port

        if port in CLOCK_PINS and not CLOCK_PINS[port](pin):
            errors.append(f"{port}: pin {name} ({pin.function or 'no function'}) is not its dedicated clock pin")
        if base in INTERFACE_BANKS and pin.bank not in INTERFACE_BANKS[base]:
            errors.append(f"{port}: bank {pin.bank}, the interface belongs in {INTERFACE_BANKS[base]}")
        if pin.bank == 8 and pin.flash:
            errors.append(f"{port}: pin {name} ({pin.function}) is wired to the configuration flash")

    for port in CLOCK_PINS:
        if port in known and port not in frequency:
            errors.append(f"{port}: no FREQUENCY")
    for bank, supply in vccio.items():
        if package.BANK_VCCIO.get(bank) != supply:
            errors.append(f"bank {bank}: VCCIO {supply} V, the board supplies {package.BANK_VCCIO.get(bank)} V")
    return bits, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf", nargs="?", default=os.path.join(ROOT, "constraints", "ets.lpf"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    args = parser.parse_args()
    if not os.path.exists(args.lpf):
        print(f"FAIL {args.lpf}: file not found")
        return 1
    bits, errors = check(args.lpf, args.interface)
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print(f"FAIL {args.lpf}: {len(errors)} errors")
        return 1
    print(f"PASS {args.lpf}: {len(bits)} port bits pinned and legal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
