import re

# floorplan of the 85k die, in tile coordinates (x 0 to 126, y 0 to 95)

# pll sites
PLL_SITES = {
    "pll_a": "X1/Y4/EHXPLL_UL",
    "pll_b": "X125/Y4/EHXPLL_UR",
    "pll_c": "X2/Y94/EHXPLL_LL",
    "pll_d": "X124/Y94/EHXPLL_LR",
}

# capture clock buffers
# each buffer sits on the top dcc that its pll output reaches over the dedicated corner route,
# keyed by (group, j) of shell.clocking.capture_buffer[j].group_<a|b>. tdcc2 and tdcc5 stay free, because
# they are the only top dccs that the usb_clk pin reaches without the fabric
CAPTURE_BUFFER_SITES = {
    ("group_a", 0): ("pll_a", "CLKOP", "X67/Y0/TDCC0"),
    ("group_a", 1): ("pll_a", "CLKOS", "X67/Y0/TDCC3"),
    ("group_a", 2): ("pll_a", "CLKOS2", "X67/Y0/TDCC1"),
    ("group_a", 3): ("pll_a", "CLKOS3", "X67/Y0/TDCC4"),
    ("group_b", 0): ("pll_b", "CLKOP", "X67/Y0/TDCC9"),
    ("group_b", 1): ("pll_b", "CLKOS", "X67/Y0/TDCC11"),
    ("group_b", 2): ("pll_b", "CLKOS2", "X67/Y0/TDCC8"),
    ("group_b", 3): ("pll_b", "CLKOS3", "X67/Y0/TDCC10"),
}

# areas, inclusive (x0, y0, x1, y1)
# the core takes one rectangle. the shell takes a frame of three bands beside its pads: a shell cell takes
# the band of its clock where one is named, else the band of its unit, else the top band. the ring's block
# rams sit in block ram row 22 next to the ring, and that row segment is not part of the core area.
# logic tiles span x 2 to 124 and y 2 to 93.
CORE_AREA = (22, 16, 112, 93)
SHELL_AREAS = {
    "left": (2, 2, 21, 93),
    "top": (2, 2, 124, 15),
    "right": (113, 2, 124, 93),
    "ring_memory": (78, 22, 84, 22),
    "capture": (2, 18, 14, 47),
    "receiver": (64, 2, 124, 15),
    "retimer": (113, 52, 124, 84),
}
SHELL_CLOCK_AREAS = {"adc_bit_clk": "right"}
# the receiver's cells that take bit_clk data on capture phases, the bit clock toggle and the bit_word
# registers sit in a retimer box of the right band, because the retimer taps and the bit clock phase
# converter must see the bit_clk edge over routes of alike length. spread over the band, the phase cells
# went 31 rows from the toggle and the differential reached 2.11 ns against 1.56 ns. boxes of rows 16 to
# 48 and 60 to 78 left the strict legaliser running without end
RESET_NAME = re.compile(r"(^|[._])(cap_|bit_|core_)?rst([._]|$)")
SHELL_NAME_AREAS = (
    ("shell.adc_rx.bit_phase.", "retimer"),
    ("shell.adc_rx.bit_toggle", "retimer"),
    ("shell.adc_rx.bit_word", "retimer"),
    ("shell.adc_rx.tap_", "retimer"),
    ("shell.adc_rx.early_word", "retimer"),
    ("shell.adc_rx.idle_", "retimer"),
    ("shell.adc_rx.arrived", "retimer"),
    ("shell.adc_rx.padding", "retimer"),
    ("shell.adc_rx.sample_fifo", "receiver"),
)
# the four slices of the receiver's sample fifo share one write enable at 160 MHz, so they sit in the
# receiver's half of the top band. placed anywhere in the band, one slice went 61 columns from the others
# the first retiming registers and the taps of both trigger converters, and the group phase toggles and
# their samplers, sit in the capture area around the capture clusters, so the toggle routes that the
# measurement sees are alike to the b word routes into the taps, and a lock of one run keeps them
CAPTURE_NAME = re.compile(r"^shell\.(trigger\.tdc\[\d\]\.unit\.(a_early|a_late|b_early|b_late|pll_b_word|tap_|"
                          r"early_word|arrived|padding|idle_)|group_phase_unit\.(group_a\[|group_b\[|early_|late_))")
SHELL_UNIT_AREAS = {"trigger": "left", "spi": "left", "group_phase_unit": "left"}
SHELL_DEFAULT_AREA = "top"
SHELL_MEMORY_AREAS = {"ring": "ring_memory"}

# accumulator block rams
# channel c of C takes an equal share of the block ram columns of the core area, in every block ram row
RAM_ROWS = (22, 46, 70, 82)
RAM_COLUMNS = (22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60, 62, 64,
               69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111)


def accumulator_area(channel, channels):
    share = len(RAM_COLUMNS) // channels
    columns = RAM_COLUMNS[channel * share:(channel + 1) * share]
    return (columns[0], RAM_ROWS[0], columns[-1], RAM_ROWS[-1])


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


# retimer pairs
# each copy of the assembled word (bit_word_copy[t], one per retimer tap t) and of the bit clock toggle
# (bit_toggle_copy[j], one per cell j of the phase converter) is placed in the tile beside its only load,
# so that every word route into a tap and every toggle route into a cell crosses one tile edge and the
# two kinds differ little, as the retimer bound needs. in the designated run of 8da9dc1 the placer left
# the copies beside the word logic and the taps beside the logic after them, and the routes of one hop
# took up to 2.09 ns (word) and 2.17 ns (toggle). a logic tile takes one clock net and edge, so a copy on
# bit_clk and its load on a capture phase need two tiles. the eight bits of one group of a tap share a
# copy tile and a load tile, bit k of the group in slice k // 2 and flip-flop k % 2 of both; tap t takes
# row RETIMER_WORD_ROWS[t]. the toggle copy takes slice A of its tile with its inverter lut.
RETIMER_COLUMNS = (113, 115, 117, 119, 121, 123)
RETIMER_WORD_ROWS = (60, 61, 62, 63)
RETIMER_TOGGLE_ROWS = (64, 65, 66)
RETIMER_GROUP_BITS = 8


def retimer_word_bels(tap, bit):
    group, k = divmod(bit, RETIMER_GROUP_BITS)
    x, y = RETIMER_COLUMNS[group], RETIMER_WORD_ROWS[tap]
    slot = f"SLICE{'ABCD'[k // 2]}.FF{k % 2}"
    return f"X{x}/Y{y}/{slot}", f"X{x + 1}/Y{y}/{slot}"


def retimer_toggle_bels(cell):
    x, y = RETIMER_COLUMNS[cell % len(RETIMER_COLUMNS)], RETIMER_TOGGLE_ROWS[cell // len(RETIMER_COLUMNS)]
    return f"X{x}/Y{y}/SLICEA.FF0", f"X{x}/Y{y}/SLICEA.K0", f"X{x + 1}/Y{y}/SLICEA.FF0"


def shell_area(name, cell_type, clock=""):
    parts = name.split(".")
    unit = parts[1] if name.startswith("shell.") and len(parts) > 2 else ""
    if cell_type == "DP16KD" and unit in SHELL_MEMORY_AREAS:
        return SHELL_MEMORY_AREAS[unit]
    # a reset flip-flop may carry a receiver name but drives the whole capture domain
    for prefix, area in SHELL_NAME_AREAS:
        if name.startswith(prefix) and not RESET_NAME.search(name):
            return area
    if CAPTURE_NAME.search(name) and not RESET_NAME.search(name):
        return "capture"
    for key, area in SHELL_CLOCK_AREAS.items():
        if key in clock:
            return area
    return SHELL_UNIT_AREAS.get(unit, SHELL_DEFAULT_AREA)


def in_core_area(x, y):
    x0, y0, x1, y1 = CORE_AREA
    rx0, ry0, rx1, ry1 = SHELL_AREAS["ring_memory"]
    if rx0 <= x <= rx1 and ry0 <= y <= ry1:
        return False
    return x0 <= x <= x1 and y0 <= y <= y1
