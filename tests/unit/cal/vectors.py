#!/usr/bin/env python3
"""Round vectors for the calibration engine testbench.

Each line is one round: k n, the 16 full counts h, the 16 first-half counts a, then the expected
verdict (0 held, 1 table, 2 retrim, 3 passing round with the sweep condition, 4 consistent round
that is not uniform and opens a sweep, 5 spoiled), the delta in ps, the trim steps, the 16 table
entries, the histogram hit rule of the round (1 full, 0 PLL A), its group phase m and valid bit, and
the reference code and valid bit that CAL_REFERENCE holds after the round when the lines are played
in order from power-up with auto-retrim off. Fields that a verdict does not define are 0.
"""
import argparse
import math
import random
import sys
from pathlib import Path

EDGE_CODES = (3, 7, 11, 15)
NON_EDGE = [q for q in range(16) if q not in EDGE_CODES]
HELD, TABLE, RETRIM, SWEEP, OPENS, SPOILED = 0, 1, 2, 3, 4, 5
# fewest non-zero codes of a consistent round that is not uniform and opens a sweep
SWEEP_CODES = 5


def half_bound(k):
    # ceil(5 sqrt(15 2^k) / 16), exactly
    value = 25 * 15 * 2 ** k
    root = math.isqrt(value)
    if root * root < value:
        root += 1
    return -(-root // 16)


def judge(k, n, h, a, spoiled=False):
    total = 2 ** k
    if spoiled:
        return SPOILED, 0, 0, [0] * 16
    if any(abs(2 * a[q] - h[q]) > half_bound(k) for q in NON_EDGE):
        return HELD, 0, 0, [0] * 16
    uniform = all(abs(160 * h[q] - 10 * total) <= total for q in NON_EDGE)
    group = h[3] + h[11] - h[7] - h[15]
    delta = (3125 * group + 2 ** k) // 2 ** (k + 1)
    delta = max(-32768, min(32767, delta))
    sweep = any(h[q] == 0 for q in EDGE_CODES) or 4 * abs(group) >= total
    if not uniform:
        if sweep and sum(1 for count in h if count) >= SWEEP_CODES:
            return OPENS, delta, 0, [0] * 16
        return HELD, 0, 0, [0] * 16
    if sweep:
        return SWEEP, delta, 0, [0] * 16
    if 625 * abs(group) > 12 * 2 ** k:
        steps = (40 * group + 2 ** (k - 1)) // 2 ** k
        return RETRIM, delta, steps, [0] * 16
    table = []
    before = 0
    for q in range(16):
        table.append(min(255, (2 * before + h[q] + 2 ** (k - 8)) // 2 ** (k - 7)))
        before += h[q]
    return TABLE, delta, 0, table


def spread(total, weights, rng):
    # integer counts in proportion to the weights, summing to total exactly
    raw = [w * total / sum(weights) for w in weights]
    counts = [int(v) for v in raw]
    rest = total - sum(counts)
    order = sorted(range(len(weights)), key=lambda q: raw[q] - counts[q], reverse=True)
    for q in order[:rest]:
        counts[q] += 1
    return counts


def halves(h, rng, skew=0.0):
    # first-half counts with a binomial-like spread, and a total of exactly half
    total = sum(h)
    a = [min(c, max(0, round(c / 2 * (1 + skew * (1 if q < 8 else -1)) + rng.gauss(0, math.sqrt(c) / 4))))
         for q, c in enumerate(h)]
    difference = total // 2 - sum(a)
    q = 0
    while difference != 0:
        if difference > 0 and a[q] < h[q]:
            a[q] += 1
            difference -= 1
        elif difference < 0 and a[q] > 0:
            a[q] -= 1
            difference += 1
        q = (q + 1) % 16
    return a


def even_half(h):
    a = [c // 2 for c in h]
    odd = [q for q in range(16) if h[q] % 2]
    for q in odd[:sum(h) // 2 - sum(a)]:
        a[q] += 1
    return a


def round_for(k, n, offset_ps, rng, in_group_ps=5.0, skew=0.0, empty=None, deform=0.0):
    widths = []
    for q in range(16):
        width = 390.625 * (1 + (deform if q % 2 else -deform)) + rng.uniform(-in_group_ps, in_group_ps)
        if q in (3, 11):
            width += offset_ps
        elif q in (7, 15):
            width -= offset_ps
        widths.append(max(0.0, width))
    if empty is not None:
        for q in empty:
            widths[q] = 0.0
    h = spread(2 ** k, widths, rng)
    return h, halves(h, rng, skew)


def build(seed, k_min):
    rng = random.Random(seed)
    rounds = []
    ks = [k for k in range(k_min, 21)]
    for index in range(72):
        k = ks[index % len(ks)]
        n = rng.randrange(160)
        kind = index % 9
        if kind == 0:
            h, a = round_for(k, n, rng.uniform(-30, 30), rng)
        elif kind == 1:
            h, a = round_for(k, n, rng.choice([-1, 1]) * rng.uniform(45, 300), rng)
        elif kind == 2:
            h, a = round_for(k, n, rng.choice([-1, 1]) * rng.uniform(400, 700), rng)
        elif kind == 3:
            h, a = round_for(k, n, 0.0, rng, empty=[rng.choice(EDGE_CODES)])
        elif kind == 4:
            # correlated trigger, two codes hold everything
            h = [0] * 16
            h[rng.randrange(16)] = 2 ** (k - 1)
            h[rng.randrange(16)] += 2 ** (k - 1)
            a = [c // 2 for c in h]
        elif kind == 5:
            # slipping trigger, the halves disagree
            h, a = round_for(k, n, 0.0, rng, skew=0.3)
        elif kind == 6:
            # deformed non-edge codes and a large offset open a sweep
            h, a = round_for(k, n, rng.choice([-1, 1]) * rng.uniform(420, 700), rng, deform=0.2)
        elif kind == 7:
            # deformed non-edge codes alone are held
            h, a = round_for(k, n, rng.uniform(-20, 20), rng, deform=0.2)
        else:
            # SWEEP_CODES - 1 codes populated do not open a sweep and SWEEP_CODES do
            filled = [3, 0, 1, 2, 4, 5][:SWEEP_CODES - (index % 2)]
            h, a = round_for(k, n, 0.0, rng, empty=[q for q in range(16) if q not in filled])
        phase, phase_valid = (3 * index + k) % 16, index % 13 != 6
        rounds.append((k, n, h, a, index % 3 == 0, False, phase, phase_valid))
        if index % 5 == 0:
            rounds.append((k, n, h, a, index % 3 != 0, True, (phase + 7) % 16, phase_valid))
    # bounds met exactly and just missed, with the parity of each bound
    for k in (max(k_min, 12), 16, 20):
        total = 2 ** k
        for excess in (0, 1):
            for edge_value in (11 * total // 160 + excess, -(-9 * total // 160) - excess):
                h = [total // 16] * 16
                h[0] = edge_value
                share = (total // 16 - edge_value) // 3
                h[1] += share
                h[2] += share
                h[4] += total // 16 - edge_value - 2 * share
                rounds.append((k, 5, h, even_half(h), True, False, excess, True))
        # retrim threshold, 625 |D| > 12 2^k
        for magnitude in (12 * total // 625, 12 * total // 625 + 1):
            h = [total // 16] * 16
            h[3] += magnitude // 2 + magnitude % 2
            h[7] -= magnitude // 2
            h[2] -= magnitude % 2
            rounds.append((k, 9, h, even_half(h), True, False, 9, True))
        for excess in (0, 1):
            target = half_bound(k) + excess
            h = [total // 16] * 16
            if target % 2:
                h[2] += 1
                h[6] -= 1
            a = even_half(h)
            shift = (h[2] + target) // 2 - a[2]
            a[2] += shift
            a[3] -= shift
            rounds.append((k, 6 + excess, h, a, True, False, 15 - excess, True))
    return rounds


def from_model(folder):
    # lines of model.calibration: k n h[16] a[16] verdict D delta steps new_n sweep table[16] rule spoiled
    # m m_valid reference reference_valid, verdict 0 held, 1 passed, 2 a consistent round that opens a
    # sweep, 3 spoiled
    rounds = []
    files = sorted(Path(folder).glob("cal_k*.txt"))
    if not files:
        raise SystemExit(f"FAIL no cal_k*.txt in {folder}")
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = [int(v) for v in line.split()]
            if len(fields) != 62:
                raise SystemExit(f"FAIL {path}:{number} has {len(fields)} fields, 62 expected")
            k, n, h, a = fields[0], fields[1], fields[2:18], fields[18:34]
            model_verdict, _, delta, steps, _, sweep = fields[34:40]
            table = fields[40:56]
            rule, spoiled, phase, phase_valid, reference, reference_valid = fields[56:62]
            if spoiled != (model_verdict == 3):
                raise SystemExit(f"FAIL {path}:{number} has verdict {model_verdict} with spoiled {spoiled}")
            if model_verdict == 3:
                verdict = SPOILED
            elif model_verdict == 0:
                verdict = HELD
            elif model_verdict == 2:
                verdict = OPENS
            elif sweep:
                verdict = SWEEP
            elif steps:
                verdict = RETRIM
            else:
                verdict = TABLE
            rounds.append((k, n, h, a, rule, bool(spoiled), phase, bool(phase_valid),
                           (verdict, delta, steps, table if verdict == TABLE else [0] * 16,
                            reference, bool(reference_valid))))
    return rounds


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--k-min", type=int, default=8)
    parser.add_argument("--from-model", metavar="DIR", help="take the rounds and verdicts that model.calibration wrote")
    args = parser.parse_args(argv)
    if args.from_model:
        rounds = from_model(args.from_model)
    else:
        rounds = [(k, n, h, a, int(full), spoiled, phase, phase_valid, None)
                  for k, n, h, a, full, spoiled, phase, phase_valid in build(args.seed, args.k_min)]
    verdicts = [0] * 6
    disagree = 0
    # the reference follows the m of every round that loads a table, and is invalid at power-up
    reference, reference_valid = 0, False
    with open(args.out, "w") as handle:
        for k, n, h, a, rule, spoiled, phase, phase_valid, given in rounds:
            assert sum(h) == 2 ** k and sum(a) == 2 ** (k - 1) and all(0 <= x <= y for x, y in zip(a, h))
            own = judge(k, n, h, a, spoiled)
            if own[0] == TABLE and phase_valid:
                reference, reference_valid = phase, True
            own = own + (reference, reference_valid)
            verdict, delta, steps, table, line_reference, line_valid = given or own
            if given and tuple(given[:3]) + tuple(given[3]) + tuple(given[4:]) != \
                    tuple(own[:3]) + tuple(own[3]) + tuple(own[4:]):
                disagree += 1
                print(f"FAIL k {k} n {n}: model gives {given[:3]} and reference {given[4:]}, "
                      f"this script {own[:3]} and {own[4:]}")
            verdicts[verdict] += 1
            fields = [k, n] + h + a + [verdict, delta, steps] + table + [rule, phase, int(phase_valid),
                                                                         line_reference, int(line_valid)]
            handle.write(" ".join(str(v) for v in fields) + "\n")
    print(f"{len(rounds)} rounds: {verdicts[HELD]} held, {verdicts[TABLE]} table, {verdicts[RETRIM]} retrim, "
          f"{verdicts[SWEEP]} sweep, {verdicts[OPENS]} opening a sweep, {verdicts[SPOILED]} spoiled")
    if disagree:
        print(f"FAIL {disagree} rounds judged differently here")
        return 1
    if min(verdicts) == 0:
        print("FAIL a verdict has no round")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
