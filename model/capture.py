import argparse
import json
import math
import sys
from dataclasses import dataclass
from pathlib import Path

from model.variant import BIN_PS, CAPTURE_PERIOD_PS

INSTANTS = 16
INPUTS = 2
DNL_LIMIT = 0.25
INL_LIMIT = 0.5
SPREAD_LIMIT_PS = BIN_PS / 4
MATCH_LIMIT_PS = 20.0

# instants 0 to 3 and 8 to 11 come from PLL A (cap_clk[0:3]), the others from PLL B
PLL_B_INSTANTS = frozenset((4, 5, 6, 7, 12, 13, 14, 15))

# each PLL is assumed to hold its CLKFB pin exactly on its CLKI pin. no routed figure exists for that
# alignment, so it stays an input (--pll-b-offset) on top of the routed group offset.
ASSUMED_ALIGNMENT_PS = 0.0
GROUP_FIELDS = ("in_clock_ps", "reference_folded_ps", "residual_ps", "ref_90_steps")


class DelayFileError(Exception):
    pass


@dataclass
class Cell:
    instant: int
    data_ps: float
    clock_ps: float
    bel: str


def _number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise DelayFileError(f"{where} is not a finite number")
    return float(value)


def load(path):
    try:
        document = json.loads(Path(path).read_text())
    except (OSError, ValueError) as problem:
        raise DelayFileError(f"{path}: {problem}") from None
    if not isinstance(document, dict):
        raise DelayFileError(f"{path}: top level is not an object")
    image = document.get("image")
    if image not in ("A", "B"):
        raise DelayFileError(f"{path}: image must be A or B")
    inputs = document.get("inputs")
    if not isinstance(inputs, list) or len(inputs) != INPUTS:
        raise DelayFileError(f"{path}: inputs must list both trigger inputs")
    result = {}
    for entry in inputs:
        if not isinstance(entry, dict) or entry.get("input") not in range(INPUTS) \
                or isinstance(entry.get("input"), bool):
            raise DelayFileError(f"{path}: an input entry has no valid input number")
        number = entry["input"]
        if number in result:
            raise DelayFileError(f"{path}: input {number} appears twice")
        cells = entry.get("cells")
        if not isinstance(cells, list) or len(cells) != INSTANTS:
            raise DelayFileError(f"{path}: input {number} must have {INSTANTS} cells")
        parsed = {}
        for cell in cells:
            if not isinstance(cell, dict):
                raise DelayFileError(f"{path}: input {number} has a cell that is not an object")
            instant = cell.get("instant")
            if isinstance(instant, bool) or instant not in range(INSTANTS) or instant in parsed:
                raise DelayFileError(f"{path}: input {number} has a missing or repeated instant")
            where = f"{path}: input {number} instant {instant}"
            bel = cell.get("bel")
            if not isinstance(bel, str) or not bel:
                raise DelayFileError(f"{where} has no bel")
            parsed[instant] = Cell(instant, _number(cell.get("data_ps"), f"{where} data_ps"),
                                   _number(cell.get("clock_ps"), f"{where} clock_ps"), bel)
        result[number] = [parsed[j] for j in range(INSTANTS)]
    return image, result


@dataclass
class GroupOffset:
    in_clock_ps: float
    reference_folded_ps: float
    residual_ps: float
    ref_90_steps: int

    # the post-route dump puts the unfolded reference routes into every PLL B clock_ps, so they are
    # swapped for the folded figure here
    @property
    def correction_ps(self):
        return self.reference_folded_ps - self.in_clock_ps


def load_group_offset(path):
    try:
        document = json.loads(Path(path).read_text())
    except (OSError, ValueError) as problem:
        raise DelayFileError(f"{path}: {problem}") from None
    entry = document.get("group_offset_ps") if isinstance(document, dict) else None
    if entry is None:
        clocks = document.get("clocks", {}) if isinstance(document, dict) else {}
        routed = [label for label, clock in clocks.items()
                  if isinstance(clock, dict) and clock.get("reference_ps")]
        if routed:
            raise DelayFileError(f"{path}: {', '.join(sorted(routed))} carry reference routes but there is "
                                 "no group_offset_ps, run flow/group_offset.py on the run first")
        return None
    if not isinstance(entry, dict):
        raise DelayFileError(f"{path}: group_offset_ps is not an object")
    values = {name: _number(entry.get(name), f"{path}: group_offset_ps {name}") for name in GROUP_FIELDS}
    if abs(values["reference_folded_ps"]) > CAPTURE_PERIOD_PS / 2:
        raise DelayFileError(f"{path}: group_offset_ps reference_folded_ps is not folded into one period")
    return GroupOffset(values["in_clock_ps"], values["reference_folded_ps"], values["residual_ps"],
                       int(values["ref_90_steps"]))


def sampling_instants(cells, pll_b_offset_ps=0.0):
    times = []
    for cell in cells:
        group = pll_b_offset_ps if cell.instant in PLL_B_INSTANTS else 0.0
        times.append(BIN_PS * cell.instant + cell.clock_ps - cell.data_ps + group)
    return times


def bin_widths(times):
    closed = list(times) + [times[0] + CAPTURE_PERIOD_PS]
    return [closed[q + 1] - closed[q] for q in range(INSTANTS)]


def dnl(widths):
    return [w / BIN_PS - 1 for w in widths]


def table_from_histogram(counts):
    total = sum(counts)
    if total <= 0:
        raise ValueError("histogram is empty")
    table = []
    before = 0
    for count in counts:
        centre = (before + count / 2) / total
        table.append(min(255, max(0, math.floor(256 * centre + 0.5))))
        before += count
    return table


def inl_with_table(widths, table):
    errors = []
    before = 0.0
    for q, width in enumerate(widths):
        centre = before + width / 2
        errors.append((table[q] * CAPTURE_PERIOD_PS / 256 - centre) / BIN_PS)
        before += width
    return errors


@dataclass
class Limits:
    dnl: float = DNL_LIMIT
    inl: float = INL_LIMIT
    spread_ps: float = SPREAD_LIMIT_PS
    match_ps: float = MATCH_LIMIT_PS


def evaluate(images, pll_b_offset_ps=0.0, limits=Limits(), groups=None):
    groups = groups or {}
    rows = []
    widths = {}
    tables = {}
    for image, inputs in images.items():
        group = groups.get(image)
        offset_ps = pll_b_offset_ps + (group.correction_ps if group else 0.0)
        for number, cells in inputs.items():
            times = sampling_instants(cells, offset_ps)
            offset = times[0]
            relative = [t - offset for t in times]
            width = bin_widths(relative)
            widths[image, number] = (width, offset)
            tables[image, number] = table_from_histogram([max(w, 0.0) for w in width])
            worst = max(dnl(width), key=abs)
            rows.append((f"DNL {image} input {number}", worst, limits.dnl, abs(worst) <= limits.dnl))
            data = [c.data_ps for c in cells]
            spread = max(data) - min(data)
            rows.append((f"data spread {image} input {number} (ps)", spread, limits.spread_ps,
                         spread <= limits.spread_ps))
    names = sorted(images)
    if len(names) == 2:
        first, second = names
        if first in groups and second in groups:
            apart = abs(groups[first].residual_ps - groups[second].residual_ps)
            rows.append(("match group offset (ps)", apart, limits.match_ps, apart <= limits.match_ps))
            steps = abs(groups[first].ref_90_steps - groups[second].ref_90_steps)
            rows.append(("ref_90 steps apart", steps, 0, steps == 0))
        for number in range(INPUTS):
            for image, other in ((first, second), (second, first)):
                width, offset = widths[image, number]
                shift = offset - widths[other, number][1]
                shifted = inl_with_table(width, tables[other, number])
                worst = max((e - shift / BIN_PS for e in shifted), key=abs)
                rows.append((f"INL {image} with table {other} input {number}", worst, limits.inl,
                             abs(worst) <= limits.inl))
            for field in ("data_ps", "clock_ps"):
                worst = 0.0
                for a, b in zip(images[first][number], images[second][number]):
                    worst = max(worst, abs(getattr(a, field) - getattr(b, field)))
                rows.append((f"match {field[:-3]} input {number} (ps)", worst, limits.match_ps,
                             worst <= limits.match_ps))
            moved = sum(a.bel != b.bel for a, b in zip(images[first][number], images[second][number]))
            rows.append((f"cells placed apart input {number}", moved, 0, moved == 0))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m model.capture")
    parser.add_argument("image_a")
    parser.add_argument("image_b")
    parser.add_argument("--pll-b-offset", type=float, default=ASSUMED_ALIGNMENT_PS,
                        help="assumed alignment error of PLLs D and B, ps, added to the routed group offset")
    args = parser.parse_args(argv)
    images = {}
    groups = {}
    try:
        for path in (args.image_a, args.image_b):
            image, inputs = load(path)
            if image in images:
                raise DelayFileError(f"{path}: image {image} given twice")
            images[image] = inputs
            group = load_group_offset(path)
            if group is not None:
                groups[image] = group
    except DelayFileError as problem:
        print(f"error: {problem}", file=sys.stderr)
        return 2
    for image in sorted(images):
        if image in groups:
            group = groups[image]
            print(f"PLL B group of image {image}: routed residual {group.residual_ps:+.1f} ps at ref_90 step "
                  f"{group.ref_90_steps}, assumed alignment {args.pll_b_offset:+.1f} ps")
        else:
            print(f"PLL B group of image {image}: no routed offset, assumed {args.pll_b_offset:+.1f} ps")
    rows = evaluate(images, args.pll_b_offset, groups=groups)
    print(f"{'check':<36} {'worst':>10} {'limit':>8}  result")
    for name, worst, limit, ok in rows:
        print(f"{name:<36} {worst:>10.3f} {limit:>8.3f}  {'pass' if ok else 'FAIL'}")
    failed = sum(not ok for *_, ok in rows)
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
