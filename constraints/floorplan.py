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

# capture clusters
# cell j of input n sits alone in its tile, because nextpnr takes a single clock net and clock edge per
# logic tile. the bels and the fixed routes in capture_routes.json come from one run of
# flow/hooks/capture_route.py and must be replaced together. the search is kept to the left branch of
# clock tap C13 in the upper left quadrant, so every capture clock reaches its cells over one spine.
CAPTURE_INPUTS = {0: "trig_in[0]", 1: "trig_in[1]"}
CAPTURE_AREA = (12, 16, 46)
CAPTURE_CLUSTERS = {
    0: [
        "X2/Y21/SLICEA.FF1", "X2/Y24/SLICEA.FF1", "X6/Y26/SLICEA.FF0", "X7/Y40/SLICEA.FF1",
        "X8/Y26/SLICEA.FF0", "X8/Y44/SLICEA.FF1", "X9/Y28/SLICEA.FF1", "X9/Y31/SLICEA.FF1",
        "X9/Y40/SLICEA.FF1", "X9/Y41/SLICEA.FF1", "X10/Y32/SLICEA.FF1", "X10/Y38/SLICEA.FF0",
        "X10/Y41/SLICEA.FF1", "X11/Y32/SLICEC.FF0", "X11/Y38/SLICEA.FF0", "X11/Y41/SLICEC.FF0",
    ],
    1: [
        "X2/Y30/SLICEA.FF0", "X2/Y31/SLICEA.FF0", "X2/Y33/SLICEA.FF0", "X2/Y42/SLICEA.FF0",
        "X6/Y32/SLICEA.FF0", "X6/Y35/SLICEA.FF0", "X6/Y37/SLICEA.FF0", "X6/Y38/SLICEA.FF0",
        "X6/Y41/SLICEA.FF0", "X6/Y44/SLICEA.FF0", "X7/Y38/SLICEA.FF0", "X8/Y35/SLICEA.FF0",
        "X8/Y37/SLICEA.FF0", "X8/Y38/SLICEA.FF0", "X8/Y41/SLICEA.FF0", "X9/Y38/SLICEA.FF1",
    ],
}
CAPTURE_BELS = {(n, j): bel for n, bels in CAPTURE_CLUSTERS.items() for j, bel in enumerate(bels)}


def in_core_area(x, y):
    x0, y0, x1, y1 = CORE_AREA
    return x0 <= x <= x1 and y0 <= y <= y1
