import json
import os
import re

TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
IODB = os.path.join(TRELLIS, "ECP5", "LFE5U-85F", "iodb.json")
PACKAGE = "CABGA381"

SIDE_BANKS = (2, 3, 6, 7)
TOP_BOTTOM_BANKS = (0, 1, 8)
BANK_VCCIO = {0: "3.3", 1: "3.3", 8: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}

# standards a bank accepts at its VCCIO
LEGAL_STANDARDS = {
    "3.3": {"LVCMOS33"},
    "2.5": {"LVCMOS25", "LVDS"},
}

# pins wired to the configuration flash, quad mode included
FLASH_FUNCTIONS = ("D0/MOSI", "D1/MISO", "CSSPIN", "D2/", "D3/")


class Pin:
    def __init__(self, name, col, row, pio, bank, function):
        self.name = name
        self.col = col
        self.row = row
        self.pio = pio
        self.bank = bank
        self.function = function
        self.partner = None

    @property
    def true_pin(self):
        return self.pio in "AC"

    @property
    def pair(self):
        return "AB" if self.pio in "AB" else "CD"

    @property
    def flash(self):
        return any(key in self.function for key in FLASH_FUNCTIONS)

    @property
    def pclk(self):
        return bool(re.match(r"PCLKT\d_\d", self.function))


def load_pins(path=IODB):
    if not os.path.exists(path):
        raise SystemExit(f"package database not found: {path}")
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, place in database["packages"][PACKAGE].items():
        meta = metadata[(place["col"], place["row"], place["pio"])]
        pins[name] = Pin(name, place["col"], place["row"], place["pio"], meta["bank"],
                         meta.get("function", ""))
    by_site = {(p.col, p.row, p.pio): p for p in pins.values()}
    complement = {"A": "B", "B": "A", "C": "D", "D": "C"}
    for pin in pins.values():
        pin.partner = by_site.get((pin.col, pin.row, complement[pin.pio]))
    return pins


def board_ports(interface_path):
    """Board ports of the interface manual as (name, direction, width, standard)."""
    if not os.path.exists(interface_path):
        raise SystemExit(f"interface manual not found: {interface_path}")
    ports = []
    in_table = False
    with open(interface_path) as handle:
        for line in handle:
            if line.startswith("Board ports"):
                in_table = True
                continue
            if in_table and line.startswith("ADC timing"):
                break
            match = re.match(r"^([a-z][a-z0-9_]*)\s+(in|out|inout)\s+(\d+)\s+(LVDS25|LVCMOS33)\b", line)
            if in_table and match:
                ports.append((match[1], match[2], int(match[3]), match[4]))
    if not ports:
        raise SystemExit(f"no board port table found in {interface_path}")
    return ports


def port_bits(ports):
    bits = []
    for name, direction, width, standard in ports:
        if width == 1:
            bits.append((name, name, direction, standard))
        else:
            for index in range(width):
                bits.append((f"{name}[{index}]", name, direction, standard))
    return bits


def io_type(standard):
    return "LVDS" if standard == "LVDS25" else standard
