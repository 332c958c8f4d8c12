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


# tap retimer: each group's cells 0 to 3 on the next rising edge of its first clock, 8 to 11 on its next falling edge
def tap(j):
    clock = 4 if j in PLL_B else 0
    return (clock, "rising") if j % 8 < 4 else (clock, "falling")


def image(name, register_of, b_data_ps=1150.0, data_shift=lambda n, j: 0.0, route_extra_ps=0.0, hold_ps=HOLD_PS):
    inputs = []
    for n in range(2):
        cells = []
        for j in range(16):
            clock, edge = register_of(j)
            data_max = (b_data_ps if j in PLL_B else 950.0) + 17.0 * ((3 * j + n) % 7) + route_extra_ps
            cells.append({
                "instant": j, "data_ps": round(812.0 + 1.5 * ((5 * j + n) % 7) + data_shift(n, j), 1),
                "clock_ps": 150.0 + 1.0 * ((3 * j + 2 * n) % 5) + (IN_CLOCK if j in PLL_B else 0.0),
                "bel": f"X{4 + j // 4}/Y{60 + 2 * n}/SLICE{'ABCD'[j % 4]}",
                "cell": f"input{n}.cell{j}",
                "retiming": {"register": f"input{n}.retime{j}", "clock": f"cap_clk[{clock}]", "edge": edge,
                             "instant": clock + (8 if edge == "falling" else 0), "port": "M",
                             "data_min_ps": round(0.78 * data_max, 1), "data_max_ps": round(data_max, 1),
                             "clock_min_ps": 0.0, "clock_max_ps": 0.0, "launch_min_ps": 0.0, "launch_max_ps": 0.0,
                             "setup_ps": SETUP_PS, "hold_ps": hold_ps}})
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


# a routed run in the form nextpnr writes it, for flow/retiming.py: two PLLs with four outputs each through
# dccs, two pads, the 32 capture cells and their release 1.1 retiming registers, and the group phase toggles
def sdf_name(text):
    return text.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def write_sdf_run(folder):
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")', '  (PROGRAM "nextpnr")',
             "  (DIVIDER /)", "  (TIMESCALE 1ps)"]
    wires = []

    def cell(kind, name, arcs=(), checks=()):
        lines.extend(["  (CELL", f'    (CELLTYPE "{kind}")', f"    (INSTANCE {sdf_name(name)})"])
        if arcs:
            lines.extend(["    (DELAY", "      (ABSOLUTE"] + [f"        (IOPATH {a} {b} ({low}:{low}:{high}) ({low}:{low}:{high}))"
                                                        for a, b, low, high in arcs] + ["      )", "    )"])
        if checks:
            lines.extend(["    (TIMINGCHECK"] + [f"      (SETUPHOLD ({edge} {pin}) ({clock} CLK) (0:0:{setup}) "
                                                 f"({hold - 35}:{hold - 18}:{hold}))"
                                                 for pin, clock, setup, hold in checks for edge in ("posedge", "negedge")]
                         + ["    )"])
        lines.append("    )")

    def wire(source, target, low, high):
        wires.append(f"        (INTERCONNECT {sdf_name(source)} {sdf_name(target)} ({low}:{low}:{high}) ({low}:{low}:{high}))")

    outputs = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
    for pll in ("pll_a", "pll_b"):
        cell("EHXPLLL", f"shell.clocking.{pll}")
    for k in range(8):
        buffer = f"shell.clocking.capture_buffer[{k % 4}].group_{'ab'[k // 4]}"
        cell("DCCA", buffer, arcs=[("CLKI", "CLKO", 0, 0)])
        wire(f"shell.clocking.pll_{'ab'[k // 4]}/{outputs[k % 4]}", f"{buffer}/CLKI", 150, 150)
    placement = {}
    documents = []
    for n in range(2):
        pad = f"trig_in[{n}]$tr_io"
        cell("TRELLIS_IO", pad)
        cells = []
        for j in range(16):
            name = f"shell.trigger.tdc[{n}].phase[{j % 8}].{'rise' if j < 8 else 'fall'}_sample_TRELLIS_FF_Q"
            register = f"shell.trigger.tdc[{n}].{'early' if j <= 8 else 'late'}_TRELLIS_FF_Q_{j}"
            edge = "posedge" if j < 8 else "negedge"
            cell("TRELLIS_FF", name, arcs=[(f"({edge} CLK)", "Q", 329, 395)], checks=[("M", edge, 0, 231)])
            cell("TRELLIS_FF", register, arcs=[("CLK", "Q", 329, 395)],
                 checks=[("M", "posedge" if j <= 8 else "negedge", 0, 231)])
            buffer = f"shell.clocking.capture_buffer[{j % 4}].group_{'ab'[(j % 8) // 4]}"
            wire(f"{buffer}/CLKO", f"{name}/CLK", 0, 0)
            wire("shell.clocking.capture_buffer[0].group_a/CLKO", f"{register}/CLK", 0, 0)
            wire(f"{pad}/O", f"{name}/M", 800 + 2 * j, 926 + 2 * j)
            wire(f"{name}/Q", f"{register}/M", 600 + 10 * j, 700 + 12 * j)
            bel = f"X{2 + j // 4}/Y{21 + 2 * n}/SLICE{'ABCD'[j % 4]}.FF{j % 2}"
            placement[name] = bel
            placement[f"{register}$other"] = bel if j % 3 == 0 else f"X40/Y40/SLICEA.FF{j % 2}"
            entry = {"instant": j, "data_ps": 926.0 + 2 * j, "clock_ps": 150.0, "bel": bel}
            if n == 0:
                entry["cell"] = name
                entry["retiming_registers"] = [register]
            cells.append(entry)
        documents.append({"input": n, "cells": cells})
    # group phase toggles of cap_clk[4..7], each sampled at the eight pll a instants through a route of its own
    for k in range(4):
        toggle = f"shell.group_phase_unit.group_b[{k}].pll_b_toggle_TRELLIS_FF_Q"
        cell("TRELLIS_FF", toggle, arcs=[("CLK", "Q", 329, 395)], checks=[("DI", "posedge", 0, 231)])
        wire(f"shell.clocking.capture_buffer[{k}].group_b/CLKO", f"{toggle}/CLK", 0, 0)
        for i in (0, 1, 2, 3, 8, 9, 10, 11):
            edge = "posedge" if i < 8 else "negedge"
            sampler = f"shell.group_phase_unit.group_a[{i % 8}].{'rise' if i < 8 else 'fall'}_sample_TRELLIS_FF_Q_{k}"
            cell("TRELLIS_FF", sampler, arcs=[(f"({edge} CLK)", "Q", 329, 395)], checks=[("M", edge, 0, 231)])
            wire(f"shell.clocking.capture_buffer[{i % 8}].group_a/CLKO", f"{sampler}/CLK", 0, 0)
            wire(f"{toggle}/Q", f"{sampler}/M", 500 + 40 * k + 10 * i, 600 + 48 * k + 12 * i)
    lines.extend(["  (CELL", '    (CELLTYPE "top")', "    (INSTANCE)", "    (DELAY", "      (ABSOLUTE"] + wires
                 + ["      )", "    )", "  )", ")"])
    (folder / "ets.sdf").write_text("\n".join(lines) + "\n")
    (folder / "placement.json").write_text(json.dumps({"generated": GENERATED, "image": "A", "cells": placement},
                                                      indent=1) + "\n")
    (folder / "capture_delays.json").write_text(json.dumps({"generated": GENERATED, "image": "A",
                                                            "inputs": documents}, indent=1) + "\n")


def main():
    for old in OUT.iterdir():
        if old.is_dir():
            shutil.rmtree(old)
    write("direct", direct)
    write("tap", tap)
    # a PLL B route longer than its hop: every PLL B cell misses its edge at the calibrated offset
    write("bad_route", direct, b_data_ps=5600.0)
    write_sdf_run(OUT / "sdf_run")
    case("trim_map_bad_route.json", "starts do not converge within 40 ps", "bad_route", [8000.0], 60,
         starts=[0, 40, 80, 120])

    # cell 6 arrives 200 ps late on both inputs, so codes 5 and 6 are half a bin off and every round is held
    write("late_cell", tap, data_shift=lambda n, j: 200.0 if j == 6 else 0.0)
    case("trim_map_bad_inside.json", "inside the m = 4 range, does not converge", "late_cell", [1700.0], 20)
    # only input 1 has the late cell, so input 0 loads tables that input 1 never joins
    write("late_cell_input_1", tap, data_shift=lambda n, j: 200.0 if j == 6 and n == 1 else 0.0)
    case("trim_map_bad_table_held.json", "neither converges within 40 ps nor holds with no table loaded",
         "late_cell_input_1", [1700.0], 60)
    # the PLL B cells arrive 100 ps late, so the histograms balance with the clock 100 ps off
    write("late_group_b", tap, data_shift=lambda n, j: 100.0 if j in PLL_B else 0.0)
    case("trim_map_bad_outside.json", "converges outside the budget", "late_group_b", [8000.0], 100,
         starts=list(range(0, 160, 20)))
    # every retiming route a period long: each cell takes the sample of the period before, so the words are
    # whole but every cell is misretimed
    write("late_words", tap, route_extra_ps=6250.0)
    case("trim_map_bad_misretimed_table.json", "tables from a round that held a misretimed cell", "late_words",
         [8000.0], 100, starts=list(range(0, 160, 20)))
    # flip-flops with a hold of 800 ps: the windows of neighbouring cells overlap by two instants, so a falling
    # edge can read as a rise at the calibrated offset
    write("wide_window", tap, hold_ps=800.0)
    case("trim_map_bad_trailing_table.json", "tables from a round that held a trailing-edge count", "wide_window",
         [8000.0], 60, starts=[0, 80])
    # a periodic trigger slower than the capture clock puts one rise in each word, so its rounds are not spoiled
    # and the engine acts on them
    case("trim_map_bad_slow_train.json", "MHz trigger leads to", "tap", [], 4, starts=[0, 80], triggers=[155.0], k=12)


def case(name, expect, run, widths, rounds, starts=None, triggers=(), k=16):
    document = {"generated": GENERATED, "expect": expect, "runs": [f"{run}/A", f"{run}/B"],
                "trim": "../cal/selfcal_trim.json", "starts": starts or list(range(0, 160, 4)), "widths_ps": widths,
                "triggers_mhz": list(triggers), "rounds": rounds, "fast_rounds": rounds, "k": k}
    (OUT / name).write_text(json.dumps(document, indent=1) + "\n")


if __name__ == "__main__":
    main()
