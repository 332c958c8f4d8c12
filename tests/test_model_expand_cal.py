import math
from pathlib import Path

import numpy
import pytest

from model import expand_cal as ec
from model.expand import expand
from model.stimulus import CaseError, SplitMix64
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


# histogram hit rule
def test_full_rule_counts_a_pulse_between_a_instants_where_m_equals_the_reference():
    clocks = ec.CaptureClocks()
    start = 100 * CAPTURE_PERIOD_PS + 3.5 * BIN_PS
    found = ec.detect(clocks, [(start, start + 1000)], phases=ec.predicted_phases(clocks, reference=4))
    assert [(f.code, f.counted, f.full) for f in found] == [(3, True, True)]


def test_without_a_valid_reference_the_pll_a_rule_is_in_force_at_the_nominal_group_phase():
    clocks = ec.CaptureClocks()
    start = 100 * CAPTURE_PERIOD_PS + 3.5 * BIN_PS
    assert [(f.code, f.counted, f.full) for f in ec.detect(clocks, [(start, start + 1000)])] == [(3, False, False)]
    assert ec.counted_hits(clocks, [(start, start + 1000)], False, reference=7) == 0
    assert ec.counted_hits(clocks, [(start, start + 1000)], False, reference=4) == 1


def test_recorded_reference_changes_choose_the_rule():
    clocks = ec.CaptureClocks()
    start = 100 * CAPTURE_PERIOD_PS + 3.5 * BIN_PS
    pulses = [(start, start + 1000), (start + 1_000_000, start + 1_001_000)]
    phases = ec.recorded_phases(clocks, [(0.0, 4, True)], [(0.0, 0, False), (start + 500_000, 4, True)])
    assert [f.counted for f in ec.detect(clocks, pulses, phases=phases)] == [False, True]
    assert ec.rule_changes([(0.0, 4, True)], [(0.0, 0, False), (5.0, 4, True)]) == [(0.0, False), (0.0, False),
                                                                                     (5.0, True)]


def test_pll_a_rule_needs_a_pll_a_step_away_from_the_nominal_group_phase():
    clocks = ec.CaptureClocks(offset=500.0)
    assert ec.predicted_phases(clocks).codes == [6]
    start = 100 * CAPTURE_PERIOD_PS + 3.5 * BIN_PS
    inside = ec.detect(clocks, [(start, start + 1400)])
    assert [(f.code, f.counted, f.full) for f in inside] == [(3, False, False)]
    covering = ec.detect(clocks, [(start, start + 2000)])
    assert [(f.code, f.counted) for f in covering] == [(3, True)]
    assert ec.counted_hits(clocks, [(start, start + 1400), (start + 40000, start + 42000)], False) == 1


@pytest.mark.parametrize("offset", (0.0, 500.0))
def test_a_falling_edge_is_counted_on_the_inverted_levels(offset):
    clocks = ec.CaptureClocks(offset=offset)
    start = 100 * CAPTURE_PERIOD_PS + 0.5 * BIN_PS
    # instant 3 still sees the pulse and instant 4 does not, which is a rise of the inverted levels
    short = ec.detect(clocks, [(start - 4000, start + 3.2 * BIN_PS)], falling=True)
    assert [(found.code, found.counted) for found in short] == [(3, True)]


def test_rounds_take_only_counted_hits():
    found = [ec.Detection(w, w, w % 16, 0.0, 10.0, counted=w % 3 != 0) for w in range(3 * 256)]
    assert len(ec.rounds(found, 8)) == 2


def test_host_histogram_lists_the_edges_not_counted_once():
    # at the nominal group phase with the reference written as 4 the full rule counts every 1 ns pulse of the
    # case, while the PLL A rule (no valid reference, or another m) leaves out those that cover no PLL A instant
    text = (ROOT / "tests" / "cases" / "calibration_a.case").read_text()
    _, expected, expander = expand(text)
    pulses = expander.pulses[0]
    assert not [line for line in expected.splitlines() if line.startswith("hist_edge ")]
    assert ec.counted_hits(ec.CaptureClocks(), pulses, False, reference=4) == len(pulses)
    listed = ec.hist_lines(ec.CaptureClocks(offset=500.0), {0: pulses, 1: []}, False, reference=4)
    assert listed and all(line.split()[1] == "0" and line.split()[3] == "0" for line in listed)
    assert len(pulses) - len(listed) == ec.counted_hits(ec.CaptureClocks(offset=500.0), pulses, False, reference=4)
    _, unset, _ = expand(text.replace("reg 000d 14\n", ""))
    assert [line for line in unset.splitlines() if line.startswith("hist_edge ")]


def test_no_pulse_is_counted_twice_at_any_group_offset():
    generator = SplitMix64(7)
    for step in range(32):
        clocks = ec.CaptureClocks(offset=step * CAPTURE_PERIOD_PS / 32 - CAPTURE_PERIOD_PS / 2 + 13.0)
        for width in (1450, 3000, 8000):
            pulses = [(start, start + width) for start in
                      (1_000_000 + 40_000 * k + generator.next() % CAPTURE_PERIOD_PS for k in range(400))]
            assert all(count == 0 for _, count in ec.hist_edges(clocks, pulses, False))
            assert not any(found.spoiled for found in ec.detect(clocks, pulses))


def test_full_rule_keeps_the_pulses_of_the_shortest_histogram_width_near_the_calibrated_offset():
    generator = SplitMix64(8)
    for offset in (-350.0, -100.0, 0.0, 150.0, 350.0):
        clocks = ec.CaptureClocks(offset=offset)
        assert ec.predicted_phases(clocks).codes == [ec.FULL_RULE_PHASE]
        pulses = [(start, start + 1450) for start in
                  (1_000_000 + 40_000 * k + generator.next() % CAPTURE_PERIOD_PS for k in range(1000))]
        assert ec.hist_edges(clocks, pulses, False, reference=ec.FULL_RULE_PHASE) == []


def test_edges_not_counted_far_from_the_calibrated_offset():
    start = 100 * CAPTURE_PERIOD_PS
    late = ec.CaptureClocks(offset=1500.0)
    start += 0.25 * BIN_PS
    assert [f.counted for f in ec.detect(late, [(start, start + 2250)])] == [False]
    assert ec.hist_edges(late, [(start, start + 2250)], False) == [(start, 0)]


# word alignment of the tap retimer
def test_b_cells_join_the_a_word_that_the_group_phase_gives():
    # at -2,950 ps the B period that starts at 12.45 sixteenths of A period -1 reads m = 12 and joins A word 0,
    # so B cell 4 of word 0 samples 1,387.5 ps before its cell 0
    clocks = ec.CaptureClocks(offset=-2950.0)
    phases = ec.predicted_phases(clocks)
    assert phases.codes == [12] and phases.periods == [0] and not phases.ambiguous
    # a pulse over the instants of B cells 4 and 5 of word 100 and no other
    start = 100 * CAPTURE_PERIOD_PS - 1500.0
    found = ec.detect(clocks, [(start, start + 600.0)])
    assert [(f.window, f.code) for f in found] == [(100, 3)]


def test_recorded_phases_give_no_hit_while_no_measurement_is_in_force():
    clocks = ec.CaptureClocks()
    start = 100 * CAPTURE_PERIOD_PS + 2.5 * BIN_PS
    pulses = [(start, start + 3000), (start + 1_000_000, start + 1_003_000)]
    phases = ec.recorded_phases(clocks, [(start - 10_000, 4, True), (start + 500_000, 4, False)])
    assert [f.code for f in ec.detect(clocks, pulses, phases=phases)] == [2]
    phases = ec.recorded_phases(clocks, [(start - 10_000, 5, True)])
    assert [f.full for f in ec.detect(clocks, pulses, phases=phases)] == [False, False]


def test_a_train_faster_than_the_capture_clock_spoils_words():
    clocks = ec.CaptureClocks()
    period = 1e6 / 170.0
    pulses = [(1_000_000 + round(k * period), 1_000_000 + round(k * period) + round(period / 2)) for k in range(512)]
    words = ec.convert(clocks, pulses)
    spoiled = numpy.flatnonzero(words.spoiled)
    assert 20 <= len(spoiled) <= 40 and numpy.diff(spoiled).max() <= 20
    slow = [(1_000_000 + 6500 * k, 1_000_000 + 6500 * k + 3250) for k in range(512)]
    assert not ec.convert(clocks, slow).spoiled.any()


def test_periodic_train_expands_to_pulses_and_counts_the_edges_the_converter_finds():
    text = """variant A
calibration keep
wait_ready
reg 0010 4
epoch
trig_periodic 0 30000 340 5882.352941 2941
trig_periodic 1 30000 100 7000 3500
end
"""
    stimulus, expected, case = expand(text)
    starts = [int(line.split()[1]) for line in stimulus.splitlines() if line.startswith("trig ") and
              line.split()[2] == "0"]
    assert len(starts) == 340 and starts[:3] == [30_000_000, 30_005_882, 30_011_765]
    assert stimulus.splitlines().count("cal_registers") == 2
    found = [line.split() for line in expected.splitlines() if line.startswith("found_edges ")]
    assert found == [["found_edges", "0", str(len(ec.detect(case.clocks, case.pulses[0])))]]
    assert 300 <= int(found[0][2]) <= 330


@pytest.mark.parametrize("fields", ["0 30000 10 1800 900", "0 30000 10 6000 5200"])
def test_periodic_train_needs_a_pulse_and_a_gap_of_a_nanosecond(fields):
    with pytest.raises(CaseError):
        expand(f"variant A\ncalibration keep\nepoch\ntrig_periodic {fields}\nend\n")
