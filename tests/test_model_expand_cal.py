import math
from pathlib import Path

import pytest

from model import expand_cal as ec
from model.expand import expand
from model.stimulus import CaseError
from model.variant import BIN_PS, CAPTURE_PERIOD_PS

ROOT = Path(__file__).resolve().parent.parent

CASE = """variant A
calibration keep
clock_offset 100
wait_ready
reg 0043 1
epoch
trig_uncorrelated 5 1 30000 256 40000 8000 even
hist_expect
end
"""


def pulses_at(times, width=3000):
    return [(t, t + width) for t in times]


def test_half_bound_table_follows_its_formula():
    for k, bound in ec.HALF_BOUND.items():
        assert bound == math.ceil(5 * math.sqrt(15 * 2 ** k) / 16)


def test_nominal_clocks_give_the_nominal_codes():
    clocks = ec.CaptureClocks()
    times = [30_000_000 + 43_750 * k + int(BIN_PS * (k % 16) + 100) for k in range(64)]
    found = ec.detect(clocks, pulses_at(times))
    assert [f.code for f in found] == [k % 16 for k in range(64)]
    assert [f.coarse for f in found] == [t // CAPTURE_PERIOD_PS for t in times]


def test_late_group_b_widens_codes_3_and_11():
    clocks = ec.CaptureClocks(offset=100.0)
    times = ec.uncorrelated(clocks, 1, 30_000_000, 1024, 40_000, 3000, "even", 1)
    counts = [0] * 16
    for found in ec.detect(clocks, pulses_at(times)):
        counts[found.code] += 1
    width = 1024 / 16
    assert counts[3] > width * 1.2 and counts[11] > width * 1.2
    assert counts[7] < width * 0.8 and counts[15] < width * 0.8
    assert all(abs(counts[q] - width) <= 1 for q in ec.NON_EDGE)


def test_even_phases_fill_every_cell_of_any_round():
    for start in (0, 3, 100):
        phases = sorted(int(ec.van_der_corput(start + i) * 256) for i in range(256))
        assert phases == list(range(256))


def test_round_arithmetic():
    n = 1 << 10
    flat = [n // 16] * 16
    result = ec.round_result([x // 2 for x in flat], flat, 10)
    assert result.passed and result.delta == 0 and result.table == [16 * q + 8 for q in range(16)]
    late = list(flat)
    late[3] += 10
    late[11] += 10
    late[7] -= 10
    late[15] -= 10
    result = ec.round_result([x // 2 for x in late], late, 10)
    assert result.passed and result.retrim and result.delta == (3125 * 40 + n) // (2 * n)
    assert result.steps == (40 * 40 + n // 2) // n
    held = list(flat)
    held[0] += 8
    held[1] -= 8
    assert not ec.round_result([x // 2 for x in held], held, 10).passed


def test_random_phases_fail_small_rounds_and_locked_triggers_always_fail():
    clocks = ec.CaptureClocks()
    random_times = ec.uncorrelated(clocks, 3, 30_000_000, 4096, 40_000, 3000, "random", 1)
    assert not all(r.passed for r in ec.rounds(ec.detect(clocks, pulses_at(random_times)), 8))
    locked_times = ec.locked(clocks, 30_000_000, 1024, 1_000_000, 3000, 1234, 1)
    assert not any(r.passed for r in ec.rounds(ec.detect(clocks, pulses_at(locked_times)), 8))


def test_calibration_case_expands_deferred_with_the_model_histogram():
    stimulus, expected, case = expand(CASE)
    assert expected.startswith("deferred\n")
    assert "trig_uncorrelated" not in stimulus and "calibration_off" not in stimulus
    counts = [int(line.split()[2], 16) for line in expected.splitlines() if line.startswith("reg 006")]
    assert sum(counts) == 256 and counts[3] > counts[7]


def test_other_cases_switch_the_engine_off_before_the_epoch():
    stimulus, _, _ = expand("variant A\nwait_ready\nreg 0010 4\nepoch\nend\n")
    lines = stimulus.splitlines()
    assert lines.index("calibration_off") == lines.index("epoch") - 1


@pytest.mark.parametrize("text", [
    "variant A\ncalibration keep\nepoch\nclock_offset 5\nend\n",
    "variant A\ncalibration keep\nclock_skew 0 5\nend\n",
    "variant A\ncalibration keep\ncalibration off\nend\n",
    "variant A\ncalibration keep\nepoch\ntrig_uncorrelated 1 0 0 4 20000 8000 even\nend\n",
    "variant A\ncalibration keep\nepoch\ntrig_locked 0 0 4 1000000 3000 7000\nend\n",
    "variant A\ncalibration keep\nclock_offset x\nend\n",
])
def test_calibration_case_rejects(text):
    with pytest.raises(CaseError):
        expand(text)


# histogram qualification
def test_a_pulse_between_a_instants_is_timed_but_not_counted():
    clocks = ec.CaptureClocks()
    start = 100 * CAPTURE_PERIOD_PS + 3.5 * BIN_PS
    inside = ec.detect(clocks, [(start, start + 1000)])
    assert len(inside) == 1 and inside[0].code == 3 and not inside[0].counted
    covering = ec.detect(clocks, [(start, start + 2000)])
    assert len(covering) == 1 and covering[0].counted
    assert ec.counted_hits(clocks, [(start, start + 1000), (start + 40000, start + 42000)], False) == 1


def test_a_falling_edge_is_qualified_on_the_inverted_levels():
    clocks = ec.CaptureClocks()
    start = 100 * CAPTURE_PERIOD_PS + 0.5 * BIN_PS
    # instant 3 still sees the pulse and instant 8 does not, which is a rise of the inverted levels
    short = ec.detect(clocks, [(start - 4000, start + 3.2 * BIN_PS)], falling=True)
    assert [found.counted for found in short] == [True]


def test_rounds_take_only_counted_hits():
    found = [ec.Detection(w, w, w % 16, 0.0, 10.0, counted=w % 3 != 0) for w in range(3 * 256)]
    assert len(ec.rounds(found, 8)) == 2


def test_host_histogram_lists_the_edges_not_counted_once():
    text = (ROOT / "tests" / "cases" / "calibration_a.case").read_text()
    _, expected, expander = expand(text)
    listed = [line.split()[1:] for line in expected.splitlines() if line.startswith("hist_edge ")]
    assert listed and all(source == "0" and count == "0" for source, _, count in listed)
    pulses = expander.pulses[0]
    assert len(pulses) - len(listed) == ec.counted_hits(ec.CaptureClocks(), pulses, False)
    starts = {start for start, _ in pulses}
    assert all(float(time) in starts for _, time, _ in listed)


def test_shared_pair_serves_one_word_far_from_the_calibrated_offset():
    # up to 5 ns both words hold the rise of cell 11 to the next cell 0, and only the first is counted
    early = ec.CaptureClocks(offset=-2900.0)
    start = 100 * CAPTURE_PERIOD_PS
    for width in (2250, 3000, 5000, 7000):
        found = ec.detect(early, [(start, start + width)])
        assert [f.counted for f in found].count(True) == 1
        assert ec.hist_edges(early, [(start, start + width)], False) == []
    for width in (2250, 5000):
        second = ec.detect(early, [(start, start + width)])[1]
        time = second.window * CAPTURE_PERIOD_PS
        levels = [start <= t < start + width for t in ec.a_sequence(early, second.window, time)]
        head, inner, tail = ec.a_steps(levels)
        assert not second.counted and head and not inner and not tail


def test_edge_in_every_word_is_counted_through_the_pair_left_free():
    # the word of the code 5 edge is counted through its own cells, so the pair stays free for the code 15
    # edge of the next word, whose PLL A cells hold no other rise
    clocks = ec.CaptureClocks()
    pulses = []
    for n in range(20):
        base = (100 + 2 * n) * CAPTURE_PERIOD_PS
        pulses += [(base + 5.5 * BIN_PS, base + 10.5 * BIN_PS), (base + 15.5 * BIN_PS, base + 33.5 * BIN_PS)]
    found = ec.detect(clocks, pulses)
    assert [f.code for f in found[:2]] == [5, 15]
    assert len(found) == 40 and all(f.counted for f in found)
    assert ec.hist_edges(clocks, pulses, False) == []


def test_edges_not_counted_far_from_the_calibrated_offset():
    start = 100 * CAPTURE_PERIOD_PS
    late = ec.CaptureClocks(offset=1500.0)
    start += 0.25 * BIN_PS
    assert [f.counted for f in ec.detect(late, [(start, start + 2250)])] == [False]
    assert ec.hist_edges(late, [(start, start + 2250)], False) == [(start, 0)]
