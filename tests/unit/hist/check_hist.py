#!/usr/bin/env python3
"""Cell delays for tb_hist, and the comparison of its log with the model's histogram converter."""
import argparse
import bisect
import collections
import importlib
import json
import re
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[3]
ROUTED_CELLS = ROOT / "tests/cases/retime/routed_cells_A_1.txt"
TAP_CASE = ROOT / "tests/cases/retiming/tap/A/capture_delays.json"

CODES = 16
PLL_B_CELLS = (4, 5, 6, 7, 12, 13, 14, 15)
# converters 0 and 2 sample pad 0, 1 and 3 pad 1; 1 and 2 decode falling edges
PAD = (0, 1, 0, 1)
FALLING = (False, True, True, False)
IDLE = (False, True)
# a pad edge closer than this to a sampling instant is a race in the simulator
CLEARANCE_PS = 5.0
# codes that the simulation can measure: flip-flops without setup and hold, 1 ps either side of an instant
# for the ties of clock edges that coincide
SIMULATION_WINDOW_PS = 1.0
# codes that the hardware can measure: the slice flip-flop of a toggle sampler has a hold of 232 ps and
# no setup (Trellis)
TOGGLE_SETUP_PS, TOGGLE_HOLD_PS = 0.0, 232.0
TRIM_UNITS = 160
# words left out at the end of a window, before PLL B loses its lock
TAIL_WORDS = 20
# words with a rise that each window must give every converter
FEWEST_FOUND = 500
# differences shown of each field
SHOWN = 6


class LogError(Exception):
    pass


# cell delays
# each cell's retiming hop: a cell at offset o of its group's first clock is retimed on that clock's
# next rising edge (o = 0 to 3) or next falling edge (o = 8 to 11)
def hop_ps(j, period):
    offset = j % 4 + (8 if j >= 8 else 0)
    return period / CODES * ((16 if offset < 8 else 24) - offset)


def routed_b_cells(path):
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields or fields[0] != "cell":
            continue
        converter, cell, route, setup, hold = int(fields[1]), int(fields[2]), *map(float, fields[3:6])
        if converter in (0, 1):
            found[(converter, cell)] = (route, setup, hold)
    return found


def tap_a_cells(path):
    document = json.loads(path.read_text())
    found = {}
    for entry in document["inputs"]:
        for cell in entry["cells"]:
            j = cell["instant"]
            if j in PLL_B_CELLS:
                continue
            retiming = cell["retiming"]
            route = retiming["launch_max_ps"] + retiming["data_max_ps"] - retiming["clock_max_ps"]
            found[(entry["input"], j)] = (route, retiming["setup_ps"], retiming["hold_ps"])
    return found


def delays(args):
    sys.path.insert(0, str(ROOT))
    from model.variant import CAPTURE_PERIOD_PS
    figures = {**routed_b_cells(ROUTED_CELLS), **tap_a_cells(TAP_CASE)}
    missing = [(n, j) for n in (0, 1) for j in range(CODES) if (n, j) not in figures]
    if missing:
        print(f"FAIL no delay for input and cell {missing[:4]}")
        return 1
    lines = []
    bad = []
    for index in range(4):
        for j in range(CODES):
            route, setup, hold = figures[(PAD[index], j)]
            delay = round(route)
            # no cell may be misretimed: the route must arrive after the hold of its sampling edge and
            # setup before its retiming edge
            if not hold <= delay <= hop_ps(j, CAPTURE_PERIOD_PS) - setup:
                bad.append(f"converter {index} cell {j} route {delay} ps, window {hold:.0f} to "
                           f"{hop_ps(j, CAPTURE_PERIOD_PS) - setup:.0f} ps")
            lines.append(f"delay {index} {j} {delay}\n")
    if bad:
        for line in bad:
            print(f"FAIL {line}")
        return 1
    Path(args.out).write_text("".join(lines))
    routes = [int(line.split()[3]) for line in lines]
    print(f"cell delays {min(routes)} to {max(routes)} ps, every cell inside its retiming window")
    return 0


# log
Window = collections.namedtuple("Window", "index phase m valid start measured forced reference reference_valid "
                                           "end end_m end_valid")


def parse(path):
    period = shortest = None
    a_rise, a_fall, b_rise, b_fall = {}, [], [], []
    pads = {0: ([], []), 1: ([], [])}
    windows = []
    outputs = [dict() for _ in range(4)]
    rules = [([], []) for _ in range(4)]
    relocks = None
    opened = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "A":
                    a_rise[int(fields[1])] = float(fields[2])
                elif kind == "a":
                    a_fall.append(float(fields[1]))
                elif kind == "B":
                    b_rise.append(float(fields[1]))
                elif kind == "b":
                    b_fall.append(float(fields[1]))
                elif kind == "P":
                    times, values = pads[int(fields[1])]
                    times.append(float(fields[2]))
                    values.append(fields[3] == "1")
                elif kind == "O":
                    converter, cycle = int(fields[1]), int(fields[2])
                    code = int(fields[7]) if fields[7].isdigit() else -1
                    outputs[converter][cycle] = tuple(fields[3:7]) + (code, fields[8])
                elif kind == "R":
                    times, values = rules[int(fields[1])]
                    times.append(int(fields[2]))
                    values.append(fields[3])
                elif kind == "W":
                    if opened is not None:
                        raise LogError("window opened twice")
                    opened = (int(fields[1]), float(fields[2]), int(fields[3]), fields[4], int(fields[5]),
                              int(fields[6]), fields[7] == "1", int(fields[8]), fields[9] == "1")
                elif kind == "X":
                    if opened is None:
                        raise LogError("window closed before it opened")
                    windows.append(Window(*opened, int(fields[1]), int(fields[2]), fields[3]))
                    opened = None
                elif kind == "T":
                    period, shortest = float(fields[1]), float(fields[2])
                elif kind == "E":
                    relocks = int(fields[1])
                else:
                    raise LogError("unknown record")
            except (IndexError, ValueError, LogError) as problem:
                raise LogError(f"{path}:{number}: {problem}: {line.strip()}")
    if period is None or relocks is None:
        raise LogError(f"{path}: no header or no end line, the simulation did not finish")
    if opened is not None or not windows:
        raise LogError(f"{path}: {'a window is still open' if windows else 'no window'}")
    return dict(period=period, shortest=shortest, a_rise=a_rise, a_fall=numpy.array(a_fall),
                b_rise=numpy.array(b_rise), b_fall=numpy.array(b_fall),
                pads={p: (numpy.array(t), numpy.array(v, dtype=bool)) for p, (t, v) in pads.items()},
                windows=windows, outputs=outputs, rules=rules)


def latency(outputs):
    # the word of a hit from its coarse time and code, as the converter times an edge
    found = collections.Counter()
    for converter in outputs:
        for cycle, (hit, _, _, _, code, coarse) in converter.items():
            if hit == "1" and coarse.isdigit():
                coarse = int(coarse)
                found[cycle - coarse - (1 if code == CODES - 1 else 0)] += 1
    if not found:
        raise LogError("no hit in the log")
    return found.most_common(1)[0][0], found


def next_after(times, values):
    index = numpy.searchsorted(times, values, side="right")
    if numpy.any(index >= len(times)):
        raise LogError("a clock edge is missing from the log")
    return times[index]


# sampling instants of every cell of words first to last
def instants(log, window, first, last):
    period, step = log["period"], log["period"] / CODES
    words = numpy.arange(first, last + 1)
    try:
        starts = numpy.array([log["a_rise"][w] for w in words])
    except KeyError as missing:
        raise LogError(f"window {window.index}: no cap_clk[0] edge of word {missing}")
    if numpy.any(numpy.abs(numpy.diff(starts) - period) > 0.01):
        raise LogError(f"window {window.index}: cap_clk[0] is not periodic")
    falls = next_after(log["a_fall"], starts)
    times = numpy.empty((len(words), CODES))
    for j in range(4):
        times[:, j] = starts + j * step
        times[:, 8 + j] = falls + j * step

    # the b word of the pll b period that starts at s = nT + (m/16)T joins word n for m <= 11 and
    # word n + 1 for m >= 12
    rises = log["b_rise"]
    rises = rises[(rises > starts[0] - 2 * period) & (rises < starts[-1] + 2 * period)]
    # m is within 1/16 of the group phase, and a code given through the hold window within 1/16 more
    base = (rises - window.m * step - starts[0]) / period
    n = numpy.rint(base).astype(int)
    if numpy.any(numpy.abs(base - n) > 2.5 / CODES):
        raise LogError(f"window {window.index}: a cap_clk[4] edge lies more than 2.5/16 from m {window.m}")
    joined = n + first + (1 if window.m >= 12 else 0)
    b_falls = next_after(log["b_fall"], rises)
    for w_index in range(len(words)):
        chosen = numpy.nonzero(joined == words[w_index])[0]
        if len(chosen) != 1:
            raise LogError(f"window {window.index}: {len(chosen)} pll b periods join word {words[w_index]}")
        s = rises[chosen[0]]
        for k in range(4):
            times[w_index, 4 + k] = s + k * step
            times[w_index, 12 + k] = b_falls[chosen[0]] + k * step
    return times


def pad_levels(log, pad, times):
    edges, values = log["pads"][pad]
    index = numpy.searchsorted(edges, times, side="left")
    levels = numpy.where(index > 0, values[numpy.maximum(index - 1, 0)], IDLE[pad])
    near = numpy.full(times.shape, numpy.inf)
    if len(edges):
        for neighbour in (index - 1, index):
            valid = (neighbour >= 0) & (neighbour < len(edges))
            distance = numpy.abs(times - edges[numpy.clip(neighbour, 0, len(edges) - 1)])
            near = numpy.where(valid, numpy.minimum(near, distance), near)
    return levels, float(near.min())


def rule_at(rules, cycle):
    times, values = rules
    index = bisect.bisect_right(times, cycle) - 1
    return values[index] if index >= 0 else "x"


def hardware_codes(retiming, phase):
    return retiming.phase_codes(phase, [0.0] * CODES, TOGGLE_SETUP_PS, TOGGLE_HOLD_PS)


def load_model(root):
    sys.path.insert(0, str(Path(root).resolve()))
    try:
        return importlib.import_module("model.retiming")
    except ImportError as problem:
        raise LogError(f"cannot import model.retiming from {root}: {problem}")


def codes(args):
    try:
        retiming = load_model(args.model_root)
    except LogError as problem:
        print(f"FAIL {problem}")
        return 1
    lines = []
    for index in range(TRIM_UNITS):
        # the trim offset from the nominal 4/16, in sixteenths
        phase = ((4 * TRIM_UNITS // CODES + index) / (TRIM_UNITS / CODES)) % CODES
        lines.extend(f"code {index} {code}\n" for code in hardware_codes(retiming, phase))
    Path(args.out).write_text("".join(lines))
    print(f"{len(lines)} codes at {TRIM_UNITS} trim offsets")
    return 0


def compare(args):
    try:
        retiming = load_model(args.model_root)
    except LogError as problem:
        print(f"FAIL {problem}")
        return 1
    convert_words = getattr(retiming, "convert_words", None)
    if convert_words is None:
        print(f"FAIL model.retiming in {args.model_root} has no convert_words")
        return 1

    try:
        log = parse(args.log)
        delay, latencies = latency(log["outputs"])
    except LogError as problem:
        print(f"FAIL {problem}")
        return 1
    period = log["period"]
    step = period / CODES
    print(f"hits leave {delay} cycles after their word ({dict(latencies)})")

    differences = []
    counts = collections.Counter()
    measured = collections.Counter()
    compared = set()

    def differ(window, converter, word, field, rtl, model):
        differences.append((field, f"trim {window.index} (group phase {window.phase:.4f} ps, m {window.m}, reference "
                                   f"{window.reference if window.reference_valid else 'invalid'}) converter "
                                   f"{converter} word {word}: {field} RTL {rtl}, model {model}"))

    for window in log["windows"]:
        measured[window.m, window.forced] += 1
        phase = (window.phase / step) % CODES
        simulated = retiming.phase_codes(phase, [0.0] * CODES, SIMULATION_WINDOW_PS, SIMULATION_WINDOW_PS)
        if window.measured not in simulated:
            differ(window, "-", "-", "group phase m", window.measured, f"one of {simulated}")
        allowed = hardware_codes(retiming, phase)
        if window.forced and (window.m not in allowed or window.m == window.measured):
            print(f"FAIL window {window.index}: m {window.m} given beside {window.measured}, the model allows {allowed}")
            return 1
        if window.valid != "1" or window.end_valid != "1" or window.end_m != window.m:
            differ(window, "-", "-", "group phase during the window", f"{window.end_m} valid {window.end_valid}",
                   f"{window.m} valid 1")
        full = window.valid == "1" and window.reference_valid and window.m == window.reference
        first, last = window.start, window.end - TAIL_WORDS
        try:
            times = instants(log, window, first - 1, last + 1)
        except LogError as problem:
            print(f"FAIL {problem}")
            return 1
        for converter in range(4):
            levels, near = pad_levels(log, PAD[converter], times)
            if near < CLEARANCE_PS:
                print(f"FAIL window {window.index}: a pad edge lies {near:.3f} ps from a sampling instant")
                return 1
            levels = levels ^ FALLING[converter]
            words = convert_words(levels, full, consumed=False)
            if words.found.sum() < FEWEST_FOUND:
                print(f"FAIL window {window.index}: converter {converter} has {words.found.sum()} words with a rise, "
                      f"fewer than {FEWEST_FOUND}")
                return 1
            for position, word in enumerate(range(first, last + 1)):
                cycle = word + delay
                compared.add((converter, cycle))
                hit, counted, spoiled, rule, code, _ = log["outputs"][converter].get(cycle, ("0", "0", "0", "", 0, 0))
                rule = rule_at(log["rules"][converter], cycle)
                found = bool(words.found[position])
                expected = {"hit": found, "counted": bool(words.counted[position]),
                            "spoiled": bool(words.spoiled[position]), "rule": full}
                seen = {"hit": hit, "counted": counted, "spoiled": spoiled, "rule": rule}
                for field, value in expected.items():
                    if seen[field] != ("1" if value else "0"):
                        differ(window, converter, word, field, seen[field], int(value))
                if found and hit == "1" and code != int(words.code[position]):
                    differ(window, converter, word, "code", code, int(words.code[position]))
                rule_name = "full" if full else "pll_a"
                counts[rule_name, "words"] += 1
                counts[rule_name, "found"] += found
                counts[rule_name, "counted"] += bool(words.counted[position])
                counts[rule_name, "spoiled"] += bool(words.spoiled[position])

    # no hit outside the compared words, where the pads idle or the group phase is not in force
    flagged = 0
    for converter, outputs in enumerate(log["outputs"]):
        for cycle, flags in sorted(outputs.items()):
            if (converter, cycle) in compared:
                continue
            if flags[0] != "0":
                differences.append(("hit outside", f"converter {converter} cycle {cycle}, word {cycle - delay} "
                                                   f"outside the compared words: hit {flags[0]} counted {flags[1]} "
                                                   f"spoiled {flags[2]}"))
            else:
                flagged += 1

    windows = log["windows"]
    print(f"{len(windows)} windows at {len({w.index for w in windows})} trim offsets, shortest pulse "
          f"{log['shortest']:.0f} ps")
    print("m measured: " + ", ".join(f"{m} at {measured[m, False]}" for m, forced in sorted(measured) if not forced))
    print("m given through the hold window: " +
          ", ".join(f"{m} at {measured[m, True]}" for m, forced in sorted(measured) if forced))
    for rule_name in ("full", "pll_a"):
        print(f"{rule_name} rule: {counts[rule_name, 'words']} words, {counts[rule_name, 'found']} found, "
              f"{counts[rule_name, 'counted']} counted, {counts[rule_name, 'spoiled']} spoiled (model)")
    print(f"{flagged} counted or spoiled flags without a hit outside the compared words")
    fields = collections.Counter(field for field, _ in differences)
    shown = collections.Counter()
    for field, line in differences:
        shown[field] += 1
        if shown[field] <= SHOWN:
            print(f"FAIL {line}")
    if args.differences:
        Path(args.differences).write_text("".join(f"{line}\n" for _, line in differences))
    if differences:
        print(f"FAIL tb_hist, {len(differences)} differences ({', '.join(f'{n} {f}' for f, n in fields.items())})")
        return 1
    if counts["full", "spoiled"] == 0 or counts["pll_a", "spoiled"] == 0 or counts["full", "counted"] == 0:
        print("FAIL tb_hist, the stimulus gave no spoiled word or no counted word under one of the rules")
        return 1
    print("PASS tb_hist")
    return 0


# planted faults in the hit rule of ets_tdc, each a line of the RTL and its replacement
FAULTS = {
    # the head pair drops out of the full rule: a rise at p = 0 counts even when word w - 1 used the pair up
    "head_pair": (r"counted_r\s*<=\s*later_rise_q\s*\|\|\s*\(first_rise_q\s*&&\s*head_free\);",
                  "counted_r  <= later_rise_q || first_rise_q;"),
    # two rises within one group of four cells no longer spoil a word under the full rule
    "spoil_groups": (r"full_twice_r\s*<=\s*\|rise_pairs_q\s*\|\|\s*two_of_four\(rise_groups_q\);",
                     "full_twice_r  <= two_of_four(rise_groups_q);"),
}


def plant(args):
    pattern, replacement = FAULTS[args.fault]
    text = Path(args.source).read_text()
    found = re.findall(pattern, text)
    if len(found) != 1:
        print(f"FAIL fault {args.fault}: {len(found)} lines of {args.source} match {pattern}, expected one")
        return 1
    Path(args.out).write_text(re.sub(pattern, replacement, text))
    print(f"fault {args.fault}: {found[0]} -> {replacement}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    delays_parser = commands.add_parser("delays")
    delays_parser.add_argument("out")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("log")
    compare_parser.add_argument("--model-root", default=str(ROOT))
    compare_parser.add_argument("--differences", help="file for every difference")
    codes_parser = commands.add_parser("codes")
    codes_parser.add_argument("out")
    codes_parser.add_argument("--model-root", default=str(ROOT))
    plant_parser = commands.add_parser("plant")
    plant_parser.add_argument("fault", choices=sorted(FAULTS))
    plant_parser.add_argument("source")
    plant_parser.add_argument("out")
    args = parser.parse_args(argv)
    return {"delays": delays, "codes": codes, "compare": compare, "plant": plant}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
