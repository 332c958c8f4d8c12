from types import SimpleNamespace

import pytest

from model import retiming
from model.variant import BIN_PS

HOLD_PS = 232.0
SPREAD_PS = 20.0


def codes(offset_ps, spread_ps=0.0, hold_ps=HOLD_PS):
    whole, found = retiming.measure(offset_ps, retiming.spread_offsets(spread_ps), 0.0, hold_ps)
    return {measurement.code for measurement in found}


def ends_of_nominal(spread_ps, step_ps=0.5):
    reached = [step * step_ps for step in range(-2400, 2401) if 4 in codes(step * step_ps, spread_ps)]
    return min(reached), max(reached)


# cells with no delay, and retiming registers that take each cell one picosecond after its own edge
def ideal_run():
    zero = {figure: 0.0 for figure in retiming.FIGURES}
    launch = {figure: 1.0 for figure in retiming.FIGURES}
    registers = [retiming.Register("", (j // 4) * 4, zero, zero, launch, 0.0, 0.0) for j in range(16)]
    cells = [SimpleNamespace(clock_ps=0.0, data_ps=0.0) for _ in range(16)]
    return cells, registers


def unseen(offset_ps, width_ps):
    cells, registers = ideal_run()
    placement = retiming.place(cells, registers, offset_ps, 0.0, [0.0] * 16, "min")
    outcomes = retiming.Outcomes(placement, width_ps, "none")
    return sum(p for key, p in zip(outcomes.keys, outcomes.probabilities) if not key)


def shortest_seen(offset_ps):
    low, high = 500.0, 3000.0
    while high - low > 0.25:
        middle = (low + high) / 2
        low, high = (middle, high) if unseen(offset_ps, middle) > 0 else (low, middle)
    return high


def test_nominal_code_range_without_spread():
    early, late = ends_of_nominal(0.0)
    assert early == pytest.approx(-BIN_PS, abs=0.5)
    assert late == pytest.approx(BIN_PS + HOLD_PS, abs=0.5)


def test_nominal_code_range_with_spread():
    early, late = ends_of_nominal(SPREAD_PS)
    assert -BIN_PS - 1.5 * SPREAD_PS - 0.5 <= early <= -BIN_PS - SPREAD_PS + 0.5
    assert BIN_PS + HOLD_PS + 0.5 * SPREAD_PS - 0.5 <= late <= BIN_PS + HOLD_PS + SPREAD_PS + 0.5


def test_nominal_code_is_certain_only_outside_hold():
    assert codes(-BIN_PS + HOLD_PS + 1.0) == {4}
    assert codes(-BIN_PS + HOLD_PS - 1.0) == {3, 4}
    assert codes(BIN_PS - 1.0) == {4}
    assert codes(BIN_PS + 1.0) == {4, 6}


@pytest.mark.parametrize("offset_ps", [-410.6, -390.625, -200.0, 0.0, 200.0, 390.625, 500.0, 642.6])
def test_shortest_seen_pulse_is_two_spacings_and_offset(offset_ps):
    assert shortest_seen(offset_ps) == pytest.approx(2 * BIN_PS + abs(offset_ps), abs=0.5)


def test_narrower_pulse_goes_unseen():
    assert unseen(0.0, 2 * BIN_PS - 5.0) > 0
    assert unseen(642.6, 1450.0 - HOLD_PS - SPREAD_PS) > 0.1
    assert unseen(642.6, 1700.0 - HOLD_PS - SPREAD_PS) == 0
