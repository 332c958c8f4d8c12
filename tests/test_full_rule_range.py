import itertools

import pytest

from model.variant import BIN_PS, CAPTURE_PERIOD_PS

HOLD_PS = 232.0
GROUP_B = {4, 5, 6, 7, 12, 13, 14, 15}
WORDS = range(-3, 4)
WIDTHS_PS = (1700.0, 3000.0, 8000.0)
# the late end of the m = 4 range, and the offset from which a late cell 15 reaches past instant 1 through its
# hold window
LATE_END_PS = BIN_PS + HOLD_PS + 20.0
DOUBLE_FROM_PS = 2 * BIN_PS - HOLD_PS


# the histogram hit rule of release 1.3 (full rule), word by word from the raw cells
def decode(levels):
    found = []
    consumed = False
    for before, word in zip(levels, levels[1:]):
        raw = [before[15]] + word
        smooth = [before[15]] + [int(sum(raw[j:j + 3]) >= 2) for j in range(15)] + [word[15]]
        rise = [not smooth[p] and smooth[p + 1] for p in range(16)]
        head_counted = rise[0] and not before[11] and word[0] and not consumed
        counted = any(rise[1:]) or head_counted
        consumed = any(rise[12:]) and not any(rise[1:12]) and not head_counted
        if counted:
            found.append((rise.index(True) - 1) % 16)
    return tuple(found)


def outcomes(offset_ps, width_ps, spread_ps=0.0, hold_ps=HOLD_PS):
    """probability of each tuple of counted codes for one pulse at a uniform phase, every sample whose hold
    window holds an edge resolving either way at even odds"""
    spread = [spread_ps / 2 if j % 2 == 0 else -spread_ps / 2 for j in range(16)]
    instants = [(w, j, j * BIN_PS + (offset_ps if j in GROUP_B else 0.0) + spread[j] + w * CAPTURE_PERIOD_PS)
                for w in WORDS for j in range(16)]
    cuts = {0.0, CAPTURE_PERIOD_PS}
    for *_, time in instants:
        for point in (time, time + hold_ps, time - width_ps, time + hold_ps - width_ps):
            cuts.add(point % CAPTURE_PERIOD_PS)
    cuts = sorted(cuts)
    found = {}
    for low, high in zip(cuts, cuts[1:]):
        if high - low < 1e-9:
            continue
        rise = (low + high) / 2
        fall = rise + width_ps
        certain, unsure = {}, []
        for w, j, time in instants:
            if any(time <= edge <= time + hold_ps for edge in (rise, fall)):
                unsure.append((w, j))
            else:
                certain[(w, j)] = int(rise <= time < fall)
        share = (high - low) / CAPTURE_PERIOD_PS / 2 ** len(unsure)
        for pick in itertools.product((0, 1), repeat=len(unsure)):
            values = {**certain, **dict(zip(unsure, pick))}
            codes = decode([[values[(w, j)] for j in range(16)] for w in WORDS])
            found[codes] = found.get(codes, 0.0) + share
    return found


OFFSETS_PS = (-420.0, -390.625, -200.0, 0.0, 200.0, 390.625, 500.0, 560.0, 600.0, LATE_END_PS)


@pytest.mark.parametrize("width_ps", WIDTHS_PS)
@pytest.mark.parametrize("offset_ps", OFFSETS_PS)
def test_one_hit_per_pulse_with_point_samples(offset_ps, width_ps):
    found = outcomes(offset_ps, width_ps, 20.0, hold_ps=0.0)
    assert sum(p for codes, p in found.items() if len(codes) == 1) == pytest.approx(1.0, abs=1e-9)


@pytest.mark.parametrize("width_ps", WIDTHS_PS)
@pytest.mark.parametrize("offset_ps", OFFSETS_PS)
def test_double_counts_within_the_hold_window_bound(offset_ps, width_ps):
    found = outcomes(offset_ps, width_ps)
    missed = sum(p for codes, p in found.items() if not codes)
    double = sum(p for codes, p in found.items() if len(codes) > 1)
    window = max(offset_ps - DOUBLE_FROM_PS, 0.0) / CAPTURE_PERIOD_PS
    assert missed == 0
    assert double <= window / 4 + 1e-9
    assert {codes for codes, p in found.items() if len(codes) > 1} <= {(14, 1)}
    if offset_ps > DOUBLE_FROM_PS:
        assert double == pytest.approx(window / 4, rel=0.02)


def test_transcription_sees_a_pulse_too_short():
    assert sum(p for codes, p in outcomes(LATE_END_PS, 1450.0).items() if not codes) > 0
