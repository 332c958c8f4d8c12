import numpy as np
import pytest

from model.schedule import (WEAKENINGS, Rule, Window, busy_span, check, check_cycles, explore,
                            open_windows, pair_table, scenario_problem)
from model.variant import VARIANTS


@pytest.mark.parametrize("name", ["A", "B"])
def test_skew_rule_holds(name):
    var = VARIANTS[name]
    counts, failures = check(var)
    assert failures == []
    assert counts["pair"] == var.phases ** 2 * (var.busy_span + 2)
    assert counts["triple"] > 0
    states, counterexample = explore(Rule(), var.window_cycles)
    assert counterexample is None
    assert states > 1000


def test_distance_equal_to_latency_is_covered():
    rule = Rule()
    table, _ = pair_table(rule, 128)
    assert table[4, True] is not None
    assert table[5, True] is None
    windows = open_windows(rule, 128, ((0, 3), (0, 3)))
    assert windows[1].start - windows[0].start == 5


def test_pair_table_agrees_with_full_simulation():
    rule = Rule()
    table, reach = pair_table(rule, 32)
    rng = np.random.default_rng(5)
    for _ in range(300):
        starts = sorted(rng.integers(0, 60, size=3))
        phases = list(rng.integers(0, 2, size=3))
        windows = [Window(int(s), int(p)) for s, p in zip(starts, phases)]
        full = check_cycles(rule, 32, windows)
        pairwise = scenario_problem(table, reach, windows, phases)
        assert (full is None) == (pairwise is None)


@pytest.mark.parametrize("weakening", ["distance-below-latency", "no-bank-rule",
                                       "free-after-last-sample"])
def test_weakened_rule_is_caught(weakening):
    rule = WEAKENINGS[weakening]
    _, failures = check(VARIANTS["A"], rule)
    _, counterexample = explore(rule, VARIANTS["A"].window_cycles)
    assert failures or counterexample


def test_d_at_latency_equals_the_rule_when_p_is_four():
    # D = 4 is already excluded by D mod 4 != 0, so D >= P gives the same schedule
    rule = WEAKENINGS["distance-at-latency"]
    _, failures = check(VARIANTS["A"], rule)
    assert failures == []


def test_busy_span_matches_decision_rule():
    for var in VARIANTS.values():
        assert busy_span(Rule(), var.window_cycles) == var.busy_span
