import math

import numpy

from model import calibration as cal
from model.variant import BIN_PS, CAPTURE_PERIOD_PS

STATS_SEED = 20261222
STATS_ROUNDS = 100000
KS = (10, 12, 14, 15, 16, 17, 18, 19, 20)
RATES = (("1 k/s", 1e3), ("1 M/s", 1e6), ("40 M/s", 40e6))
SPREAD = 0.05
SLIPS = (0.5, 1.0, 2.0, 2.3, 3.0, 3.7, 10.4, 64.3, 1000.3)
SLIP_PHASES = 40
JITTERS_PS = (0.0, 60.0, 80.0, 100.0, 120.0, 140.0, 160.0, 180.0, 200.0, 250.0, 300.0, 390.625, 500.0, 600.0,
              700.0, 800.0, 900.0, 1000.0, 1250.0, 1500.0, 1750.0, 2000.0, 3000.0)
THRESHOLD_JITTERS_PS = tuple(float(value) for value in range(50, 201, 5))
JITTER_ROUNDS = 200
JITTER_KS = (14, 16, 20)
LOCKED_JITTER_PS = 200.0
LOCKED_RUNS = 100
LOCKED_ROUNDS = 200
NEEDLESS_KS = (14, 16)
NEEDLESS_OFFSETS_PS = (0.0, 19.5, 40.0)


def normal_tail(z):
    return 0.5 * math.erfc(z / math.sqrt(2))


def binomial_outside(total, probability, low, high):
    # exact P(X < low or X > high) for X ~ B(total, probability), summed over the tails that matter
    mean = total * probability
    spread = math.sqrt(total * probability * (1 - probability))
    start = max(0, int(mean - 40 * spread))
    stop = min(total, int(mean + 40 * spread) + 1)
    values = numpy.arange(start, stop + 1)
    logs = (math.lgamma(total + 1) - numpy.array([math.lgamma(v + 1) + math.lgamma(total - v + 1) for v in values])
            + values * math.log(probability) + (total - values) * math.log1p(-probability))
    mass = numpy.exp(logs)
    return float(mass[(values < low) | (values > high)].sum())


def widths_with_spread(spread):
    widths = numpy.ones(cal.CODES)
    for number, q in enumerate(cal.NON_EDGE_CODES):
        widths[q] += spread if number % 2 == 0 else -spread
    return widths / widths.sum()


# analytic figures
def delta_sd_ps(k):
    return CAPTURE_PERIOD_PS / 8 / math.sqrt(1 << k)


def centre_sd_ps(k, q):
    variance = (q + 0.25) / 16 - (q + 0.5) ** 2 / 256
    return CAPTURE_PERIOD_PS * math.sqrt(variance / (1 << k))


def false_retrim_rate(k):
    total = 1 << k
    limit = (12 << k) // 625
    return 2 * normal_tail((limit + 0.5) / (math.sqrt(total) / 2))


def needless_sweep_bound(k, offset_ps):
    # sweep condition 4 |D| >= N with D normal around N offset / 1562.5, empty edge codes negligible
    total = 1 << k
    mean = total * abs(offset_ps) / 1562.5
    return normal_tail((total / 4 - 0.5 - mean) / (math.sqrt(total) / 2))


def hold_rate(k, probabilities):
    total = 1 << k
    high = 11 * total // 160
    low = -(-9 * total // 160)
    bound = cal.HALF_BOUND[k]
    passing = 1.0
    for q in cal.NON_EDGE_CODES:
        p = probabilities[q]
        ten = binomial_outside(total, p, low, high)
        half = 2 * normal_tail((bound + 0.5) / math.sqrt(total * p * (1 - p)))
        passing *= (1 - ten) * (1 - half)
    return 1 - passing


# monte carlo
def draw(random, k, probabilities, rounds):
    total = 1 << k
    first = random.multinomial(total // 2, probabilities, size=rounds)
    second = random.multinomial(total // 2, probabilities, size=rounds)
    return first + second, first


def classify(k, counts, first):
    total = 1 << k
    non_edge = list(cal.NON_EDGE_CODES)
    h = counts[:, non_edge]
    a = first[:, non_edge]
    uniform = numpy.all(numpy.abs(160 * h - 10 * total) <= total, axis=1)
    consistent = numpy.all(numpy.abs(2 * a - h) <= cal.HALF_BOUND[k], axis=1)
    difference = counts[:, 3] + counts[:, 11] - counts[:, 7] - counts[:, 15]
    populated = numpy.count_nonzero(counts, axis=1)
    sweep = numpy.any(counts[:, list(cal.EDGE_CODES)] == 0, axis=1) | (4 * numpy.abs(difference) >= total)
    passed = consistent & uniform
    start = consistent & ~uniform & sweep & (populated >= cal.SWEEP_CODES)
    verdict = numpy.where(passed, cal.PASSED, numpy.where(start, cal.SWEEP_START, cal.HELD))
    return {"verdict": verdict, "passed": passed, "start": start, "sweep": sweep, "populated": populated,
            "difference": difference, "retrim": passed & ~sweep & (625 * numpy.abs(difference) > 12 << k)}


def held(k, counts, first):
    return ~classify(k, counts, first)["passed"]


def uniform_check(random, k, rounds):
    total = 1 << k
    counts, first = draw(random, k, numpy.full(cal.CODES, 1 / cal.CODES), rounds)
    kinds = classify(k, counts, first)
    difference = kinds["difference"]
    delta = (3125 * difference + total) >> (k + 1)
    before = numpy.cumsum(counts, axis=1) - counts
    centres = (before + counts / 2) * CAPTURE_PERIOD_PS / total
    return {
        "delta_sd": float(numpy.std(1562.5 * difference / total)),
        "reported_sd": float(numpy.std(delta)),
        "retrims": int(numpy.count_nonzero(kinds["retrim"])),
        "holds": int(numpy.count_nonzero(~kinds["passed"])),
        "sweeps": int(numpy.count_nonzero(kinds["sweep"] & (kinds["passed"] | kinds["start"]))),
        "centre_sd": numpy.std(centres, axis=0),
    }


def spread_check(random, k, rounds, spread, offset_ps=0.0):
    probabilities = widths_with_spread(spread)
    shift = offset_ps / BIN_PS / cal.CODES
    probabilities[[3, 11]] += shift
    probabilities[[7, 15]] -= shift
    counts, first = draw(random, k, probabilities, rounds)
    kinds = classify(k, counts, first)
    return (int(numpy.count_nonzero(~kinds["passed"])),
            int(numpy.count_nonzero(kinds["sweep"] & (kinds["passed"] | kinds["start"]))))


def slip_round(k, periods, start):
    total = 1 << k
    phase = (start + (numpy.arange(total) + 0.5) * periods / total) % 1.0
    codes = numpy.minimum((phase * cal.CODES).astype(int), cal.CODES - 1)
    return numpy.bincount(codes, minlength=cal.CODES), numpy.bincount(codes[:total // 2], minlength=cal.CODES)


def slip_check(random, k, periods):
    passed = 0
    starts = 0
    worst = 0.0
    nominal = numpy.arange(cal.CODES) * 16 + 8
    for start in random.random(SLIP_PHASES):
        counts, first = slip_round(k, periods, start)
        result = cal.evaluate(k, 0, [int(x) for x in counts], [int(x) for x in first])
        starts += result.sweep and result.verdict != cal.HELD
        if result.passed:
            passed += 1
            if not result.sweep and not result.retrim:
                worst = max(worst, float(numpy.max(numpy.abs(numpy.array(result.table) - nominal))) / 16)
            else:
                worst = max(worst, abs(result.delta_ps) / BIN_PS)
    return passed, starts, worst


def locked_probabilities(centre_ps, jitter_ps):
    edges = numpy.arange(cal.CODES + 1) * BIN_PS
    if jitter_ps == 0:
        probabilities = numpy.zeros(cal.CODES)
        probabilities[min(int(centre_ps // BIN_PS), cal.CODES - 1)] = 1.0
        return probabilities
    cumulative = numpy.zeros(cal.CODES + 1)
    for wrap in range(-8, 9):
        shifted = (edges - centre_ps + wrap * CAPTURE_PERIOD_PS) / (jitter_ps * math.sqrt(2))
        cumulative += 0.5 * numpy.array([math.erfc(-x) for x in shifted])
    probabilities = numpy.clip(numpy.diff(cumulative), 0.0, None)
    return probabilities / probabilities.sum()


def jitter_check(random, k, jitter_ps):
    found = {"passed": 0, "start": 0, "sweep": 0, "populated": 0}
    for _ in range(JITTER_ROUNDS):
        probabilities = locked_probabilities(random.random() * CAPTURE_PERIOD_PS, jitter_ps)
        counts, first = draw(random, k, probabilities, 1)
        kinds = classify(k, counts, first)
        found["passed"] += int(kinds["passed"][0])
        found["start"] += int(kinds["start"][0])
        found["sweep"] += int(kinds["sweep"][0] and (kinds["passed"][0] or kinds["start"][0]))
        found["populated"] = max(found["populated"], int(kinds["populated"][0]))
    return found


def locked_sweeps(random, k, jitter_ps, runs=LOCKED_RUNS, limit=LOCKED_ROUNDS, start=50):
    started = finished = returned = longest = 0
    for _ in range(runs):
        probabilities = locked_probabilities(random.random() * CAPTURE_PERIOD_PS, jitter_ps)
        engine = cal.Engine(start, k=k)
        sweep_rounds = 0
        for _ in range(limit):
            counts, first = draw(random, k, probabilities, 1)
            result = cal.evaluate(k, engine.n, [int(x) for x in counts[0]], [int(x) for x in first[0]])
            engine, _ = cal.step(engine, result)
            sweep_rounds += engine.sweeps_started > 0
            if engine.sweeps_started and engine.sweep is None:
                break
        if engine.sweeps_started:
            started += 1
            finished += engine.sweep is None
            returned += engine.sweep is None and engine.sweep_failed and engine.n == start
            longest = max(longest, sweep_rounds)
    return started, finished, returned, longest


def rate_text(value):
    if value == 0:
        return "0"
    if value < 1e-3:
        return f"{value:.1e}"
    return f"{value:.4f}"


def duration_text(seconds):
    if seconds >= 60:
        return f"{seconds / 60:.1f} min"
    if seconds >= 1:
        return f"{seconds:.1f} s"
    return f"{seconds * 1e3:.2f} ms"


def report(seed=STATS_SEED, rounds=STATS_ROUNDS, out=print):
    random = numpy.random.default_rng(seed)
    out(f"seed {seed}, {rounds} Monte Carlo rounds per k, delta = 0, nominal code widths unless stated")
    out("")
    out(f"{'k':>3} {'sd delta ps':>12} {'MC':>6} {'MC reported':>12} {'false retrim':>13} {'MC':>9} "
        f"{'hold uniform':>13} {'MC':>9} {'hold 5 %':>10} {'MC':>9} {'sweeps 0 %':>11} {'5 %':>5}")
    centres = {}
    for k in KS:
        check = uniform_check(random, k, rounds)
        centres[k] = check["centre_sd"]
        spread = widths_with_spread(SPREAD)
        spread_holds, spread_sweeps = spread_check(random, k, rounds, SPREAD)
        out(f"{k:>3} {delta_sd_ps(k):>12.2f} {check['delta_sd']:>6.2f} {check['reported_sd']:>12.2f} "
            f"{rate_text(false_retrim_rate(k)):>13} {rate_text(check['retrims'] / rounds):>9} "
            f"{rate_text(hold_rate(k, numpy.full(cal.CODES, 1 / cal.CODES))):>13} "
            f"{rate_text(check['holds'] / rounds):>9} {rate_text(hold_rate(k, spread)):>10} "
            f"{rate_text(spread_holds / rounds):>9} {check['sweeps']:>11} {spread_sweeps:>5}")
    out("")
    out(f"needless sweeps with the 5 % spread, {rounds} Monte Carlo rounds per point: rounds that would start a "
        "sweep (Monte Carlo count, normal bound)")
    out(f"{'k':>3} " + " ".join(f"{str(offset) + ' ps':>22}" for offset in NEEDLESS_OFFSETS_PS))
    for k in NEEDLESS_KS:
        cells = []
        for offset in NEEDLESS_OFFSETS_PS:
            _, sweeps = spread_check(random, k, rounds, SPREAD, offset)
            cells.append(f"{sweeps:>8} {rate_text(needless_sweep_bound(k, offset)):>13}")
        out(f"{k:>3} " + " ".join(cells))
    out("")
    out("standard deviation of table centre q in ps, analytic / Monte Carlo")
    out(f"{'q':>3} " + " ".join(f"{'k ' + str(k):>11}" for k in KS))
    for q in range(cal.CODES):
        out(f"{q:>3} " + " ".join(f"{centre_sd_ps(k, q):>5.1f}/{centres[k][q]:<5.1f}" for k in KS))
    out("")
    out(f"slipping trigger, {SLIP_PHASES} random start phases per point: rounds passed, rounds that would start "
        "a sweep, worst error of a passing round in bins (table entry, or delta when it asks for a retrim)")
    out(f"{'periods':>8} " + " ".join(f"{'k ' + str(k):>14}" for k in KS))
    for periods in SLIPS:
        cells = []
        for k in KS:
            passed, starts, worst = slip_check(random, k, periods)
            cells.append(f"{passed:>2} {starts:>2} {worst:>8.3f}")
        out(f"{periods:>8} " + " ".join(cells))
    out("")
    out(f"trigger locked to the sample clock with Gaussian jitter, {JITTER_ROUNDS} rounds per point at random "
        "phase: rounds passed, sweep starts outside the 10 % rule (A2), all rounds that would start a sweep, "
        "most non-zero codes in a round")
    out(f"{'jitter ps':>9} " + " ".join(f"{'k ' + str(k):>18}" for k in JITTER_KS))
    for jitter in JITTERS_PS:
        cells = []
        for k in JITTER_KS:
            found = jitter_check(random, k, jitter)
            cells.append(f"{found['passed']:>4} {found['start']:>4} {found['sweep']:>4} {found['populated']:>4}")
        out(f"{jitter:>9.1f} " + " ".join(cells))
    out("")
    out(f"jitter threshold of a sweep start, {JITTER_ROUNDS} rounds per point in 5 ps steps: smallest jitter with "
        "a start, smallest with half of the rounds starting")
    for k in JITTER_KS:
        first = half = None
        for jitter in THRESHOLD_JITTERS_PS:
            starts = jitter_check(random, k, jitter)["start"]
            if starts and first is None:
                first = jitter
            if 2 * starts >= JITTER_ROUNDS and half is None:
                half = jitter
        out(f"k {k}: {first} {half}")
    out("")
    out(f"engine runs on a locked trigger with {LOCKED_JITTER_PS:g} ps rms jitter, {LOCKED_RUNS} runs of up to "
        f"{LOCKED_ROUNDS} rounds from n 50: runs that started a sweep, finished it, failed back at n 50, most "
        "rounds from the sweep start to its end")
    for k in NEEDLESS_KS:
        started, finished, returned, longest = locked_sweeps(random, k, LOCKED_JITTER_PS)
        out(f"k {k}: {started} {finished} {returned} {longest}")
    out("")
    out("time of a round, 2^k edges of one input")
    out(f"{'k':>3} " + " ".join(f"{label:>10}" for label, _ in RATES))
    for k in KS:
        out(f"{k:>3} " + " ".join(f"{duration_text((1 << k) / rate):>10}" for _, rate in RATES))
    return 0
