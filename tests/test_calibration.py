import math
import subprocess
import sys
from pathlib import Path

import numpy
import pytest

from model import calibration as cal
from model.capture import bin_widths, fold, sampling_instants, table_from_histogram, trim_shift, Cell

ROOT = Path(__file__).resolve().parent.parent
KS = range(cal.K_MIN, cal.K_MAX + 1)
LISTED_BOUNDS = {8: 20, 9: 28, 10: 39, 11: 55, 12: 78, 13: 110, 14: 155, 15: 220, 16: 310, 17: 439, 18: 620,
                 19: 877, 20: 1240}


def uniform(k):
    return [(1 << k) // 16] * 16


def halves(counts):
    return cal.even_split(counts)


def run(k, counts, first=None, n=0):
    return cal.evaluate(k, n, counts, halves(counts) if first is None else first)


def counts_for_widths(k, widths):
    total = 1 << k
    edges = numpy.cumsum([0.0] + list(widths)) / sum(widths)
    points = numpy.floor(edges * total + 0.5).astype(int)
    return [int(x) for x in numpy.diff(points)]


# round arithmetic
@pytest.mark.parametrize("k", KS)
def test_uniform_histogram_gives_nominal_table(k):
    result = run(k, uniform(k))
    assert result.passed and not result.sweep and not result.retrim
    assert (result.difference, result.delta_ps, result.steps, result.new_n) == (0, 0, 0, 0)
    assert result.table == tuple(16 * q + 8 for q in range(16))


@pytest.mark.parametrize("k", (8, 14, 20))
def test_totals_must_be_exact(k):
    counts = uniform(k)
    with pytest.raises(ValueError):
        cal.evaluate(k, 0, [counts[0] + 1] + counts[1:], halves(counts))
    first = halves(counts)
    with pytest.raises(ValueError):
        cal.evaluate(k, 0, counts, [first[0] + 1] + first[1:])
    first = list(first)
    first[0], first[1] = counts[0] + 1, first[1] - (counts[0] + 1 - first[0])
    with pytest.raises(ValueError):
        cal.evaluate(k, 0, counts, first)


def test_k_and_n_ranges():
    for k, n in ((7, 0), (21, 0), (16, 160), (16, -1)):
        with pytest.raises(ValueError):
            cal.check_round(k, n, [0] * 16, [0] * 16)
    assert [cal.clamp_k(k) for k in (0, 13, 14, 16, 20, 21, 31)] == [14, 14, 14, 16, 20, 20, 20]
    assert cal.clamp_k(9, k_min=8) == 9


@pytest.mark.parametrize("k", KS)
def test_half_bound_values(k):
    assert cal.HALF_BOUND[k] == LISTED_BOUNDS[k]
    assert cal.HALF_BOUND[k] == math.ceil(5 * math.sqrt(15 * 2 ** k) / 16)


@pytest.mark.parametrize("k", (9, 14, 16, 20))
def test_table_entry_saturates(k):
    third = 1 << (k - 8)
    for small, entry in ((1, 255), (third, 255), (third + 1, 255), (3 * third, 255), (3 * third + 1, 254)):
        counts = uniform(k)
        counts[7] += counts[15] - small
        counts[15] = small
        result = run(k, counts)
        assert not result.sweep and result.table[15] == entry
    before = (1 << k) - third
    assert (2 * before + third + third) >> (k - 7) == 256


def test_table_matches_the_capture_model_rounding():
    random = numpy.random.default_rng(7)
    for k in (12, 16, 20):
        for _ in range(50):
            counts, first = cal.random_round(random, k, cal.code_fractions(random.normal(0, 0.1)))
            result = cal.evaluate(k, 0, counts, first)
            if result.passed and not result.sweep and not result.retrim:
                assert list(result.table) == table_from_histogram(counts)


@pytest.mark.parametrize("k", (14, 16, 20))
@pytest.mark.parametrize("offset_ps", (60.0, -60.0, 150.0, -150.0, 300.0, -300.0))
def test_delta_sign_follows_the_pll_b_group(k, offset_ps):
    cells = [Cell(j, 800.0, 1500.0, f"S{j}") for j in range(16)]
    times = sampling_instants(cells, pll_b_offset_ps=offset_ps)
    counts = counts_for_widths(k, bin_widths([t - times[0] for t in times]))
    result = run(k, counts, n=40)
    assert result.passed and result.retrim
    assert result.delta_ps == pytest.approx(offset_ps, abs=1)
    assert math.copysign(1, result.steps) == math.copysign(1, offset_ps)

    # the requested trim takes the offset out to within half a step
    before = trim_shift(*cal.trim_of_index(40))
    after = trim_shift(*cal.trim_of_index(result.new_n))
    assert abs(fold(offset_ps + after - before)) <= 39.0625 / 2 + 1


@pytest.mark.parametrize("k", KS)
def test_delta_and_steps_are_rounded_half_up(k):
    total = 1 << k
    for difference in (-total // 4 + 1, -total // 16, -7, -1, 0, 1, 7, total // 16, total // 4 - 1):
        exact = 3125 * difference / 2 ** (k + 1)
        assert cal.delta_of(k, difference) == math.floor(exact + 0.5)
        assert cal.retrim_steps(k, difference) == math.floor(40 * difference / total + 0.5)
    assert cal.retrim_steps(k, total // 16) == 3
    assert cal.retrim_steps(k, -total // 16) == -2
    assert cal.delta_of(k, total) == 1563 and cal.delta_of(k, -total) == -1562


@pytest.mark.parametrize("n, steps, wrapped", ((1, 3, 158), (0, 1, 159), (158, -3, 1), (159, -1, 0), (80, 5, 75)))
def test_requested_index_wraps_modulo_160(n, steps, wrapped):
    k = 16
    total = 1 << k
    limit = (12 << k) // 625
    difference = (steps * total) // 40 if abs(steps) > 1 else steps * (limit + 1)
    assert cal.retrim_steps(k, difference) == steps
    counts = cal.with_difference(total, difference)
    result = run(k, counts, n=n)
    assert result.retrim and result.steps == steps and result.new_n == wrapped


@pytest.mark.parametrize("k", KS)
def test_retrim_boundary_at_30_ps(k):
    total = 1 << k
    limit = (12 << k) // 625
    assert 1562.5 * limit / total <= 30 < 1562.5 * (limit + 1) / total
    for sign in (1, -1):
        inside = run(k, cal.with_difference(total, sign * limit))
        outside = run(k, cal.with_difference(total, sign * (limit + 1)))
        assert inside.passed and outside.passed
        assert inside.difference == sign * limit and not inside.retrim and inside.table[0]
        assert outside.difference == sign * (limit + 1) and outside.retrim
        assert outside.steps == sign * abs(outside.steps) and outside.table == (0,) * 16


@pytest.mark.parametrize("k", (14, 16, 20))
def test_retrim_between_30_and_40_ps(k):
    total = 1 << k
    difference = (35 * total) // 1562
    result = run(k, cal.with_difference(total, difference), n=50)
    assert 30 < result.delta_ps <= 40
    assert result.retrim and result.steps == 1 and result.new_n == 49


@pytest.mark.parametrize("k", KS)
def test_sweep_boundary_at_one_bin(k):
    total = 1 << k
    for sign in (1, -1):
        at = run(k, cal.with_difference(total, sign * total // 4))
        below = run(k, cal.with_difference(total, sign * (total // 4 - 1)))
        assert at.passed and at.sweep and at.candidate and not at.retrim and at.new_n == at.n
        assert below.passed and not below.sweep and below.retrim and abs(below.steps) == 10
        assert at.table == below.table == (0,) * 16


@pytest.mark.parametrize("q", cal.EDGE_CODES)
def test_empty_edge_code_starts_a_sweep(q):
    k = 16
    counts = uniform(k)
    counts[(q + 4) % 16] += counts[q]
    counts[q] = 0
    result = run(k, counts)
    assert result.passed and result.sweep and not result.candidate and result.table == (0,) * 16


@pytest.mark.parametrize("k", KS)
def test_ten_percent_rule_boundaries(k):
    total = 1 << k
    high = 11 * total // 160
    low = -(-9 * total // 160)
    assert 160 * high - 10 * total <= total < 160 * (high + 1) - 10 * total
    for value, passes in ((high, True), (high + 1, False), (low, True), (low - 1, False)):
        for q, donor in ((0, 3), (10, 11)):
            counts = uniform(k)
            counts[donor] -= value - counts[q]
            counts[q] = value
            assert run(k, counts).passed == passes


@pytest.mark.parametrize("k", range(10, cal.K_MAX + 1))
def test_half_rule_boundaries(k):
    bound = cal.HALF_BOUND[k]
    for amount in (bound, -bound, bound + 1, -bound - 1):
        counts = uniform(k)
        if amount % 2:
            counts[5] += 1
            counts[7] -= 1
        first = halves(counts)
        shift = (counts[5] + amount) // 2 - first[5]
        first[5] += shift
        first[7] -= shift
        assert 2 * first[5] - counts[5] == amount
        assert run(k, counts, first).passed == (abs(amount) <= bound)


def test_edge_codes_are_not_tested_for_uncorrelation():
    k = 16
    counts = uniform(k)
    first = halves(counts)
    first[3] += 1000
    first[4] -= 0
    first[7] -= 1000
    assert run(k, counts, first).passed


@pytest.mark.parametrize("k", (8, 14, 16, 20))
def test_correlated_histograms_are_held(k):
    total = 1 << k
    for codes in ((5,), (5, 6), (0, 4, 8, 12)):
        counts = [0] * 16
        for q in codes:
            counts[q] = total // len(codes)
        result = run(k, counts)
        assert not result.passed and result.verdict == cal.HELD and result.consistent
        assert (result.difference, result.delta_ps, result.sweep, result.retrim) == (0, 0, False, False)
        assert result.table == (0,) * 16 and result.new_n == result.n


@pytest.mark.parametrize("k", range(cal.K_MIN_IMAGE, cal.K_MAX + 1))
def test_slipping_trigger_is_held(k):
    for periods in (0.5, 1.0, 2.3, 3.0, 3.7):
        assert run(k, *cal.slipping_round(k, periods)).verdict == cal.HELD


@pytest.mark.parametrize("k", range(cal.K_MIN_IMAGE, cal.K_MAX + 1))
def test_even_periods_of_slip_pass_as_uniform(k):
    for periods in (2.0, 4.0, 16.0):
        result = run(k, *cal.slipping_round(k, periods))
        assert result.passed and result.table == tuple(16 * q + 8 for q in range(16))


# trim index
def test_trim_index_mapping_is_a_bijection():
    pairs = [cal.trim_of_index(n) for n in range(160)]
    assert sorted(pairs) == [(c, d) for c in range(40) for d in range(4)]
    for n, (c, d) in enumerate(pairs):
        assert cal.index_of_trim(c, d) == n
        assert trim_shift(c, d) % 6250 == pytest.approx(39.0625 * n)
    assert cal.trim_of_index(1) == (39, 1)
    for bad in (-1, 160):
        with pytest.raises(ValueError):
            cal.trim_of_index(bad)


def test_trim_c_folds_40_to_63():
    for c in range(40, 64):
        for d in range(4):
            assert cal.index_of_trim(c, d) == cal.index_of_trim(c - 40, d)


# sweep
def sweep_round(n, difference, held=False, populated=True):
    return cal.Round(16, n, cal.HELD if held else cal.PASSED, difference, sweep=True, new_n=n,
                     edges_populated=populated)


def test_sweep_visits_sixteen_indices_and_keeps_the_best():
    differences = [30000, 9000, 800, -800, 5000] + [20000] * 11
    start = 155
    outcome = cal.sweep_begin(sweep_round(start, differences[0], populated=False))
    visited = [start]
    for i in range(1, 16):
        n = outcome.next_n
        visited.append(n)
        assert n == (start + 10 * i) % 160
        held = cal.sweep_record(outcome.sweep, sweep_round(n, 0, held=True))
        assert held.next_n == n and held.sweep.index == i and held.sweep.repeats == 1
        outcome = cal.sweep_record(held.sweep, sweep_round(n, differences[i]))
    assert len(set(visited)) == 16
    assert outcome.done and not outcome.failed
    assert outcome.next_n == (start + 20) % 160


def test_sweep_without_candidate_returns_to_start():
    outcome = cal.sweep_begin(sweep_round(7, 0, populated=False))
    for _ in range(15):
        outcome = cal.sweep_record(outcome.sweep, sweep_round(outcome.next_n, 0, populated=False))
    assert outcome.done and outcome.failed and outcome.next_n == 7


def test_sweep_refuses_a_round_at_the_wrong_index():
    outcome = cal.sweep_begin(sweep_round(0, 100))
    with pytest.raises(ValueError):
        cal.sweep_record(outcome.sweep, sweep_round(20, 100))


# engine procedure
def test_sweep_needs_a_grant_and_auto_retrim():
    k = 16
    total = 1 << k
    counts = cal.with_difference(total, total // 4)
    result = run(k, counts, n=30)
    for engine in (cal.Engine(30, grants=0), cal.Engine(30, auto_retrim=False)):
        after, action = cal.step(engine, result)
        assert action.kind == "round" and after.sweep is None and after.n == 30 and after.rounds_passed == 1
    after, action = cal.step(cal.Engine(30), result)
    assert action == cal.Action("retrim", 40) and after.grants == 0 and after.sweep is not None


def test_engine_retrim_table_and_hold():
    k = 16
    total = 1 << k
    engine = cal.Engine(12)
    engine, action = cal.step(engine, run(k, cal.with_difference(total, 4000), n=12))
    assert action.kind == "retrim" and action.n == 10 and engine.retrims_requested == 1
    engine, action = cal.step(engine, run(k, [total] + [0] * 15, n=10))
    assert action.kind == "round" and engine.rounds_held == 1 and engine.n == 10
    engine, action = cal.step(engine, run(k, uniform(k), n=10))
    assert action.kind == "table" and engine.table == tuple(16 * q + 8 for q in range(16))
    manual, action = cal.step(cal.Engine(12, auto_retrim=False), run(k, cal.with_difference(total, 4000), n=12))
    assert action.kind == "round" and manual.n == 12 and manual.retrims_requested == 1


# spoiled rounds
def spoiled(k, counts, n=0, rule=cal.FULL_RULE):
    return cal.evaluate(k, n, counts, halves(counts), rule, spoiled=True)


@pytest.mark.parametrize("k", (8, 16, 20))
def test_spoiled_round_gives_no_decision(k):
    total = 1 << k
    for counts in (uniform(k), cal.with_difference(total, total // 16), cal.with_difference(total, total // 4),
                   [total] + [0] * 15):
        result = spoiled(k, counts, n=33, rule=cal.PLL_A_RULE)
        assert result.verdict == cal.SPOILED and not result.passed and not result.candidate
        assert not result.sweep and not result.retrim and result.new_n == 33
        assert (result.difference, result.delta_ps, result.steps) == (0, 0, 0)
        assert result.table == (0,) * 16 and result.rule == cal.PLL_A_RULE


def test_spoiled_round_is_counted_alone():
    k = 16
    total = 1 << k
    engine = cal.Engine(12)
    for counts in (uniform(k), cal.with_difference(total, 4000), cal.with_difference(total, total // 4)):
        engine, action = cal.step(engine, spoiled(k, counts, n=12, rule=cal.PLL_A_RULE))
        assert action == cal.Action("round")
    assert (engine.rounds_spoiled, engine.rounds_passed, engine.rounds_held) == (3, 0, 0)
    assert (engine.n, engine.grants, engine.sweep, engine.table, engine.retrims_requested) == (12, 1, None, None, 0)
    assert engine.last_rule == cal.PLL_A_RULE


def test_last_rule_follows_judged_and_spoiled_rounds():
    k = 16
    engine = cal.Engine(12)
    assert engine.last_rule == cal.PLL_A_RULE
    engine, _ = cal.step(engine, run(k, [1 << k] + [0] * 15, n=12))
    assert engine.last_rule == cal.FULL_RULE and engine.rounds_held == 1
    engine, _ = cal.step(engine, spoiled(k, uniform(k), n=12, rule=cal.PLL_A_RULE))
    assert engine.last_rule == cal.PLL_A_RULE
    engine, _ = cal.step(engine, cal.evaluate(k, 12, uniform(k), halves(uniform(k)), cal.FULL_RULE))
    assert engine.last_rule == cal.FULL_RULE and engine.tables_accepted == 1


def test_spoiled_counter_saturates():
    engine = cal.Engine(0, rounds_spoiled=cal.COUNTER_MAX - 1)
    engine, _ = cal.step(engine, spoiled(16, uniform(16)))
    assert engine.rounds_spoiled == cal.COUNTER_MAX == 0xFFFF
    engine, _ = cal.step(engine, spoiled(16, uniform(16)))
    assert engine.rounds_spoiled == 0xFFFF


def test_spoiled_round_leaves_a_sweep_at_its_step():
    k = 16
    total = 1 << k
    engine, action = cal.step(cal.Engine(30), run(k, cal.with_difference(total, total // 4), n=30))
    assert action == cal.Action("retrim", 40)
    held = [total] + [0] * 15
    engine, action = cal.step(engine, run(k, held, n=40))
    assert action.kind == "round" and engine.sweep.repeats == 1
    for _ in range(4):
        before = engine.sweep
        engine, action = cal.step(engine, spoiled(k, uniform(k), n=40))
        assert action == cal.Action("round") and engine.sweep == before and engine.n == 40
    engine, action = cal.step(engine, run(k, held, n=40))
    assert action.kind == "round" and engine.sweep.repeats == 2
    engine, action = cal.step(engine, run(k, held, n=40))
    assert action == cal.Action("retrim", 50) and engine.sweep.index == 2


def test_rule_must_be_zero_or_one():
    with pytest.raises(ValueError):
        cal.evaluate(16, 0, uniform(16), halves(uniform(16)), rule=2)


# vectors
def test_vectors_are_deterministic_and_consistent(tmp_path):
    first = cal.write_vectors(tmp_path / "one")
    second = cal.write_vectors(tmp_path / "two")
    assert first == second and sorted(first) == list(KS)
    for k in KS:
        text = (tmp_path / "one" / f"cal_k{k:02d}.txt").read_text()
        assert text == (tmp_path / "two" / f"cal_k{k:02d}.txt").read_text()
        kinds = set()
        for line in text.splitlines():
            fields = [int(x) for x in line.split()]
            assert len(fields) == 62 and fields[0] == k
            counts, first_half = fields[2:18], fields[18:34]
            verdict, difference, delta, steps, new_n, sweep = fields[34:40]
            rule, spoiled, phase, phase_valid, reference, reference_valid = fields[56:62]
            result = cal.evaluate(k, fields[1], counts, first_half, rule, bool(spoiled), phase, bool(phase_valid))
            assert verdict == result.verdict and sweep == result.sweep and new_n == result.new_n
            assert (difference, delta, steps) == (result.difference, result.delta_ps, result.steps)
            assert tuple(fields[40:56]) == result.table
            assert rule in (cal.PLL_A_RULE, cal.FULL_RULE) and spoiled == (verdict == cal.SPOILED)
            if verdict in (cal.HELD, cal.SPOILED):
                assert (difference, delta, sweep, steps) == (0, 0, 0, 0) and not any(fields[40:56])
            if verdict == cal.SWEEP_START:
                assert sweep and not steps and not any(fields[40:56])
            kinds.add({0: "held", 2: "start", 3: "spoiled"}.get(verdict)
                      or ("sweep" if sweep else "retrim" if steps else "table"))
            kinds.add(("rule", rule))
            if verdict == cal.PASSED and not sweep and not steps and phase_valid:
                assert (reference, reference_valid) == (phase, 1)
            kinds.add(("reference", reference_valid))
        assert kinds >= {"held", "start", "sweep", "retrim", "table", "spoiled", ("rule", 0), ("rule", 1)}
        assert kinds <= {"held", "start", "sweep", "retrim", "table", "spoiled", ("rule", 0), ("rule", 1),
                         ("reference", 0), ("reference", 1)}


def test_vector_command(tmp_path):
    done = subprocess.run([sys.executable, "-m", "model.calibration", "vectors", str(tmp_path)], cwd=ROOT,
                          capture_output=True, text=True, timeout=120)
    assert done.returncode == 0, done.stderr
    assert sorted(path.name for path in tmp_path.iterdir()) == [f"cal_k{k:02d}.txt" for k in KS] + ["reference.txt"]


# sweep start outside the 10 % rule
def sparse(k, empty):
    counts = cal.sparse_counts(1 << k, empty)
    return counts, halves(counts)


def filled(k, codes):
    return sparse(k, [q for q in range(16) if q not in codes])


def test_sweep_codes_from_the_capture_map():
    assert cal.SWEEP_CODES == 5


@pytest.mark.parametrize("k", KS)
def test_sweep_start_needs_sweep_codes(k):
    cases = []
    for start in (4, 13):
        for count, verdict in ((cal.SWEEP_CODES, cal.SWEEP_START), (cal.SWEEP_CODES - 1, cal.HELD)):
            cases.append(({(start + j) % 16 for j in range(count)}, verdict))
    cases += [(set(range(16)) - {3, 4, 5, 6}, cal.SWEEP_START), (set(range(16)) - {15, 0, 1, 2}, cal.SWEEP_START)]
    for codes, verdict in cases:
        result = run(k, *filled(k, codes))
        assert result.consistent and not result.uniform and result.codes_populated == len(codes)
        assert result.verdict == verdict and result.sweep == (verdict == cal.SWEEP_START)
        assert not result.retrim and result.new_n == result.n and result.table == (0,) * 16


@pytest.mark.parametrize("k", (14, 16, 20))
def test_sweep_start_needs_the_sweep_condition(k):
    total = 1 << k
    for magnitude, verdict in ((total // 4, cal.SWEEP_START), (total // 4 - 1, cal.HELD)):
        for sign in (1, -1):
            counts = cal.with_difference(total, sign * magnitude)
            counts[0] += counts[1] // 2
            counts[1] -= counts[1] // 2
            result = run(k, counts)
            assert result.codes_populated == 16 and not result.uniform
            assert result.verdict == verdict
            if verdict == cal.SWEEP_START:
                assert result.difference == sign * magnitude and result.delta_ps == cal.delta_of(k, sign * magnitude)
    # twelve codes, and SWEEP_CODES codes, with every edge code populated and no sweep condition
    counts, first = sparse(k, (0, 1, 2, 4))
    result = run(k, counts, first)
    assert result.codes_populated == 12 and result.verdict == cal.HELD and not result.sweep
    codes = set(cal.EDGE_CODES) | set(range(cal.SWEEP_CODES - 4))
    result = run(k, *filled(k, codes))
    assert result.codes_populated == cal.SWEEP_CODES and result.difference == 0
    assert result.verdict == cal.HELD and not result.sweep


def test_sweep_start_needs_agreeing_halves():
    k = 16
    counts, first = sparse(k, (3, 4, 5, 6))
    bound = cal.HALF_BOUND[k]
    first[0] += bound
    first[1] -= bound
    result = run(k, counts, first)
    assert not result.consistent and result.verdict == cal.HELD and not result.sweep


def test_sweep_start_is_counted_held_and_needs_a_grant():
    result = run(16, *sparse(16, (3, 4, 5, 6)), n=20)
    for engine in (cal.Engine(20, grants=0), cal.Engine(20, auto_retrim=False)):
        after, action = cal.step(engine, result)
        assert action.kind == "round" and after.sweep is None and after.rounds_held == 1
    after, action = cal.step(cal.Engine(20), result)
    assert action == cal.Action("retrim", 30) and after.grants == 0 and after.sweeps_started == 1
    assert after.rounds_held == 1 and after.rounds_passed == 0 and after.retrims_requested == 1


# sweep repeats
def test_held_sweep_round_repeats_at_most_twice():
    outcome = cal.sweep_begin(sweep_round(40, 0, populated=False))
    assert outcome.next_n == 50
    for repeat in (1, 2):
        outcome = cal.sweep_record(outcome.sweep, sweep_round(50, 0, held=True))
        assert outcome.next_n == 50 and outcome.sweep.repeats == repeat and outcome.sweep.index == 1
    outcome = cal.sweep_record(outcome.sweep, sweep_round(50, 0, held=True))
    assert outcome.next_n == 60 and outcome.sweep.index == 2 and outcome.sweep.repeats == 0
    assert outcome.sweep.best_n is None

    # a pass after one repeat moves on at once and is a candidate
    outcome = cal.sweep_record(outcome.sweep, sweep_round(60, 0, held=True))
    outcome = cal.sweep_record(outcome.sweep, sweep_round(60, 500))
    assert outcome.next_n == 70 and outcome.sweep.best_n == 60 and outcome.sweep.repeats == 0


@pytest.mark.parametrize("repeats", (0, 1, 2))
def test_auto_retrim_cleared_ends_a_sweep_at_a_held_round(repeats):
    # the board: codes 0, 1, 2, 4 and 5 only, so consistent, not uniform and edge code 3 empty
    k = 14
    held = sparse(k, [q for q in range(16) if q not in (0, 1, 2, 4, 5)])
    opening = run(k, *held, n=0)
    assert opening.verdict == cal.SWEEP_START
    engine, action = cal.step(cal.Engine(0, k=k), opening)
    assert action == cal.Action("retrim", 10) and engine.sweep.index == 1
    for _ in range(repeats):
        engine, action = cal.step(engine, run(k, *held, n=10))
        assert action.kind == "round"
    assert engine.sweep.repeats == repeats
    engine = cal.host_write(engine, cal.ADDR_CAL_CONTROL, 0x0E01)
    assert engine.sweep is not None
    engine, action = cal.step(engine, run(k, *held, n=10))
    assert action.kind == "round" and engine.sweep is None and engine.n == 10
    assert not engine.sweep_done and not engine.sweep_failed and engine.retrims_requested == 1
    assert engine.rounds_held == 2 + repeats

    # with auto-retrim set again and no grant, nothing resumes the sweep
    engine = cal.host_write(engine, cal.ADDR_CAL_CONTROL, 0x0E03)
    engine, action = cal.step(engine, run(k, *held, n=10))
    assert action.kind == "round" and engine.sweep is None and engine.retrims_requested == 1
    engine, action = cal.step(engine, run(k, uniform(k), n=10))
    assert action.kind == "table" and engine.sweep is None and engine.n == 10


def test_auto_retrim_cleared_ends_a_sweep_at_a_passing_round():
    k = 16
    total = 1 << k
    engine, _ = cal.step(cal.Engine(10), run(k, *sparse(k, (3, 4, 5, 6)), n=10))
    engine = cal.host_write(engine, cal.ADDR_CAL_CONTROL, 0x1001)
    engine, action = cal.step(engine, run(k, cal.with_difference(total, 3000), n=20))
    assert action.kind == "round" and engine.sweep is None and engine.n == 20 and engine.table is None
    assert not engine.sweep_done and not engine.sweep_failed


def test_sweep_of_held_rounds_ends_after_48_rounds():
    k = 16
    held = sparse(k, (3, 4, 5, 6, 8))
    engine, action = cal.step(cal.Engine(0), run(k, *sparse(k, (3, 4, 5, 6)), n=0))
    rounds = 1
    while engine.sweep is not None:
        engine, action = cal.step(engine, run(k, *held, n=engine.n))
        rounds += 1
    assert rounds == 1 + 15 * 3 and engine.sweep_failed and action == cal.Action("retrim", 0)
    assert engine.retrims_requested == 16 and engine.rounds_held == rounds


def test_sweep_start_round_is_not_a_candidate():
    k = 16
    total = 1 << k
    engine, _ = cal.step(cal.Engine(10), run(k, *sparse(k, (3, 4, 5, 6)), n=10))
    for _ in range(15):
        counts = cal.with_difference(total, 3000 if engine.n == 60 else 9000)
        engine, action = cal.step(engine, run(k, counts, n=engine.n))
    assert engine.sweep_done and action == cal.Action("retrim", 60) and engine.retrims_requested == 16


# locked trigger
@pytest.mark.parametrize("k", (8, 14, 16, 20))
def test_locked_trigger_with_little_jitter_never_starts_a_sweep(k):
    total = 1 << k
    engine = cal.Engine(3, k=k)
    sets = ((5,), (5, 6), (15, 0), (3,), (2, 3, 4), (14, 15, 0, 1), tuple(range(cal.SWEEP_CODES - 1)))
    for codes in sets:
        counts = [0] * 16
        for number, q in enumerate(codes):
            counts[q] = total // len(codes) + (number < total % len(codes))
        result = run(k, counts, n=3)
        assert result.verdict == cal.HELD and not result.sweep
        engine, action = cal.step(engine, result)
        assert action.kind == "round" and engine.sweep is None and engine.grants == 1
    assert engine.rounds_held == len(sets) and engine.n == 3


@pytest.mark.parametrize("k", (14, 16))
def test_locked_trigger_on_sweep_codes_spends_the_grant_on_a_failed_sweep(k):
    # known weakness: a locked trigger with jitter over SWEEP_CODES codes starts one sweep per grant
    counts, first = filled(k, set(range(4, 4 + cal.SWEEP_CODES)))
    engine = cal.Engine(50, k=k)
    for _ in range(1 + 15 * 3):
        engine, action = cal.step(engine, run(k, counts, first, n=engine.n))
        if engine.sweeps_started and engine.sweep is None:
            break
    assert engine.sweeps_started == 1 and engine.sweep is None and engine.sweep_failed and engine.n == 50
    assert engine.grants == 0 and engine.tables_accepted == 0
    engine, action = cal.step(engine, run(k, counts, first, n=50))
    assert action.kind == "round" and engine.sweep is None and engine.sweeps_started == 1


# statistics
def test_stats_classification_matches_the_model():
    from model import calibration_stats as stats
    random = numpy.random.default_rng(11)
    sources = [numpy.full(16, 1 / 16), stats.widths_with_spread(0.12), cal.code_fractions(1.2),
               stats.locked_probabilities(1000.0, 700.0), stats.locked_probabilities(3000.0, 300.0)]
    for k in (8, 14, 16):
        for probabilities in sources:
            counts, first = stats.draw(random, k, probabilities, 40)
            kinds = stats.classify(k, counts, first)
            for row in range(40):
                result = cal.evaluate(k, 0, [int(x) for x in counts[row]], [int(x) for x in first[row]])
                assert kinds["verdict"][row] == result.verdict
                assert kinds["retrim"][row] == result.retrim


def test_false_retrim_rate_uses_30_ps():
    from model import calibration_stats as stats
    k = 12
    limit = (12 << k) // 625
    assert stats.false_retrim_rate(k) == pytest.approx(2 * stats.normal_tail((limit + 0.5) / 32))


# reference group phase
def at(k, n, counts, phase, phase_valid=True, spoiled=False):
    return cal.evaluate(k, n, counts, halves(counts), cal.FULL_RULE, spoiled, phase, phase_valid)


def test_reference_is_invalid_until_a_table_load():
    k = 16
    engine = cal.Engine(12)
    assert (engine.reference_code, engine.reference_valid, cal.reference_register(engine)) == (0, False, 0)
    engine, _ = cal.step(engine, at(k, 12, [1 << k] + [0] * 15, 7))
    assert not engine.reference_valid and engine.last_phase == 7
    engine, action = cal.step(engine, at(k, 12, uniform(k), 7))
    assert action.kind == "table" and cal.reference_register(engine) == 0x17
    engine, action = cal.step(engine, at(k, 12, uniform(k), 9, phase_valid=False))
    assert action.kind == "table" and cal.reference_register(engine) == 0x17 and engine.last_phase == 9


def test_formula_retrim_adopts_the_next_m():
    k = 16
    total = 1 << k
    engine = cal.Engine(12)
    engine, action = cal.step(engine, at(k, 12, cal.with_difference(total, 4000), 6))
    assert action == cal.Action("retrim", 10) and engine.adopt and not engine.reference_valid
    engine, action = cal.step(engine, at(k, 10, [total] + [0] * 15, 7))
    assert action.kind == "round" and not engine.adopt and cal.reference_register(engine) == 0x17
    engine, _ = cal.step(engine, at(k, 10, [total] + [0] * 15, 8))
    assert cal.reference_register(engine) == 0x17


def test_spoiled_round_after_a_small_retrim_gives_its_m_when_valid():
    k = 16
    total = 1 << k
    engine, _ = cal.step(cal.Engine(12), at(k, 12, cal.with_difference(total, -4000), 6))
    assert engine.n == 14 and engine.adopt
    engine, _ = cal.step(engine, at(k, 14, uniform(k), 3, phase_valid=False, spoiled=True))
    assert not engine.adopt and not engine.reference_valid and engine.last_phase == 3
    engine, _ = cal.step(engine, at(k, 14, cal.with_difference(total, -4000), 6))
    engine, _ = cal.step(engine, at(k, 16, uniform(k), 5, spoiled=True))
    assert not engine.adopt and cal.reference_register(engine) == 0x15


def test_larger_retrim_adopts_and_auto_retrim_off_adopts_nothing():
    k = 16
    total = 1 << k
    # 40 D / 2^k rounds to 3 trim indices, and any formula retrim lands near the calibrated offset
    engine, action = cal.step(cal.Engine(12), at(k, 12, cal.with_difference(total, 4500), 6))
    assert action == cal.Action("retrim", 9) and engine.adopt
    manual, action = cal.step(cal.Engine(12, auto_retrim=False), at(k, 12, cal.with_difference(total, 4000), 6))
    assert action.kind == "round" and not manual.adopt


def test_sweep_retrims_adopt_nothing():
    k = 16
    total = 1 << k
    engine, action = cal.step(cal.Engine(30), at(k, 30, cal.with_difference(total, total // 4), 4))
    assert action == cal.Action("retrim", 40) and not engine.adopt
    engine, action = cal.step(engine, at(k, 40, uniform(k), 5))
    assert action == cal.Action("retrim", 50) and not engine.adopt and not engine.reference_valid


def test_host_writes_of_the_reference_trim_and_control():
    k = 16
    total = 1 << k
    engine = cal.host_write(cal.Engine(12), cal.ADDR_CAL_REFERENCE, 0x13)
    assert cal.reference_register(engine) == 0x13
    engine = cal.host_write(engine, cal.ADDR_CAL_REFERENCE, 0xFFFF_FFE5)
    assert cal.reference_register(engine) == 0x05 and not engine.reference_valid
    engine, _ = cal.step(engine, at(k, 12, cal.with_difference(total, 4000), 6))
    assert engine.adopt
    stopped = cal.host_write(engine, cal.ADDR_CLOCK_TRIM, 0x010A)
    assert (stopped.n, stopped.enabled, stopped.adopt) == (45, False, False)
    with pytest.raises(ValueError):
        cal.step(stopped, at(k, 45, uniform(k), 6))
    engine = cal.host_write(stopped, cal.ADDR_CAL_CONTROL, 0x0C03)
    assert engine.enabled and engine.k == 12 and engine.auto_retrim
    engine, _ = cal.step(engine, at(k, 45, [total] + [0] * 15, 9))
    assert cal.reference_register(engine) == 0x05
    for addr, data in ((cal.ADDR_CAL_CONTROL, 0x0C02), (0x0019, 0), (cal.ADDR_HIST_CONTROL, 2)):
        pending, _ = cal.step(engine, at(k, 45, cal.with_difference(total, 4000), 6))
        assert pending.adopt and not cal.host_write(pending, addr, data).adopt
    kept = cal.host_write(pending, 0x0010, 5)
    assert kept.adopt and kept.enabled


def test_reference_sequence_matches_its_steps(tmp_path):
    lines = cal.write_reference_sequence(tmp_path / "reference.txt")
    text = (tmp_path / "reference.txt").read_text().splitlines()
    assert len(text) == lines and lines > 20
    seen = set()
    for line in text:
        fields = [int(x) for x in line.split()]
        assert len(fields) == cal.SEQUENCE_FIELDS
        seen.add(fields[0])
    assert seen == {0, 1}
