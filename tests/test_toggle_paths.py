import json
import subprocess
import sys
from pathlib import Path

import numpy
import pytest

from model import calibration as cal
from model import retiming, selfcal, trim_map
from model.capture import DelayFileError
from model.variant import BIN_PS

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "retiming"


def paths_of(delay_ps, setup_ps=0.0, hold_ps=0.0, own=None):
    # every toggle path at delay_ps (one figure, or min and max), and own[(k, instant)] for single paths
    own = own or {}
    found = {}
    for k in range(4):
        for i in retiming.A_INSTANTS:
            value = own.get((k, i), delay_ps)
            low, high = value if isinstance(value, tuple) else (value, value)
            found[k, i] = retiming.TogglePath(k, i, {"min": low, "max": high}, {"min": 150.0, "max": 150.0},
                                              {"min": 150.0, "max": 150.0}, setup_ps, hold_ps)
    return found


def codes(offset_ps, paths=None, figure="max", spread_ps=0.0, hold_ps=0.0):
    _, found = retiming.measure(offset_ps, retiming.spread_offsets(spread_ps), 0.0, hold_ps, paths, figure)
    return {measurement.code for measurement in found}


# measurement through the paths
# two and a half sixteenths put the calibrated offset in the middle of the phases that read code 7
SHIFT_PS = 2.5 * BIN_PS


def test_paths_of_two_and_a_half_sixteenths_move_the_code_by_three():
    paths = paths_of(SHIFT_PS)
    assert codes(0.0) == {4}
    assert codes(0.0, paths) == {7}
    for offset in numpy.arange(-3125.0, 3125.0, 17.0):
        assert codes(offset, paths) == codes(offset + SHIFT_PS)


def test_each_figure_takes_its_own_delay():
    paths = paths_of((1.5 * BIN_PS, SHIFT_PS))
    assert codes(0.0, paths, "min") == {6}
    assert codes(0.0, paths, "max") == {7}


def test_each_sampler_sees_the_flip_through_its_own_path():
    # toggle 3 flips at 7.7 sixteenths, before instant 8, so its interval is 3 to 8 and m is 4. delayed to the
    # instant 8 sampler alone by half a sixteenth, the flip is seen after instant 8 and the interval becomes 8 to 9,
    # which moved back by 3 meets the others in 5 to 6
    offset = 0.7 * BIN_PS
    assert codes(offset, paths_of(0.0)) == {4}
    assert codes(offset, paths_of(0.0, own={(3, 8): 0.5 * BIN_PS})) == {6}
    assert codes(offset, paths_of(0.0, own={(3, 9): 0.5 * BIN_PS})) == {4}


def test_sampler_hold_takes_a_flip_either_way():
    # the flip of toggle 0 reaches instant 3 100 ps after it, inside a hold of 231 ps
    offset = -BIN_PS + 100.0
    assert codes(offset, paths_of(0.0)) == {4}
    assert codes(offset, paths_of(0.0, hold_ps=231.0)) == {3, 4}


def test_routed_measurement_keeps_the_arc_rule():
    paths = paths_of(0.0, own={(k, i): 20.0 * ((5 * k + i) % 7) for k in range(4) for i in retiming.A_INSTANTS})
    for phase in numpy.arange(0.0, 16.0, 1 / 16):
        found = retiming.phase_codes(phase, retiming.spread_offsets(0.0), 0.0, 0.0, paths, "max")
        assert found and all(min((m - phase) % 16, (phase - m) % 16) <= 1 + 120.0 / BIN_PS for m in found)


# the engine follows the routed code
def tap_run(paths):
    run = selfcal.load_run(CASES / "tap" / "A")
    run.toggles = paths
    return run


def test_reference_and_range_follow_the_toggle_paths():
    registers = selfcal.load_run(CASES / "tap" / "A").retiming[0]
    run = tap_run(paths_of(SHIFT_PS, *retiming.aperture(registers)))
    sources = trim_map.Sources(run, "max", trim_map.SHORTEST_HISTOGRAM_PULSE_PS, 20.0)
    assert sources.references() == [7]
    # code 7 is read where the clock edge measurement reads it SHIFT_PS later
    inside = [n for n in range(cal.TRIM_UNITS) if sources.inside(n, 7)]
    shifted = [n for n in range(cal.TRIM_UNITS)
               if {code for _, code in retiming.alignments(registers, sources.offset(n) + SHIFT_PS, 20.0)} == {7}]
    assert inside == shifted and len(inside) >= 8
    random = numpy.random.default_rng(5)
    for n in inside[::3]:
        case = trim_map.run_start(sources, n, 16, random, 200)
        assert case.inside == 7 and case.within and case.reference == 7, trim_map.start_line(case)


def test_join_follows_the_routed_code():
    # the b period that starts at 10/16 is read as 12/16 or later and joins the next a word, as the tap table
    # gives
    offset = 6 * BIN_PS
    assert retiming.join_choices(offset) == (0, (0,))
    assert retiming.join_choices(offset, None, 0.0, 0.0, paths_of(SHIFT_PS)) == (0, (1,))


def test_reference_range_of_the_uniform_paths():
    range_ = trim_map.reference_range((str(CASES / "tap" / "A"), "max", 0.0))
    assert range_.references == [4] and range_.passed <= 1
    setup, hold = retiming.aperture(tap_run(None).retiming[0])
    assert range_.possible == pytest.approx((-BIN_PS - setup, BIN_PS + hold), abs=1.0)
    assert range_.certain == pytest.approx((-BIN_PS + hold, BIN_PS - setup), abs=1.0)


def test_passed_neighbours_count():
    run = tap_run(None)
    spread = retiming.spread_offsets(0.0)
    cells = run.inputs[0]
    late = max(cell.data_ps for cell in cells) - min(cell.data_ps for cell in cells) + 10.0
    assert trim_map.passed_neighbours(cells, 0.0, run.in_clock_ps, spread) == 0
    assert trim_map.passed_neighbours(cells, BIN_PS + late, run.in_clock_ps, spread) == 1
    assert trim_map.passed_neighbours(cells, 2 * BIN_PS + late, run.in_clock_ps, spread) == 2
    assert trim_map.passed_neighbours(cells, -2 * BIN_PS - late, run.in_clock_ps, spread) == 2


# delay files
def test_toggle_paths_from_the_sdf(tmp_path):
    result = subprocess.run([sys.executable, "flow/retiming.py", str(CASES / "sdf_run"), "--out", str(tmp_path)],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    document = json.loads((tmp_path / "capture_delays.json").read_text())
    paths = retiming.load_toggles(document, "sdf_run")
    assert sorted(paths) == [(k, i) for k in range(4) for i in retiming.A_INSTANTS]
    for (k, i), path in paths.items():
        assert path.data_ps == {"min": 329 + 500 + 40 * k + 10 * i, "max": 395 + 600 + 48 * k + 12 * i}
        assert path.launch_ps == path.capture_ps == {"min": 150.0, "max": 150.0}
        assert (path.setup_ps, path.hold_ps) == (0.0, 231.0)
        assert path.delay("max") == 395 + 600 + 48 * k + 12 * i


def test_retiming_fails_without_the_group_phase_toggles(tmp_path):
    folder = tmp_path / "run"
    folder.mkdir()
    for name in ("placement.json", "capture_delays.json"):
        (folder / name).write_text((CASES / "sdf_run" / name).read_text())
    text = (CASES / "sdf_run" / "ets.sdf").read_text()
    (folder / "ets.sdf").write_text(text.replace("group_b\\[3\\].pll_b_toggle", "group_b\\[3\\].other"))
    result = subprocess.run([sys.executable, "flow/retiming.py", str(folder)], cwd=ROOT, capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 1 and "3 group phase toggles" in result.stdout


def test_load_refuses_an_incomplete_toggle_set():
    document = {"group_phase_paths": [
        {"toggle": k, "instant": i, "data_min_ps": 900.0, "data_max_ps": 1000.0, "launch_min_ps": 150.0,
         "launch_max_ps": 150.0, "capture_min_ps": 150.0, "capture_max_ps": 150.0, "setup_ps": 0.0, "hold_ps": 231.0}
        for k in range(4) for i in retiming.A_INSTANTS]}
    assert len(retiming.load_toggles(document, "case")) == 32
    assert retiming.load_toggles({}, "case") is None
    with pytest.raises(DelayFileError, match="31 group phase paths"):
        retiming.load_toggles({"group_phase_paths": document["group_phase_paths"][1:]}, "case")
    twice = json.loads(json.dumps(document))
    twice["group_phase_paths"][1]["instant"] = 0
    with pytest.raises(DelayFileError, match="given twice"):
        retiming.load_toggles(twice, "case")
    reversed_data = json.loads(json.dumps(document))
    reversed_data["group_phase_paths"][5]["data_min_ps"] = 1200.0
    with pytest.raises(DelayFileError, match="data_min_ps is above data_max_ps"):
        retiming.load_toggles(reversed_data, "case")


def test_runs_without_toggle_paths_keep_the_clock_edge_measurement():
    run = selfcal.load_run(CASES / "tap" / "A")
    assert run.toggles is None
    assert retiming.alignments(run.retiming[0], 0.0, 20.0, run.toggles, "max") == ((0, 4),)


# selfcal under the rule in force
def test_selfcal_keeps_the_routed_reference_and_counts_short_pulses_under_the_full_rule():
    registers = selfcal.load_run(CASES / "tap" / "A").retiming[0]
    run = tap_run(paths_of(SHIFT_PS, *retiming.aperture(registers)))
    sources = trim_map.Sources(run, "max", trim_map.SHORTEST_HISTOGRAM_PULSE_PS, 20.0)
    start = [n for n in range(cal.TRIM_UNITS) if sources.inside(n, 7)][2]
    case = selfcal.simulate(run, "max", "test", start, 16, 20.0, numpy.random.default_rng(4), 60,
                            width_ps=trim_map.SHORTEST_HISTOGRAM_PULSE_PS)
    assert case.reference == 7 and case.converged and set(case.tables) == {0, 1}
    assert abs(case.residual_ps) <= selfcal.RESIDUAL_LIMIT_PS
    # with no reference stored the pll a rule is in force there and loses the short pulses in its gaps
    held = selfcal.simulate(run, "max", "test", start, 16, 20.0, numpy.random.default_rng(4), 60,
                            width_ps=trim_map.SHORTEST_HISTOGRAM_PULSE_PS, reference=False)
    assert held.reference is None and not held.converged and not held.tables


# widened arcs
# toggle 0 reaches the samplers of instants 8 to 11 1.1 ns later than those of 0 to 3, about the spread of the
# routed paths of cceb794. the four arcs then have nothing in common at many offsets; the widened arcs give a
# code there, inside the window that the tap hop check judges
SKEWED = {(0, i): 1100.0 for i in (8, 9, 10, 11)}


def test_widened_arcs_give_a_code_at_every_offset_of_a_skewed_toggle(monkeypatch):
    paths = paths_of(0.0, own=SKEWED)
    spread = retiming.spread_offsets(0.0)
    offsets = numpy.arange(-3125.0, 3125.0, 5.0)
    for offset in offsets:
        found = codes(offset, paths)
        assert found and found <= retiming.judged_codes(offset, spread, paths)
    monkeypatch.setattr(retiming, "widen", lambda arc: frozenset())
    assert sum(not codes(offset, paths) for offset in offsets) > 300


def test_widen_adds_one_sixteenth_at_each_end():
    assert retiming.widen(frozenset({3, 4})) == frozenset({2, 3, 4, 5})
    assert retiming.widen(frozenset({15})) == frozenset({14, 15, 0})


def test_window_check_fails_on_a_measurement_three_sixteenths_late(monkeypatch):
    run = str(ROOT / "tests" / "cases" / "retiming" / "tap" / "A")
    image, _, figure, outside = trim_map.tap_window((run, "max", 0.0))
    assert (image, figure, outside) == ("A", "max", [])
    measured = retiming.arc_code
    monkeypatch.setattr(retiming, "arc_code",
                        lambda arc: None if measured(arc) is None else (measured(arc) + 3) % retiming.CODES)
    _, _, _, outside = trim_map.tap_window((run, "max", 0.0))
    assert outside
