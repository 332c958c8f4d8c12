import math

import pytest

from model import retiming

EDGES = [step / 8 + 1 / 16 for step in range(128)]


def allowed_error(n, residual=0.018):
    # within a code while the PLL B instants lie within 2/16 of their calibrated place modulo 8/16
    away = (n / 10 + residual) % 8
    return 1 if min(away, 8 - away) <= 2 else 2


def misses(worst):
    return [n for n, (error, _) in worst.items() if error > allowed_error(n)]


# the raw code of release 1.3: the first cell of the rising word in cell order that sees the toggle high
def raw_code(edge, phase, m):
    before, now = retiming.bit_words(edge, phase, m)
    if now[0] != before[15]:
        return None
    window = [before[15]] + now
    position = next((j for j in range(1, 17) if window[j] and not window[j - 1]), None)
    return None if position is None else (position - 2) % retiming.CODES


@pytest.fixture(scope="module")
def fresh():
    return retiming.bit_sweep(EDGES)


def test_fresh_reading_and_tap_margin(fresh):
    assert misses(fresh) == []
    assert max(error for error, _ in fresh.values()) == 2
    assert min(margin for _, margin in fresh.values()) >= 3.0
    # one code everywhere is out of reach: the PLL B instants sit on the PLL A instants at n = 40 and 120
    assert fresh[40][0] == 2 and fresh[120][0] == 2
    assert fresh[0] == [0, pytest.approx(fresh[0][1])] and fresh[0][1] >= 5.0


def test_kept_reading_holds_at_every_offset():
    kept = retiming.bit_sweep(EDGES, kept_from=0)
    assert max(error for error, _ in kept.values()) <= 1
    assert min(margin for _, margin in kept.values()) >= 4.0


def test_kept_reading_with_drift():
    # a reading kept through a drift of a code still keeps 4/16, and beyond it the fresh bound applies
    moved = retiming.bit_sweep(EDGES, kept_from=0, drift=1.0)
    assert min(margin for _, margin in moved.values()) >= 4.0
    far = retiming.bit_sweep(EDGES, kept_from=0, drift=2.56)
    assert min(margin for _, margin in far.values()) >= 3.0


def test_raw_code_is_caught():
    # the release 1.3 reading at n = 50, the edge 263.7 sixteenths after its encode edge
    phase = 4 + 5 + 0.018
    m = retiming.phase_codes(phase, [0.0] * 16, 0.0, 0.0)[0]
    worst = {n: [0, 16.0] for n in range(retiming.TRIM_UNITS)}
    for edge in EDGES:
        code = math.ceil(edge) - 1
        reading = raw_code(edge, phase, m)
        if reading is not None:
            worst[50][0] = max(worst[50][0], abs(retiming.circular(reading - code)))
    assert misses(worst) == [50]
    assert raw_code(7.7, phase, m) == 3
    bounds = retiming.bit_bounds(*retiming.bit_words(7.7, phase, m), m)
    assert (bounds.low, bounds.high) == (5, 8)
    assert retiming.bit_reading(bounds, kept=7) == 7
