import argparse
import math
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy

CODES = 16
EDGE_CODES = (3, 7, 11, 15)
NON_EDGE_CODES = tuple(q for q in range(CODES) if q not in EDGE_CODES)
K_MIN = 8
K_MAX = 20
K_MIN_IMAGE = 14
K_DEFAULT = 16
TRIM_UNITS = 160
TRIM_C_STEPS = 40
TRIM_D_STEPS = 4
SWEEP_STRIDE = 10
SWEEP_ROUNDS = 16
DELTA_MIN = -(1 << 15)
DELTA_MAX = (1 << 15) - 1
ENTRY_MAX = 255


def half_bound(k):
    # smallest b with 16 b >= 5 sqrt(15 2^k), kept in integers
    target = 375 << k
    bound = math.isqrt(target) // 16
    while 256 * bound * bound < target:
        bound += 1
    return bound


HALF_BOUND = {k: half_bound(k) for k in range(K_MIN, K_MAX + 1)}


def clamp_k(k, k_min=K_MIN_IMAGE):
    return min(max(k, k_min), K_MAX)


# trim index
def trim_of_index(n):
    if not 0 <= n < TRIM_UNITS:
        raise ValueError(f"trim index {n} is outside 0 to {TRIM_UNITS - 1}")
    trim_d = n % TRIM_D_STEPS
    trim_c = (n - 5 * trim_d) // 4 % TRIM_C_STEPS
    return trim_c, trim_d


def index_of_trim(trim_c, trim_d):
    if not 0 <= trim_c < 64 or not 0 <= trim_d < TRIM_D_STEPS:
        raise ValueError(f"TRIM_C {trim_c} or TRIM_D {trim_d} out of range")
    if trim_c >= TRIM_C_STEPS:
        trim_c -= TRIM_C_STEPS
    return (4 * trim_c + 5 * trim_d) % TRIM_UNITS


# round arithmetic
HELD, PASSED, SWEEP_START, SPOILED = 0, 1, 2, 3
# histogram hit rule of a round, as CAL_SPOILED[16] reads it
PLL_A_RULE, FULL_RULE = 0, 1
COUNTER_MAX = (1 << 16) - 1
# fewest non-zero codes of a sweep start outside the 10 % rule. make full checks it against the fewest
# codes of a consistent round with the sweep condition on each release run's routed retiming (model.trim_map)
SWEEP_CODES = 5
SWEEP_REPEATS = 2
PHASE_CODES = 16


@dataclass(frozen=True)
class Round:
    k: int
    n: int
    verdict: int
    difference: int = 0
    delta_ps: int = 0
    sweep: bool = False
    retrim: bool = False
    steps: int = 0
    new_n: int = 0
    table: tuple = (0,) * CODES
    edges_populated: bool = False
    consistent: bool = True
    uniform: bool = True
    codes_populated: int = CODES
    rule: int = FULL_RULE
    phase: int = 0
    phase_valid: bool = False

    @property
    def passed(self):
        return self.verdict == PASSED

    @property
    def candidate(self):
        return self.passed and self.edges_populated


def check_round(k, n, counts, first_half):
    if not K_MIN <= k <= K_MAX:
        raise ValueError(f"k {k} is outside {K_MIN} to {K_MAX}")
    if not 0 <= n < TRIM_UNITS:
        raise ValueError(f"trim index {n} is outside 0 to {TRIM_UNITS - 1}")
    if len(counts) != CODES or len(first_half) != CODES:
        raise ValueError("a round has 16 counts and 16 first-half counts")
    if sum(counts) != 1 << k or sum(first_half) != 1 << (k - 1):
        raise ValueError(f"totals {sum(counts)} and {sum(first_half)} are not 2^{k} and 2^{k - 1}")
    if any(not 0 <= a <= h for a, h in zip(first_half, counts)):
        raise ValueError("a first-half count is negative or above its full count")


def near_nominal(k, counts):
    total = 1 << k
    return all(abs(160 * counts[q] - 10 * total) <= total for q in NON_EDGE_CODES)


def halves_agree(k, counts, first_half):
    return all(abs(2 * first_half[q] - counts[q]) <= HALF_BOUND[k] for q in NON_EDGE_CODES)


def populated_codes(counts):
    return sum(1 for count in counts if count)


def edge_difference(counts):
    return counts[3] + counts[11] - counts[7] - counts[15]


def delta_of(k, difference):
    value = (3125 * difference + (1 << k)) >> (k + 1)
    return min(max(value, DELTA_MIN), DELTA_MAX)


def sweep_needed(k, counts, difference):
    return any(counts[q] == 0 for q in EDGE_CODES) or 4 * abs(difference) >= 1 << k


def retrim_needed(k, difference):
    return 625 * abs(difference) > 12 << k


def retrim_steps(k, difference):
    return (40 * difference + (1 << (k - 1))) >> k


def table_of(k, counts):
    entries = []
    before = 0
    for count in counts:
        entries.append(min(ENTRY_MAX, (2 * before + count + (1 << (k - 8))) >> (k - 7)))
        before += count
    return tuple(entries)


def evaluate(k, n, counts, first_half, rule=FULL_RULE, spoiled=False, phase=0, phase_valid=False):
    check_round(k, n, counts, first_half)
    if rule not in (PLL_A_RULE, FULL_RULE):
        raise ValueError(f"hit rule {rule} is neither {PLL_A_RULE} nor {FULL_RULE}")
    if not 0 <= phase < PHASE_CODES:
        raise ValueError(f"group phase {phase} is outside 0 to {PHASE_CODES - 1}")
    counts = tuple(counts)
    consistent = halves_agree(k, counts, first_half)
    uniform = near_nominal(k, counts)
    populated = populated_codes(counts)
    flags = dict(consistent=consistent, uniform=uniform, codes_populated=populated, new_n=n,
                 edges_populated=all(counts[q] for q in EDGE_CODES), rule=rule, phase=phase,
                 phase_valid=bool(phase_valid))
    # a spoiled round is counted and nothing is taken from its counts
    if spoiled:
        return Round(k, n, SPOILED, **flags)
    if not consistent:
        return Round(k, n, HELD, **flags)
    difference = edge_difference(counts)
    delta = delta_of(k, difference)
    sweep = sweep_needed(k, counts, difference)
    if not uniform:
        if sweep and populated >= SWEEP_CODES:
            return Round(k, n, SWEEP_START, difference, delta, sweep=True, **flags)
        return Round(k, n, HELD, **flags)
    if sweep:
        return Round(k, n, PASSED, difference, delta, sweep=True, **flags)
    if retrim_needed(k, difference):
        steps = retrim_steps(k, difference)
        flags["new_n"] = (n - steps) % TRIM_UNITS
        return Round(k, n, PASSED, difference, delta, retrim=True, steps=steps, **flags)
    return Round(k, n, PASSED, difference, delta, table=table_of(k, counts), **flags)


def vector_line(result, spoiled, counts, first_half, engine):
    fields = [result.k, result.n, *counts, *first_half, result.verdict, result.difference, result.delta_ps,
              result.steps, result.new_n, int(result.sweep), *result.table, result.rule, int(spoiled),
              result.phase, int(result.phase_valid), engine.reference_code, int(engine.reference_valid)]
    return " ".join(str(value) for value in fields)


# sweep
@dataclass(frozen=True)
class Sweep:
    start: int
    index: int = 0
    repeats: int = 0
    best_n: int = None
    best_magnitude: int = None

    def target(self, index=None):
        return (self.start + SWEEP_STRIDE * (self.index if index is None else index)) % TRIM_UNITS


@dataclass(frozen=True)
class SweepStep:
    sweep: Sweep
    next_n: int
    done: bool = False
    failed: bool = False


def sweep_record(sweep, result):
    if result.n != sweep.target():
        raise ValueError(f"sweep round at n {result.n}, expected {sweep.target()}")
    if not result.passed and sweep.index and sweep.repeats < SWEEP_REPEATS:
        return SweepStep(replace(sweep, repeats=sweep.repeats + 1), sweep.target())
    if result.candidate and (sweep.best_magnitude is None or abs(result.difference) < sweep.best_magnitude):
        sweep = replace(sweep, best_n=result.n, best_magnitude=abs(result.difference))
    if sweep.index + 1 < SWEEP_ROUNDS:
        sweep = replace(sweep, index=sweep.index + 1, repeats=0)
        return SweepStep(sweep, sweep.target())
    if sweep.best_n is None:
        return SweepStep(sweep, sweep.start, done=True, failed=True)
    return SweepStep(sweep, sweep.best_n, done=True)


def sweep_begin(result):
    return sweep_record(Sweep(result.n), result)


# engine procedure, one round at a time
@dataclass(frozen=True)
class Engine:
    n: int
    k: int = K_DEFAULT
    auto_retrim: bool = True
    grants: int = 1
    sweep: Sweep = None
    sweep_done: bool = False
    sweep_failed: bool = False
    table: tuple = None
    rounds_passed: int = 0
    rounds_held: int = 0
    rounds_spoiled: int = 0
    last_rule: int = PLL_A_RULE
    last_phase: int = 0
    reference_code: int = 0
    reference_valid: bool = False
    adopt: bool = False
    enabled: bool = True
    retrims_requested: int = 0
    sweeps_started: int = 0
    tables_accepted: int = 0
    history: tuple = field(default=(), repr=False)


@dataclass(frozen=True)
class Action:
    kind: str
    n: int = None
    table: tuple = None


def retrim(engine, n):
    return replace(engine, n=n, retrims_requested=engine.retrims_requested + 1), Action("retrim", n)


def take_reference(engine, result):
    if result.phase_valid:
        return replace(engine, reference_code=result.phase, reference_valid=True)
    return engine


def step(engine, result):
    if not engine.enabled:
        raise ValueError("the engine is stopped and runs no round")
    if result.n != engine.n:
        raise ValueError(f"round measured at n {result.n}, engine at {engine.n}")
    # a pending adoption takes the m of the next round judged or spoiled, whatever its verdict
    adopting = engine.adopt
    engine = replace(engine, history=engine.history + (result,), last_rule=result.rule, last_phase=result.phase,
                     adopt=False)
    if adopting:
        engine = take_reference(engine, result)
    if result.verdict == SPOILED:
        # neither passed nor held, and a sweep in progress stays at its step
        return replace(engine, rounds_spoiled=min(engine.rounds_spoiled + 1, COUNTER_MAX)), Action("round")
    if result.passed:
        engine = replace(engine, rounds_passed=engine.rounds_passed + 1)
    else:
        engine = replace(engine, rounds_held=engine.rounds_held + 1)

    if engine.sweep is not None:
        # cleared auto-retrim ends the sweep without a result at any judged round, a held one with
        # repeats left included
        if not engine.auto_retrim:
            return replace(engine, sweep=None), Action("round")
        outcome = sweep_record(engine.sweep, result)
        if not outcome.done:
            engine = replace(engine, sweep=outcome.sweep)
        else:
            engine = replace(engine, sweep=None, sweep_done=not outcome.failed, sweep_failed=outcome.failed)
        if outcome.next_n == engine.n:
            return engine, Action("round")
        return retrim(engine, outcome.next_n)

    if result.sweep:
        if not (engine.auto_retrim and engine.grants):
            return engine, Action("round")
        outcome = sweep_begin(result)
        engine = replace(engine, grants=engine.grants - 1, sweep=outcome.sweep, sweep_done=False,
                         sweep_failed=False, sweeps_started=engine.sweeps_started + 1)
        return retrim(engine, outcome.next_n)
    if not result.passed:
        return engine, Action("round")
    if result.retrim:
        if not engine.auto_retrim:
            return replace(engine, retrims_requested=engine.retrims_requested + 1), Action("round")
        engine = replace(engine, adopt=True)
        return retrim(engine, result.new_n)
    engine = take_reference(replace(engine, table=result.table, tables_accepted=engine.tables_accepted + 1), result)
    return engine, Action("table", table=result.table)


# host writes that reach the engine
ADDR_CLOCK_TRIM = 0x0004
ADDR_CAL_CONTROL = 0x0005
ADDR_CAL_REFERENCE = 0x000D
ADDR_HIST_CONTROL = 0x0043


def reference_register(engine):
    return int(engine.reference_valid) << 4 | engine.reference_code


def stop(engine):
    return replace(engine, enabled=False, sweep=None, adopt=False)


def host_write(engine, addr, data):
    if addr == ADDR_CAL_REFERENCE:
        return replace(engine, reference_code=data & 0xF, reference_valid=bool(data >> 4 & 1))
    if addr == ADDR_CLOCK_TRIM:
        # the trim moves and the engine stops
        engine = replace(engine, n=index_of_trim(data & 0x3F, data >> 8 & 0x3), adopt=False)
        return stop(engine) if engine.enabled else engine
    if 0x0018 <= addr <= 0x001F or addr == ADDR_HIST_CONTROL:
        return stop(engine) if engine.enabled else engine
    if addr != ADDR_CAL_CONTROL:
        return engine
    engine = replace(engine, auto_retrim=bool(data >> 1 & 1), k=data >> 8 & 0x1F)
    if data >> 2 & 1:
        engine = replace(engine, grants=1)
    if data & 1 and not engine.enabled:
        return replace(engine, enabled=True, sweep_done=False, sweep_failed=False, table=None)
    if not data & 1 and engine.enabled:
        return stop(engine)
    return engine


# test vectors
def random_round(random, k, probabilities):
    total = 1 << k
    first = random.multinomial(total // 2, probabilities)
    second = random.multinomial(total // 2, probabilities)
    return [int(x) for x in first + second], [int(x) for x in first]


def code_fractions(offset_bins=0.0, spread=None):
    widths = numpy.ones(CODES)
    widths[[3, 11]] += offset_bins
    widths[[7, 15]] -= offset_bins
    if spread is not None:
        widths[list(NON_EDGE_CODES)] += spread
    widths = numpy.clip(widths, 0.0, None)
    return widths / widths.sum()


def even_split(counts):
    first = [h // 2 for h in counts]
    for q in range(CODES):
        if sum(first) == sum(counts) // 2:
            break
        if counts[q] % 2:
            first[q] += 1
    return first


def with_difference(total, difference):
    magnitude = abs(difference)
    low = max(1, total // CODES - magnitude // 4)
    high = (low + magnitude // 2, low + magnitude - magnitude // 2)
    edges = {3: high[0], 11: high[1], 7: low, 15: low}
    if difference < 0:
        edges = {3: low, 11: low, 7: high[0], 15: high[1]}
    rest = total - sum(edges.values())
    counts = [0] * CODES
    for number, q in enumerate(NON_EDGE_CODES):
        counts[q] = rest // len(NON_EDGE_CODES) + (number < rest % len(NON_EDGE_CODES))
    for q, value in edges.items():
        counts[q] = value
    return counts


def sparse_counts(total, empty):
    filled = [q for q in range(CODES) if q not in empty]
    counts = [0] * CODES
    for number, q in enumerate(filled):
        counts[q] = total // len(filled) + (number < total % len(filled))
    return counts


def slipping_round(k, periods):
    total = 1 << k
    phase = (numpy.arange(total) + 0.5) * periods / total % 1.0
    codes = numpy.minimum((phase * CODES).astype(int), CODES - 1)
    counts = numpy.bincount(codes, minlength=CODES)
    first = numpy.bincount(codes[:total // 2], minlength=CODES)
    return [int(x) for x in counts], [int(x) for x in first]


def edge_rounds(k):
    total = 1 << k
    uniform = [total // CODES] * CODES
    rounds = [(uniform, even_split(uniform))]

    # 10 % rule, one count inside and one outside on each side
    high = 11 * total // 160
    low = -(-9 * total // 160)
    for q, donor in ((0, 3), (6, 7), (14, 11)):
        for value in (high, high + 1, low, low - 1):
            counts = list(uniform)
            counts[donor] -= value - counts[q]
            counts[q] = value
            rounds.append((counts, even_split(counts)))

    # half rule at the bound and one beyond, both signs, balanced on an edge code
    bound = HALF_BOUND[k]
    for q, edge in ((1, 3), (12, 15)):
        for amount in (bound, bound + 1, -bound, -bound - 1):
            counts = list(uniform)
            if amount % 2:
                counts[q] += 1
                counts[edge] -= 1
            first = even_split(counts)
            shift = (counts[q] + amount) // 2 - first[q]
            first[q] += shift
            first[edge] -= shift
            if 0 <= first[q] <= counts[q] and 0 <= first[edge] <= counts[edge]:
                rounds.append((counts, first))

    # retrim rule at 30 ps, sweep rule at one bin, and a half-way step, both signs
    limit = (12 << k) // 625
    for magnitude in (limit, limit + 1, total // 16, total // 4 - 1, total // 4):
        for sign in (1, -1):
            counts = with_difference(total, sign * magnitude)
            rounds.append((counts, even_split(counts)))

    # sweep start from a round outside the 10 % rule, on SWEEP_CODES codes beside one fewer, on 12 codes,
    # on SWEEP_CODES codes with every edge code and D = 0, and at one bin
    for first_code in (4, 13):
        for filled in (SWEEP_CODES, SWEEP_CODES - 1):
            codes = {(first_code + j) % CODES for j in range(filled)}
            counts = sparse_counts(total, [q for q in range(CODES) if q not in codes])
            rounds.append((counts, even_split(counts)))
    for empty in ((3, 4, 5, 6), [q for q in range(CODES) if q not in (*EDGE_CODES, 0)]):
        counts = sparse_counts(total, empty)
        rounds.append((counts, even_split(counts)))
    for sign in (1, -1):
        counts = with_difference(total, sign * total // 4)
        counts[0] += counts[1] // 2
        counts[1] -= counts[1] // 2
        rounds.append((counts, even_split(counts)))

    # empty edge codes
    for q in EDGE_CODES:
        counts = list(uniform)
        counts[(q + 4) % CODES] += counts[q]
        counts[q] = 0
        rounds.append((counts, even_split(counts)))

    # entry 15 saturates when h15 is at most 2^(k-8)
    for small in sorted({1, max(1, (1 << (k - 8)) - 1), 1 << (k - 8), (1 << (k - 8)) + 1}):
        counts = list(uniform)
        counts[7] += counts[15] - small
        counts[15] = small
        rounds.append((counts, even_split(counts)))
    return rounds


def adversarial_rounds(k):
    total = 1 << k
    rounds = []

    # trigger locked to the sample clock, with and without jitter over two codes
    counts = [0] * CODES
    counts[5] = total
    rounds.append((counts, even_split(counts)))
    counts = [0] * CODES
    counts[5] = counts[6] = total // 2
    rounds.append((counts, even_split(counts)))

    # slipping triggers
    for periods in (1.0, 2.0, 2.3, 3.7):
        rounds.append(slipping_round(k, periods))

    # uniform round whose first half sits in half of the codes
    counts = [total // CODES] * CODES
    first = [counts[q] if q < CODES // 2 else 0 for q in range(CODES)]
    rounds.append((counts, first))
    return rounds


def random_rounds(random, k, count):
    rounds = []
    for _ in range(count):
        if random.random() < 0.3:
            offset = random.uniform(-1.3, 1.3)
        else:
            offset = random.normal(0.0, 0.15)
        spread = random.uniform(-0.08, 0.08, len(NON_EDGE_CODES))
        rounds.append(random_round(random, k, code_fractions(offset, spread)))
    return rounds


VECTOR_SEED = 20261222
FIXED_INDICES = (0, 159, 1, 80)
# every third round is taken under the pll a rule, and every seventh is written again as spoiled under
# the other rule, so the rule of the last round changes both ways
RULE_STRIDE = 3
SPOIL_STRIDE = 7
# the m of a round steps through every code, and every eleventh round has none
PHASE_STRIDE = 5
INVALID_PHASE_STRIDE = 11


def vector_round(engine, k, n, counts, first, rule, spoiled, phase, phase_valid):
    # the testbench plays the lines in order with auto-retrim off, so only table loads move the reference
    result = evaluate(k, n, counts, first, rule, spoiled, phase, phase_valid)
    engine, _ = step(replace(engine, n=n, history=()), result)
    return engine, vector_line(result, spoiled, counts, first, engine)


def write_vectors(folder, seed=VECTOR_SEED, per_k=40):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    random = numpy.random.default_rng(seed)
    written = {}
    engine = Engine(0, auto_retrim=False)
    for k in range(K_MIN, K_MAX + 1):
        lines = []
        rounds = edge_rounds(k) + adversarial_rounds(k) + random_rounds(random, k, per_k)
        for number, (counts, first) in enumerate(rounds):
            indices = FIXED_INDICES if number < 24 else (int(random.integers(TRIM_UNITS)),)
            rule = PLL_A_RULE if number % RULE_STRIDE == 0 else FULL_RULE
            phase = (PHASE_STRIDE * number + k) % PHASE_CODES
            phase_valid = number % INVALID_PHASE_STRIDE != INVALID_PHASE_STRIDE // 2
            for n in indices:
                engine, line = vector_round(engine, k, n, counts, first, rule, False, phase, phase_valid)
                lines.append(line)
            if number % SPOIL_STRIDE == 0:
                engine, line = vector_round(engine, k, indices[-1], counts, first, FULL_RULE - rule, True,
                                            (phase + 1) % PHASE_CODES, phase_valid)
                lines.append(line)
        (folder / f"cal_k{k:02d}.txt").write_text("\n".join(lines) + "\n")
        written[k] = len(lines)
    return written


# a sequence from power-up with auto-retrim on, for the engine's reference: rounds and host writes,
# each line with the trim index, CAL_REFERENCE, the m of the last round, the enable, whether a sweep is
# in progress and CAL_STATUS[4:3] after it
SEQUENCE_K = 12
SEQUENCE_FIELDS = 8 + 2 * CODES + 6
ROUND_EVENT, HOST_EVENT = 0, 1


def reference_events(k=SEQUENCE_K):
    total = 1 << k
    held = [total] + [0] * (CODES - 1)
    flat = [total // CODES] * CODES
    # 40 D / 2^k rounds to 2 and to 3 trim indices at k 12
    small, large = 160, 300
    control = 0x0003 | k << 8
    # a passing round with edge code 3 empty opens a sweep
    open_sweep = list(flat)
    open_sweep[7] += open_sweep[3]
    open_sweep[3] = 0
    return [
        (HOST_EVENT, ADDR_CAL_CONTROL, control),
        (ROUND_EVENT, held, 3, True, False),
        (ROUND_EVENT, flat, 4, True, False),
        (ROUND_EVENT, with_difference(total, small), 4, True, False),
        (ROUND_EVENT, flat, 5, True, True),
        (ROUND_EVENT, flat, 6, True, False),
        (ROUND_EVENT, with_difference(total, large), 6, True, False),
        (ROUND_EVENT, held, 7, True, False),
        (ROUND_EVENT, with_difference(total, -small), 7, True, False),
        (ROUND_EVENT, flat, 9, False, True),
        (ROUND_EVENT, held, 8, True, False),
        (ROUND_EVENT, with_difference(total, small), 8, True, False),
        (HOST_EVENT, ADDR_CLOCK_TRIM, 0x010A),
        (HOST_EVENT, ADDR_CAL_CONTROL, control),
        (ROUND_EVENT, held, 9, True, False),
        (HOST_EVENT, ADDR_CAL_REFERENCE, 0x13),
        (HOST_EVENT, ADDR_CAL_REFERENCE, 0x05),
        (ROUND_EVENT, with_difference(total, small), 10, True, False),
        (HOST_EVENT, ADDR_CAL_CONTROL, control & ~1),
        (HOST_EVENT, ADDR_CAL_CONTROL, control),
        (ROUND_EVENT, held, 11, True, False),
        (ROUND_EVENT, with_difference(total, small), 11, True, False),
        (ROUND_EVENT, flat, 12, True, False),
        (ROUND_EVENT, with_difference(total, small), 12, True, False),
        (HOST_EVENT, 0x0019, 0),
        (HOST_EVENT, ADDR_CAL_CONTROL, control),
        (ROUND_EVENT, held, 13, True, False),
        (ROUND_EVENT, with_difference(total, -large), 13, True, False),
        (ROUND_EVENT, held, 14, True, False),
        (ROUND_EVENT, with_difference(total, small), 14, True, False),
        (HOST_EVENT, ADDR_HIST_CONTROL, 0x2),
        (HOST_EVENT, ADDR_CAL_CONTROL, control),
        (ROUND_EVENT, flat, 15, True, True),
        # auto-retrim cleared during a sweep, then a held round at step 1 with its repeats left: the
        # sweep ends there, and the passing round after auto-retrim is set again loads a table
        (HOST_EVENT, ADDR_CAL_CONTROL, control | 0x4),
        (ROUND_EVENT, open_sweep, 0, True, False),
        (HOST_EVENT, ADDR_CAL_CONTROL, control & ~0x2),
        (ROUND_EVENT, held, 1, True, False),
        (HOST_EVENT, ADDR_CAL_CONTROL, control),
        (ROUND_EVENT, flat, 2, True, False),
        # the same with a passing round, and with a held round whose repeats are used up
        (HOST_EVENT, ADDR_CAL_CONTROL, control | 0x4),
        (ROUND_EVENT, open_sweep, 3, True, False),
        (HOST_EVENT, ADDR_CAL_CONTROL, control & ~0x2),
        (ROUND_EVENT, flat, 4, True, False),
        (HOST_EVENT, ADDR_CAL_CONTROL, control | 0x4),
        (ROUND_EVENT, open_sweep, 5, True, False),
        (ROUND_EVENT, held, 6, True, False),
        (ROUND_EVENT, held, 7, True, False),
        (HOST_EVENT, ADDR_CAL_CONTROL, control & ~0x2),
        (ROUND_EVENT, held, 8, True, False),
        (HOST_EVENT, ADDR_CAL_CONTROL, control),
        (ROUND_EVENT, flat, 9, True, False),
    ]


def write_reference_sequence(path, k=SEQUENCE_K):
    engine = Engine(0)
    lines = []
    rounds = 0
    for event in reference_events(k):
        if event[0] == HOST_EVENT:
            _, addr, data = event
            engine = host_write(engine, addr, data)
            head = [HOST_EVENT, 0, addr, data] + [0] * (4 + 2 * CODES)
        else:
            _, counts, phase, phase_valid, spoiled = event
            rule = FULL_RULE if rounds % 2 else PLL_A_RULE
            first = even_split(counts)
            result = evaluate(k, engine.n, counts, first, rule, spoiled, phase, phase_valid)
            head = [ROUND_EVENT, rounds % 2, k, engine.n, phase, int(phase_valid), int(spoiled), rule, *counts,
                    *first]
            engine, _ = step(engine, result)
            rounds += 1
        fields = head + [engine.n, reference_register(engine), engine.last_phase, int(engine.enabled),
                         int(engine.sweep is not None), int(engine.sweep_done) << 1 | int(engine.sweep_failed)]
        lines.append(" ".join(str(value) for value in fields))
    Path(path).write_text("\n".join(lines) + "\n")
    return len(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.calibration")
    commands = parser.add_subparsers(dest="command", required=True)
    verdicts = ("verdict field: 0 held, 1 passed, 2 halves agree, the 10 % rule fails, "
                f"{SWEEP_CODES} or more codes are non-zero and the sweep condition holds (starts a sweep when "
                "granted), 3 spoiled")
    vectors = commands.add_parser("vectors", help="write round vectors for the engine's unit testbench",
                                  description=f"Write round vectors for the engine's unit testbench, {verdicts}.")
    vectors.add_argument("folder")
    vectors.add_argument("--seed", type=int, default=VECTOR_SEED)
    vectors.add_argument("--per-k", type=int, default=40, help="random rounds per k")
    stats = commands.add_parser("stats", help="print the round statistics, analytic and by Monte Carlo")
    stats.add_argument("--seed", type=int, default=None)
    stats.add_argument("--rounds", type=int, default=None, help="Monte Carlo rounds per k")
    args = parser.parse_args(argv)
    if args.command == "stats":
        from model import calibration_stats
        return calibration_stats.report(args.seed or calibration_stats.STATS_SEED,
                                        args.rounds or calibration_stats.STATS_ROUNDS)
    written = write_vectors(args.folder, args.seed, args.per_k)
    events = write_reference_sequence(Path(args.folder) / "reference.txt")
    print(f"{sum(written.values())} rounds for k {min(written)} to {max(written)} and a reference sequence of "
          f"{events} events written to {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
