import json
import shutil
from pathlib import Path

OUT = Path(__file__).resolve().parent
GENERATED = "by tests/cases/retiming/make_retiming_cases.py"
PLL_B = (4, 5, 6, 7, 12, 13, 14, 15)
IN_CLOCK = 14000.0
SETUP_PS = 60.0
HOLD_PS = 10.0


# release 1.1: cells 0 to 8 on the next rising edge of cap_clk[0], 9 to 15 on its falling edge
def direct(j):
    return (0, "rising") if j <= 8 else (0, "falling")


# tap retimer: PLL B cells first on cap_clk[4], 4 to 7 at its falling edge and 12 to 15 at its rising edge
def tap(j):
    if j in PLL_B:
        return (4, "falling") if j < 8 else (4, "rising")
    return direct(j)


def image(name, register_of, b_data_ps=1150.0):
    inputs = []
    for n in range(2):
        cells = []
        for j in range(16):
            clock, edge = register_of(j)
            data_max = (b_data_ps if j in PLL_B else 950.0) + 17.0 * ((3 * j + n) % 7)
            cells.append({
                "instant": j, "data_ps": round(812.0 + 1.5 * ((5 * j + n) % 7), 1),
                "clock_ps": 150.0 + 1.0 * ((3 * j + 2 * n) % 5) + (IN_CLOCK if j in PLL_B else 0.0),
                "bel": f"X{4 + j // 4}/Y{60 + 2 * n}/SLICE{'ABCD'[j % 4]}",
                "cell": f"input{n}.cell{j}",
                "retiming": {"register": f"input{n}.retime{j}", "clock": f"cap_clk[{clock}]", "edge": edge,
                             "instant": clock + (8 if edge == "falling" else 0), "port": "M",
                             "data_min_ps": round(0.78 * data_max, 1), "data_max_ps": round(data_max, 1),
                             "clock_min_ps": 0.0, "clock_max_ps": 0.0, "launch_min_ps": 0.0, "launch_max_ps": 0.0,
                             "setup_ps": SETUP_PS, "hold_ps": HOLD_PS}})
        inputs.append({"input": n, "cells": cells})
    chain_min, chain_max = 12500.0, 12600.0
    return {"generated": GENERATED, "image": name, "inputs": inputs,
            "clocks": {f"cap_clk[{k}]": {"reference_ps": IN_CLOCK if k >= 4 else 0.0} for k in range(8)},
            "group_offset_ps": {"chain_min_ps": chain_min, "chain_max_ps": chain_max, "phase_c_ps": 0.0,
                                "phase_d_ps": 1562.5, "in_clock_ps": IN_CLOCK, "group_routes_ps": 0.0,
                                "reference_offset_ps": (chain_max + 3125.0) % 6250.0 - 3125.0}}


def write(case, register_of, **options):
    for name in "AB":
        folder = OUT / case / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "capture_delays.json").write_text(json.dumps(image(name, register_of, **options), indent=1) + "\n")


def main():
    for old in OUT.iterdir():
        if old.is_dir():
            shutil.rmtree(old)
    write("direct", direct)
    write("tap", tap)
    # a PLL B route longer than its hop: every PLL B cell misses its edge at the calibrated offset
    write("bad_route", direct, b_data_ps=5600.0)


if __name__ == "__main__":
    main()
