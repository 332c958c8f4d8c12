# floorplan of the 85k die, in tile coordinates (x 0 to 126, y 0 to 95)

# pll sites
PLL_SITES = {
    "pll_a": "X1/Y4/EHXPLL_UL",
    "pll_b": "X2/Y94/EHXPLL_LL",
    "pll_c": "X125/Y4/EHXPLL_UR",
    "pll_d": "X124/Y94/EHXPLL_LR",
}

# core area, inclusive (x0, y0, x1, y1); the shell takes the frame around it
CORE_AREA = (26, 16, 112, 93)

# capture clusters: 16 capture cells in the four tiles nearest their pad, each in a slice of its own.
# a tile takes two clock nets, one per slice pair, so both edges of one capture clock share a pair.
CAPTURE_INPUTS = {0: "trig_in[0]", 1: "trig_in[1]"}
CAPTURE_SLICES = {"A": 0, "B": 8, "C": 1, "D": 9}


def in_core_area(x, y):
    x0, y0, x1, y1 = CORE_AREA
    return x0 <= x <= x1 and y0 <= y <= y1


def capture_bels(pad_x, pad_y, taken, has_slices):
    tiles = [(x, y) for x in range(pad_x + 2, pad_x + 8) for y in range(pad_y - 6, pad_y + 7)
             if (x, y) not in taken and has_slices(x, y)]
    tiles.sort(key=lambda tile: (abs(tile[0] - pad_x) + abs(tile[1] - pad_y), tile[1], tile[0]))
    chosen = tiles[:4]
    taken.update(chosen)
    bels = {}
    for t, (x, y) in enumerate(sorted(chosen)):
        for slice_name, offset in CAPTURE_SLICES.items():
            bels[2 * t + offset] = f"X{x}/Y{y}/SLICE{slice_name}.FF0"
    return bels
