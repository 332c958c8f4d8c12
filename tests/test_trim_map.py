import json
import math
import subprocess
import sys
from pathlib import Path

import numpy
import pytest

from model import calibration as cal
from model import retiming, selfcal, trim_map
from model.variant import BIN_PS, CAPTURE_PERIOD_PS

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "retiming"
TRIM = ROOT / "tests" / "cases" / "cal" / "selfcal_trim.json"
STEP = math.inf


def run_of(case, image="A"):
    return selfcal.load_run(CASES / case / image)


def zero_delays(registers):
    # a setup of a femtosecond keeps a cell clocked with its register out of the register's own edge
    return [retiming.Register("ideal", r.instant, {"min": 0.0, "max": 0.0}, {"min": 0.0, "max": 0.0},
                              {"min": 0.0, "max": 0.0}, 1e-3, 0.0) for r in registers]


def source_at(run, offset, registers=None, width=STEP, join=0, figure="max", number=0, rule="pll_a"):
    return retiming.source(run.inputs[number], registers or run.retiming[number], offset, run.in_clock_ps, 20.0,
                           figure, width_ps=width, join=join, rule=rule)


# structures
def test_structures_follow_the_registers():
    assert retiming.structure(run_of("direct").retiming[0]) == "direct"
    assert retiming.structure(run_of("tap").retiming[0]) == "tap"
    assert run_of("direct").retiming[1][15].instant == 8


@pytest.mark.parametrize("offset", (-2900.0, -1424.0, -380.0, 0.0, 250.0, 2047.0, 3000.0))
def test_ideal_retiming_of_steps_gives_the_release_model(offset):
    run = run_of("direct")
    ideal = selfcal.Source(selfcal.cell_times(run.inputs[0], offset, run.in_clock_ps, 20.0))
    routed = retiming.source(run.inputs[0], zero_delays(run.retiming[0]), offset, run.in_clock_ps, 20.0, "max",
                             width_ps=STEP, rule="none")
    assert not routed.misretimed
    assert routed.widths == pytest.approx(ideal.widths, abs=1e-6)
    assert routed.per_edge == pytest.approx(ideal.per_edge)
    qualified = source_at(run, offset, zero_delays(run.retiming[0]))
    assert qualified.per_edge <= routed.per_edge + 1e-9


def test_direct_retiming_misses_at_half_a_period():
    run = run_of("direct")
    assert not source_at(run, 0.0).misretimed
    placement = retiming.place(run.inputs[0], run.retiming[0], -2950.0, run.in_clock_ps,
                               retiming.spread_offsets(20.0), "max")
    assert any(placement.misretimed[j] for j in (4, 5, 6, 7, 12, 13, 14, 15))
    assert not any(placement.misretimed[j] for j in (0, 1, 2, 3, 8, 9, 10, 11))


def test_long_route_misses_at_the_calibrated_offset():
    run = run_of("bad_route")
    placement = retiming.place(run.inputs[0], run.retiming[0], 0.0, run.in_clock_ps, retiming.spread_offsets(20.0),
                               "max")
    assert [j for j, flag in enumerate(placement.misretimed) if flag] == [4, 5, 6, 7, 12, 13, 14, 15]


def test_arrival_inside_setup_and_hold_is_taken_either_way():
    run = run_of("direct")
    registers = list(run.retiming[0])
    cell = run.inputs[0][4]
    # cell 4 arrives exactly at its cap_clk[0] edge
    edge = BIN_PS * 16 + 10.0
    launch = BIN_PS * 4 + 10.0
    register = registers[4]
    registers[4] = retiming.Register("late", 0, {"min": edge - launch, "max": edge - launch},
                                     {"min": 0.0, "max": 0.0}, {"min": 0.0, "max": 0.0}, 60.0, 60.0)
    placement = retiming.place(run.inputs[0], registers, 0.0, run.in_clock_ps, retiming.spread_offsets(20.0), "max")
    assert placement.ambiguous[4] and placement.misretimed[4]
    assert placement.samples[4][1] - placement.samples[4][0] == pytest.approx(CAPTURE_PERIOD_PS)
    source = source_at(run, 0.0, registers)
    assert source.ambiguous
    assert register.instant == 0 and cell.instant == 4
    # either choice gives a code, so the widths still fill one period per trigger on average
    assert source.widths.sum() == pytest.approx(CAPTURE_PERIOD_PS * source.per_edge)


# pulses
def test_trailing_edge_adds_hits_only_when_cells_are_out_of_order():
    run = run_of("direct")
    assert source_at(run, 0.0, width=2000.0).per_edge == pytest.approx(1.0)
    step = source_at(run, 2300.0)
    pulse = retiming.source(run.inputs[0], run.retiming[0], 2300.0, run.in_clock_ps, 20.0, "max", width_ps=12000.0,
                            rule="none")
    assert pulse.per_edge > step.per_edge
    assert not pulse.single


@pytest.mark.parametrize("offset", (-1400.0, -390.0, 0.0, 350.0))
@pytest.mark.parametrize("width", (retiming.A_COVER_PS, retiming.SHORTEST_PULSE_PS, 8000.0, 12000.0))
def test_qualified_histogram_counts_one_hit_per_pulse_near_the_calibrated_offset(offset, width):
    for case in ("direct", "tap"):
        qualified = source_at(run_of(case), offset, width=width)
        assert qualified.single and qualified.per_edge == pytest.approx(1.0)


def test_qualified_histogram_far_from_the_calibrated_offset():
    # with the words out of order a step can give no counted hit under the pll a rule, because the word that
    # decodes it holds no PLL A rise, and the full rule, which is not in force there, counts some pulses twice
    run = run_of("tap")
    step = source_at(run, -2900.0, join=retiming.joins(run.retiming[0], -2900.0, 20.0)[0])
    assert step.per_edge < 0.95
    twice = max(retiming.source(run.inputs[0], run.retiming[0], offset, run.in_clock_ps, 20.0, "max",
                                width_ps=3000.0, join=join, rule="full").longest
                for offset in numpy.arange(-3100.0, 3100.0, 100.0)
                for join in retiming.joins(run.retiming[0], offset, 20.0))
    assert twice == 2


def pattern_rows(pulses, words):
    # rows of decode_rows for words 0 to words - 1 at the nominal instants
    def level(t):
        return any(start <= t < stop for start, stop in pulses)
    instants = [j * CAPTURE_PERIOD_PS / 16 for j in range(16)]
    rows = []
    for w in range(words):
        base = w * CAPTURE_PERIOD_PS
        times = [base - CAPTURE_PERIOD_PS + instants[11], base - CAPTURE_PERIOD_PS + instants[15]]
        times += [base + t for t in instants] + [base + CAPTURE_PERIOD_PS]
        rows.append([level(t) for t in times])
    return numpy.array(rows, dtype=bool)


@pytest.mark.parametrize("rule", ("pll_a", "full"))
def test_edge_in_every_word_is_counted_by_the_hardware_rule(rule):
    # code 5 then code 15 edges, the second seen by the shared pair only, which the word of a code 5 edge leaves
    # free
    codes = [5, 15] * 4 + [-1]
    period, bin_ps = CAPTURE_PERIOD_PS, CAPTURE_PERIOD_PS / 16
    pulses = []
    for n in range(1, 5):
        base = 2 * n * period
        pulses += [(base + 5.5 * bin_ps, base + 10.5 * bin_ps), (base + 15.5 * bin_ps, base + 33.5 * bin_ps)]
    assert list(retiming.decode_rows(pattern_rows(pulses, 11)[2:], rule, 9)) == codes


def test_short_pulse_on_the_shared_pair_is_counted_once_by_the_hardware_rule():
    period, bin_ps = CAPTURE_PERIOD_PS, CAPTURE_PERIOD_PS / 16
    pulses = [(3 * period + 11.5 * bin_ps, 3 * period + 11.5 * bin_ps + 3000.0)]
    rows = pattern_rows(pulses, 6)
    for rule in ("pll_a", "full"):
        assert int((retiming.decode_rows(rows, rule, 6) >= 0).sum()) == 1


def test_a_pulse_between_a_instants_is_not_counted():
    run = run_of("direct")
    shorter = source_at(run, 0.0, width=1000.0)
    longer = source_at(run, 0.0, width=retiming.A_COVER_PS)
    assert shorter.per_edge < 1.0 and longer.per_edge == pytest.approx(1.0)
    unqualified = retiming.source(run.inputs[0], run.retiming[0], 0.0, run.in_clock_ps, 20.0, "max",
                                  width_ps=1000.0, rule="none")
    assert unqualified.per_edge > shorter.per_edge


def test_a_pulse_shorter_than_the_smoothing_is_lost():
    run = run_of("direct")
    assert source_at(run, 0.0, width=BIN_PS).per_edge < 0.5


def test_rounds_from_several_hits_per_trigger_keep_their_totals():
    run = run_of("direct")
    source = retiming.source(run.inputs[0], run.retiming[0], 2300.0, run.in_clock_ps, 20.0, "max", width_ps=12000.0,
                             rule="none")
    random = numpy.random.default_rng(4)
    total = numpy.zeros(cal.CODES)
    for _ in range(40):
        counts, first = source.round(random, 14)
        assert sum(counts) == 1 << 14 and sum(first) == 1 << 13
        assert all(0 <= a <= b for a, b in zip(first, counts))
        total += counts
    assert total / total.sum() == pytest.approx(source.code_probabilities, abs=4e-3)


# tap retimer
def test_tap_retimer_keeps_every_cell_at_every_offset():
    run = run_of("tap")
    for offset in numpy.arange(-3125.0, 3125.0, 97.0):
        for join in retiming.joins(run.retiming[0], offset, 20.0):
            for figure in retiming.FIGURES:
                placement = retiming.place(run.inputs[0], run.retiming[0], offset, run.in_clock_ps,
                                           retiming.spread_offsets(20.0), figure, join)
                assert not any(placement.misretimed) and not any(placement.ambiguous)


def test_group_phase_code_is_within_a_sixteenth_with_exact_samples():
    spread = retiming.spread_offsets(0.0)
    for phase in numpy.arange(0.0, 16.0, 1 / 32):
        codes = retiming.phase_codes(phase, spread, 0.0, 0.0)
        assert codes
        assert all(min((m - phase) % 16, (phase - m) % 16) <= 1 for m in codes)


def test_group_phase_arcs_meet_at_a_shared_end_with_clock_spread():
    # toggles 0 and 1 flip on either side of instant 2 while instant 1 lies before both, so their intervals
    # share only the sixteenth 1, which the hardware takes as m
    assert retiming.phase_codes(1.0, retiming.spread_offsets(20.0), 0.0, 0.0) == [1]
    assert retiming.phase_codes(1.0, retiming.spread_offsets(20.0), 0.0, 231.0) == [1]


def test_group_phase_takes_a_code_at_every_phase_with_clock_spread():
    for spread_ps in (20.0, 40.0):
        spread = retiming.spread_offsets(spread_ps)
        for phase in numpy.arange(0.0, 16.0, 1 / 64):
            codes = retiming.phase_codes(phase, spread, 0.0, 0.0)
            assert codes
            assert all(min((m - phase) % 16, (phase - m) % 16) <= 1 + spread_ps / BIN_PS for m in codes)


def test_group_phase_arc_code_follows_the_hardware():
    assert retiming.arc_code(frozenset({1})) == 1
    assert retiming.arc_code(frozenset({3, 4})) == 4
    assert retiming.arc_code(frozenset({3, 4, 5})) == 4
    assert retiming.arc_code(frozenset({15, 0})) == 0
    assert retiming.arc_code(frozenset()) is None
    assert retiming.arc_code(frozenset(range(16))) is None


def test_tap_choice_follows_the_table():
    taps = {0: 8, 1: 8, 2: 11, 5: 11, 6: 0, 9: 0, 10: 3, 11: 3, 12: 3, 13: 3, 14: 8, 15: 8}
    assert {m: retiming.tap_of(m) for m in taps} == taps


def test_tap_hop_keeps_five_sixteenths_at_every_offset():
    spread = retiming.spread_offsets(20.0)
    for offset in numpy.arange(-3125.0, 3125.0, 13.0):
        _, found = retiming.measure(offset, spread, 0.0, 231.0)
        assert found and min(m.margin for m in found) >= 5.0


def test_tap_word_alignment_boundary():
    # phase 4/16 + offset of the cap_clk[4] rising edge; the codes of exact samples flip from 11 to 12 at 11/16
    assert retiming.join_choices(0.0) == (0, (0,))
    assert retiming.join_choices(BIN_PS * 6.5) == (0, (0,))
    assert retiming.join_choices(BIN_PS * 7.0) == (0, (0, 1))
    assert retiming.join_choices(BIN_PS * 7.5) == (0, (1,))
    assert retiming.join_choices(BIN_PS * 12.5) == (1, (0,))
    assert retiming.join_choices(-BIN_PS * 4.5) == (-1, (1,))
    # a sample taken either way inside its hold widens the window above 11/16
    assert retiming.join_choices(BIN_PS * 7.5, None, 0.0, 231.0) == (0, (0, 1))
    assert retiming.join_choices(BIN_PS * 6.9, None, 0.0, 231.0) == (0, (0,))


def test_tap_word_joins_the_next_word_past_twelve_sixteenths():
    run = run_of("tap")
    offset = BIN_PS * 10
    early = retiming.place(run.inputs[0], run.retiming[0], offset, run.in_clock_ps, retiming.spread_offsets(0.0),
                           "max", 0)
    late = retiming.place(run.inputs[0], run.retiming[0], offset, run.in_clock_ps, retiming.spread_offsets(0.0),
                          "max", 1)
    for j in (4, 5, 6, 7, 12, 13, 14, 15):
        assert early.samples[j][0] - late.samples[j][0] == pytest.approx(CAPTURE_PERIOD_PS)
    for j in (0, 1, 2, 3, 8, 9, 10, 11):
        assert early.samples[j] == late.samples[j]


def test_engine_converges_on_the_tap_retimer_from_every_offset():
    run = run_of("tap")
    sources = trim_map.Sources(run, "max", STEP, 20.0)
    random = numpy.random.default_rng(11)
    for start in range(0, cal.TRIM_UNITS, 20):
        case = trim_map.run_start(sources, start, 16, random, 200)
        assert case.within and case.misretimed_rounds == 0, trim_map.start_line(case)


def test_engine_holds_on_the_long_route():
    run = run_of("bad_route")
    case = trim_map.run_start(trim_map.Sources(run, "max", STEP, 20.0), 0, 16, numpy.random.default_rng(2), 60)
    assert not case.converged and case.misretimed_rounds == 60


# tools
def test_retiming_fields_from_the_sdf(tmp_path):
    result = subprocess.run([sys.executable, "flow/retiming.py", str(CASES / "sdf_run"), "--out", str(tmp_path)],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    document = json.loads((tmp_path / "capture_delays.json").read_text())
    for entry in document["inputs"]:
        for cell in entry["cells"]:
            j, fields = cell["instant"], cell["retiming"]
            assert fields["clock"] == "cap_clk[0]"
            assert fields["edge"] == ("rising" if j <= 8 else "falling")
            assert fields["data_min_ps"] == 329 + 600 + 10 * j
            assert fields["data_max_ps"] == 395 + 700 + 12 * j
            assert (fields["setup_ps"], fields["hold_ps"]) == (0.0, 231.0)
            assert fields["clock_max_ps"] == fields["launch_max_ps"] == 150.0
            assert cell["cell"].startswith(f"shell.trigger.tdc[{entry['input']}]")


def test_retiming_refuses_a_register_that_the_netlist_does_not_name(tmp_path):
    folder = tmp_path / "run"
    folder.mkdir()
    for name in ("ets.sdf", "placement.json"):
        (folder / name).write_text((CASES / "sdf_run" / name).read_text())
    document = json.loads((CASES / "sdf_run" / "capture_delays.json").read_text())
    document["inputs"][0]["cells"][3]["retiming_registers"] = ["somewhere.else"]
    (folder / "capture_delays.json").write_text(json.dumps(document))
    result = subprocess.run([sys.executable, "flow/retiming.py", str(folder)], cwd=ROOT, capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 1 and "the netlist gives somewhere.else" in result.stdout


def test_trim_map_refuses_runs_without_retiming():
    folders = [str(ROOT / "tests" / "cases" / "cal" / "selfcal_good" / image) for image in "AB"]
    result = subprocess.run([sys.executable, "-m", "model.trim_map", *folders, "--trim", str(TRIM)], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2 and "no retiming entries" in result.stderr


BAD_CASES = sorted(CASES.glob("trim_map_bad_*.json"))


def test_trim_map_bad_cases_cover_every_condition():
    expected = {json.loads(path.read_text())["expect"] for path in BAD_CASES}
    assert expected == {"starts do not converge within 40 ps", "inside the m = 4 range, does not converge",
                        "neither converges within 40 ps nor holds with no table loaded",
                        "converges outside the budget", "tables from a round that held a misretimed cell",
                        "tables from a round that held a trailing-edge count", "MHz trigger leads to"}


@pytest.mark.parametrize("case", BAD_CASES, ids=lambda path: path.stem)
def test_trim_map_check_fails_on_the_bad_case(case):
    result = subprocess.run([sys.executable, "flow/check_bad_cases.py", "model/trim_map.py", str(case)], cwd=ROOT,
                            capture_output=True, text=True, timeout=300,
                            env={"PYTHONPATH": str(ROOT), "PATH": "/usr/bin:/bin"})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_trim_map_passes_on_the_tap_case():
    folders = [str(CASES / "tap" / image) for image in "AB"]
    result = subprocess.run([sys.executable, "-m", "model.trim_map", *folders, "--trim", str(TRIM), "--widths-ps",
                             "inf", "--starts", *[str(n) for n in range(0, 160, 8)]], cwd=ROOT, capture_output=True,
                            text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS every start converges" in result.stdout


@pytest.mark.parametrize("offset", (0.0, 2300.0, -2950.0))
@pytest.mark.parametrize("width", (12000.0, 1000.0))
def test_pulse_decode_agrees_with_the_testbench_decoder(offset, width):
    from model import expand_cal
    from model.capture import Cell
    cells = [Cell(j, 0.0, 0.0, "x") for j in range(16)]
    # every cell registered by its own group's clock, as the tap retimer does
    registers = [retiming.Register("ideal", 8 * (j // 8) + 4 * (j % 8 >= 4), {"max": 0.0}, {"max": 0.0},
                                   {"max": 0.0}, 1e-3, 0.0) for j in range(16)]
    clocks = expand_cal.CaptureClocks(offset=offset)
    # a single pulse near the nominal group phase is counted wherever the decoder finds it under the full rule,
    # which the diagnostic rule none gives
    reference = expand_cal.FULL_RULE_PHASE
    phases = expand_cal.predicted_phases(clocks, reference=reference)
    rule = "none" if phases.codes == [reference] else "pll_a"
    join, = retiming.joins(registers, offset)
    source = retiming.source(cells, registers, offset, 0.0, 0.0, "max", width_ps=width, join=join, rule=rule)
    random = numpy.random.default_rng(1)
    count = 4000
    starts = numpy.arange(count) * 50000.0 + random.uniform(0, CAPTURE_PERIOD_PS, count) + 100000.0
    found = [detection for detection in expand_cal.detect(clocks, [(start, start + width) for start in starts],
                                                          phases=phases) if detection.counted]
    counts = numpy.bincount([detection.code for detection in found], minlength=cal.CODES)
    expected = source.widths / CAPTURE_PERIOD_PS * count
    assert numpy.all(numpy.abs(counts - expected) <= 5 * numpy.sqrt(expected) + 2)
    assert len(found) / count == pytest.approx(source.per_edge, abs=0.05)


def test_trim_map_draws_the_widths_of_the_engine_cases():
    # pulse widths of every trigger command of the top-level cases that run the engine; the cases under
    # tests/cases/model are inputs of the model's own tests
    fields = {"trig": 3, "trig_random": 7, "trig_uncorrelated": 6, "trig_locked": 5, "trig_slipping": 5}
    widths = set()
    engine_cases = 0
    for path in (ROOT / "tests" / "cases").rglob("*.case"):
        if "model" in path.relative_to(ROOT / "tests" / "cases").parts:
            continue
        lines = [line.split("#", 1)[0].split() for line in path.read_text().splitlines()]
        if ["calibration", "keep"] not in lines:
            continue
        engine_cases += 1
        for tokens in lines:
            if tokens and tokens[0] in fields and len(tokens) > fields[tokens[0]]:
                widths.add(float(tokens[fields[tokens[0]]]))
    assert engine_cases >= 20
    assert widths == set(retiming.ENGINE_WIDTHS_PS)
    assert retiming.SHORTEST_PULSE_PS in widths
    assert trim_map.WIDTHS_PS == (trim_map.SHORTEST_HISTOGRAM_PULSE_PS, 3000.0, 8000.0)


def test_shortest_pulse_covers_the_largest_gap_between_a_instants():
    gap = 5 * BIN_PS
    spread, setup, hold = 20.0, 0.0, 232.0
    assert gap + spread + setup + hold <= retiming.A_COVER_PS < gap + spread + setup + hold + 50.0
    assert retiming.SHORTEST_PULSE_PS == 3000.0


def test_hardware_rule_leaves_at_most_one_hit_per_pulse():
    run = run_of("tap")
    for offset in numpy.arange(-3100.0, 3100.0, 200.0):
        for join in retiming.joins(run.retiming[0], offset, 20.0):
            for width in (retiming.A_COVER_PS, retiming.SHORTEST_PULSE_PS, 8000.0):
                assert source_at(run, offset, width=width, join=join).longest <= 1


# hit rule in force
def test_rule_follows_the_group_phase_code():
    run = run_of("tap")
    assert retiming.alignments(run.retiming[0], 0.0, 20.0) == ((0, 4),)
    assert 4 not in {code for _, code in retiming.alignments(run.retiming[0], 1500.0, 20.0)}
    both = [offset for offset in numpy.arange(0.0, 1000.0, 5.0)
            if {code == 4 for _, code in retiming.alignments(run.retiming[0], offset, 20.0)} == {True, False}]
    assert both and max(both) - min(both) < 300.0
    sources = trim_map.Sources(run_of("tap"), "max", STEP, 20.0)
    assert sources.references() == [4]
    inside = [n for n in range(cal.TRIM_UNITS) if sources.inside(n, 4)]
    either = [n for n in range(cal.TRIM_UNITS) if sources.either(n, 4)]
    assert inside and either and not set(inside) & set(either)
    assert all(sources.rule_of(code, 4) == "full" for n in inside for _, code in sources.alignments(n))
    assert sources.rule_of(5, 4) == sources.rule_of(4, None) == "pll_a"


def test_reference_code_follows_the_tables():
    sources = trim_map.Sources(run_of("tap"), "max", trim_map.SHORTEST_HISTOGRAM_PULSE_PS, 20.0)
    inside = [n for n in range(cal.TRIM_UNITS) if sources.inside(n, 4)]
    random = numpy.random.default_rng(8)
    for n in inside:
        case = trim_map.run_start(sources, n, 16, random, 200)
        assert case.inside == 4 and case.within and case.reference == 4, trim_map.start_line(case)
    # with no reference the pll a rule is in force and loses the short pulses in its gaps
    held = trim_map.run_start(sources, inside[len(inside) // 2], 16, random, 60, reference=False)
    assert held.reference is None and held.tables == 0 and not held.converged


def test_full_rule_counts_the_shortest_histogram_pulse_inside_the_range():
    run = run_of("tap")
    width = trim_map.SHORTEST_HISTOGRAM_PULSE_PS
    for offset in (-350.0, 0.0, 350.0):
        full = source_at(run, offset, width=width, rule="full")
        assert full.single and full.per_edge == pytest.approx(1.0)
        assert full.spoil_rate == full.trailing_rate == full.double_rate == 0.0
        # the pll a rule loses the pulses that fall between two pll a instants
        assert source_at(run, offset, width=width, rule="pll_a").per_edge < 0.95


def nominal_placement(late_ps=None):
    # pad sampling instants at the nominal spacing, cell 15 moved later by late_ps
    samples = [[j * BIN_PS + 100.0] for j in range(16)]
    if late_ps is not None:
        samples[15] = [samples[15][0] + late_ps]
    return retiming.Placement(samples, [False] * 16, [False] * 16)


def test_trailing_edge_is_told_from_the_true_rise():
    in_order = retiming.Source(retiming.Outcomes(nominal_placement(), 1450.0, "full"))
    assert in_order.trailing_rate == in_order.double_rate == 0.0 and in_order.per_edge == pytest.approx(1.0)
    # cell 15 past the next word's cells 0 and 1: a pulse that has fallen at cell 15 but covers cells 0 and 1
    # reads as a rise at the start of the next word, and a pulse that rises between them is counted in both
    passed = retiming.Outcomes(nominal_placement(2.5 * BIN_PS), 1450.0, "full")
    found = dict(zip(passed.keys, passed.flags))
    assert found[(15,)] == (False, 1, False)
    assert found[(14, 1)] == (False, 0, True)
    assert all(flags[1] == 0 for codes, flags in found.items() if codes != (15,))
    assert retiming.Source(passed).trailing_rate > 0.0


def test_setup_and_hold_window_bounds_the_trailing_edge_counts():
    run = run_of("tap")
    placement = retiming.place(run.inputs[0], run.retiming[0], 0.0, run.in_clock_ps, retiming.spread_offsets(20.0),
                               "max")
    exact = retiming.Source(retiming.Outcomes(placement, 8000.0, "full"))
    narrow = retiming.Source(retiming.Outcomes(placement, 8000.0, "full", (0.0, 231.0)))
    wide = retiming.Source(retiming.Outcomes(placement, 8000.0, "full", (0.0, 800.0)))
    assert exact.trailing_rate == narrow.trailing_rate == 0.0 < wide.trailing_rate
    # the window bounds the flags only, the codes are those of the instants
    assert wide.widths == pytest.approx(exact.widths)


def test_round_reports_its_flags():
    placement = nominal_placement(2.5 * BIN_PS)
    source = retiming.Source(retiming.Outcomes(placement, 1450.0, "full"))
    drawn = source.draw(numpy.random.default_rng(3), 14)
    assert sum(drawn.counts) == 1 << 14 and sum(drawn.first) == 1 << 13
    assert drawn.trailing > 0 and drawn.double > 0
    assert source.round(numpy.random.default_rng(3), 14) == (drawn.counts, drawn.first)


# periodic triggers
@pytest.mark.parametrize("frequency", trim_map.FAST_TRIGGERS_MHZ)
@pytest.mark.parametrize("rule", ("full", "pll_a"))
def test_fast_trigger_spoils_every_round(frequency, rule):
    run = run_of("tap")
    random = numpy.random.default_rng(5)
    for offset in (-300.0, 0.0, 300.0):
        placement = retiming.place(run.inputs[0], run.retiming[0], offset, run.in_clock_ps,
                                   retiming.spread_offsets(20.0), "max")
        for jitter in (0.0, 5.0):
            source = retiming.TrainSource(placement, frequency, rule, jitter)
            for _ in range(4):
                drawn = source.draw(random, 16)
                assert drawn.spoiled and drawn.counts is None


def test_slow_periodic_trigger_fills_a_round():
    run = run_of("tap")
    placement = retiming.place(run.inputs[0], run.retiming[0], 0.0, run.in_clock_ps, retiming.spread_offsets(20.0),
                               "max")
    drawn = retiming.TrainSource(placement, 155.0, "full").draw(numpy.random.default_rng(2), 12)
    assert not drawn.spoiled and drawn.trailing == drawn.double == 0
    assert sum(drawn.counts) == 1 << 12 and sum(drawn.first) == 1 << 11
    assert all(count > 0 for count in drawn.counts)


def test_two_rises_in_a_word_spoil_it():
    # a 200 MHz train at the nominal instants: a word of 6.25 ns holds two 5 ns periods every few words
    source = retiming.TrainSource(nominal_placement(), 200.0, "full")
    assert source.draw(numpy.random.default_rng(1), 10).spoiled


def test_engine_keeps_its_trim_on_a_fast_trigger():
    sources = trim_map.Sources(run_of("tap"), "max", None, 20.0, frequency_mhz=170.0)
    case = trim_map.run_start(sources, 0, 16, numpy.random.default_rng(4), 6)
    assert case.rounds == case.spoiled == 6 and case.retrims == case.tables == 0 and case.final == 0
    assert trim_map.failures(case) == []


# conditions of the check
def start(**fields):
    case = trim_map.Start("A", "run", "max", fields.pop("width_ps", 1450.0), 0)
    for name, value in fields.items():
        setattr(case, name, value)
    return case


def test_conditions_of_the_trim_map():
    assert trim_map.failures(start(converged=True, residual_ps=10.0)) == []
    assert trim_map.failures(start(rounds=400)) == []
    assert "inside the m = 4 range" in trim_map.failures(start(inside=4))[0]
    assert "nor holds with no table" in trim_map.failures(start(tables=1))[0]
    assert "outside the budget" in trim_map.failures(start(converged=True, residual_ps=45.0))[0]
    assert "does not converge" in trim_map.failures(start(width_ps=3000.0))[0]
    assert "misretimed" in trim_map.failures(start(converged=True, misretimed_tables=1))[0]
    assert "trailing-edge" in trim_map.failures(start(converged=True, trailing_tables=1))[0]
    assert trim_map.failures(start(converged=True, double_tables=1)) == []
    assert trim_map.failures(start(width_ps=None, frequency_mhz=170.0, spoiled=8)) == []
    assert "170 MHz trigger" in trim_map.failures(start(width_ps=None, frequency_mhz=170.0, retrims=1))[0]
    assert "170 MHz trigger" in trim_map.failures(start(width_ps=None, frequency_mhz=170.0, tables=1))[0]
