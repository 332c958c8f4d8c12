import json
import sys
from pathlib import Path

OUT = Path(__file__).resolve().parent.parent


def image(name, data=lambda n, j: 0.0, clock=lambda n, j: 0.0, drop=None):
    inputs = []
    for n in range(2):
        cells = []
        for j in range(16):
            if drop == (n, j):
                continue
            base_data = 812.0 + 3.5 * ((5 * j + n) % 7)
            base_clock = 1460.0 + 2.0 * ((3 * j + 2 * n) % 5)
            cells.append({"instant": j, "data_ps": round(base_data + data(n, j), 1),
                          "clock_ps": round(base_clock + clock(n, j), 1),
                          "bel": f"X{4 + j // 4}/Y{60 + 2 * n}/SLICE{'ABCD'[j % 4]}"})
        inputs.append({"input": n, "cells": cells})
    return {"generated": "by tests/cases/model/make_capture_cases.py", "image": name, "inputs": inputs}


def pll_b(value):
    return lambda n, j: value if j in (4, 5, 6, 7, 12, 13, 14, 15) else 0.0


CASES = {
    "good_nominal": (image("A"), image("B", data=lambda n, j: 4.0 * (j % 3), clock=lambda n, j: -3.0)),
    "good_group_offset": (image("A", clock=pll_b(60.0)), image("B", clock=pll_b(52.0))),
    "bad_spread": (image("A", data=lambda n, j: 7.4 * j if n == 1 else 0.0),
                   image("B", data=lambda n, j: 7.4 * j + 2.0 if n == 1 else 0.0)),
    "bad_match": (image("A"), image("B", data=lambda n, j: 26.0 if (n, j) == (0, 5) else 0.0)),
    "bad_dnl": (image("A", clock=pll_b(115.0)), image("B", clock=pll_b(110.0))),
    "bad_offset": (image("A"), image("B", clock=pll_b(210.0))),
    "bad_missing_cell": (image("A"), image("B", drop=(1, 9))),
}


def main():
    for name, pair in CASES.items():
        for document in pair:
            path = OUT / f"capture_{name}_{document['image']}.json"
            path.write_text(json.dumps(document, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
