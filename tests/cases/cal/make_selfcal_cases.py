import json
import shutil
from pathlib import Path

OUT = Path(__file__).resolve().parent
GENERATED = "by tests/cases/cal/make_selfcal_cases.py"
PLL_B = (4, 5, 6, 7, 12, 13, 14, 15)
IN_CLOCK = 14000.0


def image(name, chain_min, chain_max, group=True, reference=None):
    inputs = []
    for n in range(2):
        cells = []
        for j in range(16):
            clock = 150.0 + 1.0 * ((3 * j + 2 * n) % 5) + (IN_CLOCK if j in PLL_B else 0.0)
            cells.append({"instant": j, "data_ps": round(812.0 + 1.5 * ((5 * j + n) % 7), 1), "clock_ps": clock,
                          "bel": f"X{4 + j // 4}/Y{60 + 2 * n}/SLICE{'ABCD'[j % 4]}"})
        inputs.append({"input": n, "cells": cells})
    document = {"generated": GENERATED, "image": name, "inputs": inputs,
                "clocks": {f"cap_clk[{k}]": {"reference_ps": IN_CLOCK if k >= 4 else 0.0} for k in range(8)}}
    if group:
        folded = (chain_max + 3125.0) % 6250.0 - 3125.0
        document["group_offset_ps"] = {
            "chain_min_ps": chain_min, "chain_max_ps": chain_max, "phase_c_ps": 0.0, "phase_d_ps": 1562.5,
            "in_clock_ps": IN_CLOCK, "group_routes_ps": 0.0,
            "reference_offset_ps": folded if reference is None else reference}
    return document


def write(case, **options):
    for name in "AB":
        folder = OUT / case / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "capture_delays.json").write_text(json.dumps(image(name, **options), indent=1) + "\n")


def main():
    for old in OUT.glob("selfcal_*"):
        if old.is_dir():
            shutil.rmtree(old)
    write("selfcal_good", chain_min=12500.0, chain_max=12600.0)
    write("selfcal_bad_spread", chain_min=13107.0, chain_max=14547.0)
    write("selfcal_bad_group", chain_min=12500.0, chain_max=12600.0, group=False)
    write("selfcal_bad_reference", chain_min=12500.0, chain_max=12600.0, reference=-400.0)
    (OUT / "selfcal_trim.json").write_text(json.dumps(
        {"generated": GENERATED, "run": "selfcal cases", "trim_c": 39, "trim_d": 1}, indent=1) + "\n")


if __name__ == "__main__":
    main()
