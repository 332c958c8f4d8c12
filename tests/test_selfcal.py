import subprocess
import sys
from pathlib import Path

import numpy
import pytest

from model import calibration as cal
from model import selfcal
from model.capture import bin_widths, sampling_instants
from model.variant import BIN_PS, CAPTURE_PERIOD_PS

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "cal"
TRIM = CASES / "selfcal_trim.json"


def case_run(name, image="A"):
    return selfcal.load_run(CASES / name / image)


def tool(name, *extra):
    folders = [str(CASES / name / image) for image in "AB"]
    return subprocess.run([sys.executable, "-m", "model.selfcal", *folders, "--trim", str(TRIM), *extra], cwd=ROOT,
                          capture_output=True, text=True, timeout=300)


def widths_at(run, offset, spread=0.0, number=0):
    return selfcal.Source(selfcal.cell_times(run.inputs[number], offset, run.in_clock_ps, spread))


@pytest.mark.parametrize("offset", (-380.0, -150.0, 0.0, 39.0, 250.0, 380.0))
def test_decoder_matches_the_capture_model_in_order(offset):
    run = case_run("selfcal_good")
    source = widths_at(run, offset)
    assert source.single
    times = sampling_instants(run.inputs[0], offset - run.in_clock_ps)
    expected = bin_widths([t - times[0] for t in times])
    assert source.widths == pytest.approx(expected, abs=1e-6)
    assert sum(source.widths) == pytest.approx(CAPTURE_PERIOD_PS)


def test_spread_moves_every_bin_by_its_full_value():
    run = case_run("selfcal_good")
    plain = widths_at(run, 0.0).widths
    spread = widths_at(run, 0.0, 20.0).widths
    assert [abs(a - b) for a, b in zip(plain, spread)] == pytest.approx([20.0] * 16)


def test_group_offset_above_one_bin_breaks_non_edge_codes():
    run = case_run("selfcal_good")
    for offset in (600.0, 1000.0, -600.0, 2047.0, -1424.0):
        widths = widths_at(run, offset).widths
        assert max(abs(widths[q] / BIN_PS - 1) for q in cal.NON_EDGE_CODES) > 0.1


def test_out_of_order_cells_can_count_an_edge_twice():
    run = case_run("selfcal_good")
    source = widths_at(run, 2047.0)
    assert not source.single and source.per_edge > 1
    counts, first = source.round(numpy.random.default_rng(1), 14)
    assert sum(counts) == 1 << 14 and sum(first) == 1 << 13


def test_engine_converges_from_a_quarter_bin():
    run = case_run("selfcal_good")
    case = selfcal.simulate(run, "max", "test", 4, 16, 20.0, numpy.random.default_rng(3))
    assert case.converged and abs(case.residual_ps) <= selfcal.RESIDUAL_LIMIT_PS
    assert case.retrims >= 1 and set(case.tables) == {0, 1}


def test_engine_sweeps_from_the_far_offset():
    run = case_run("selfcal_bad_spread")
    assert selfcal.group_offset(run, "max", 0) == pytest.approx(2047.0)
    first = selfcal.Source(selfcal.cell_times(run.inputs[0], 2047.0, run.in_clock_ps, 20.0))
    assert cal.SWEEP_CODES <= cal.populated_codes(first.widths) < 12
    case = selfcal.simulate(run, "max", "test", 0, 16, 20.0, numpy.random.default_rng(3))
    assert case.converged and case.sweeps == 1 and abs(case.residual_ps) <= selfcal.RESIDUAL_LIMIT_PS
    assert case.retrims >= 16 and set(case.tables) == {0, 1}


def test_engine_sweeps_from_outside_the_ten_percent_range():
    run = case_run("selfcal_bad_spread")
    assert selfcal.group_offset(run, "min", 0) == pytest.approx(607.0)
    case = selfcal.simulate(run, "min", "test", 0, 16, 20.0, numpy.random.default_rng(3))
    assert case.converged and case.sweeps == 1 and abs(case.residual_ps) <= selfcal.RESIDUAL_LIMIT_PS
    assert case.retrims >= 16 and set(case.tables) == {0, 1}


def test_tool_passes_a_good_case():
    done = tool("selfcal_good")
    assert done.returncode == 0, done.stdout + done.stderr
    assert "0 of 16 input cases failed" in done.stdout


def test_tool_fails_when_the_engine_cannot_converge():
    done = tool("selfcal_bad_spread", "--rounds", "40")
    assert done.returncode == 1
    assert "FAIL no convergence, residual" in done.stdout


def test_needless_sweep_returns_to_the_good_trim():
    done = tool("selfcal_good", "--sweep-at-start")
    assert done.returncode == 0, done.stdout
    assert "every case starts inside a sweep" in done.stdout
    assert "0 of 16 input cases failed" in done.stdout


@pytest.mark.parametrize("name, message", (("selfcal_bad_group", "no group_offset_ps"),
                                           ("selfcal_bad_reference", "does not follow from chain_max_ps")))
def test_tool_rejects_bad_group_data(name, message):
    done = tool(name)
    assert done.returncode == 2 and message in done.stderr


def test_tool_needs_both_images(tmp_path):
    done = subprocess.run([sys.executable, "-m", "model.selfcal", str(CASES / "selfcal_good" / "A"), "--trim",
                           str(TRIM)], cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert done.returncode == 2 and "as many image A runs as image B runs" in done.stderr
    done = subprocess.run([sys.executable, "-m", "model.selfcal", str(tmp_path), str(tmp_path), "--trim",
                           str(TRIM)], cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert done.returncode == 2 and "no capture_delays.json" in done.stderr


def test_decoder_takes_numpy_offsets():
    run = case_run("selfcal_good")
    assert widths_at(run, numpy.float64(120.0)).widths == pytest.approx(widths_at(run, 120.0).widths)


def test_tool_reports_the_retrim_rate_at_the_final_trims():
    done = tool("selfcal_good", "--settle-rounds", "20")
    assert done.returncode == 0, done.stdout
    lines = done.stdout.splitlines()
    start = lines.index(next(line for line in lines if line.startswith("retrim rate at the final trims")))
    rows = [line.split() for line in lines[start + 2:]]
    assert rows and all(len(row) == 7 and row[0] in selfcal.CORNERS for row in rows)
    assert all(0.0 <= float(row[6]) <= 1.0 for row in rows)


def test_capture_map_covers_one_period():
    done = tool("selfcal_good", "--capture-map", "100")
    assert done.returncode == 0, done.stdout
    lines = done.stdout.splitlines()
    start = lines.index(next(line for line in lines if line.startswith("round kinds of the expected")))
    rows = [line.split(None, 4) for line in lines[start + 2:] if not line.startswith("retrim")]
    assert float(rows[0][0]) == -3125.0 and float(rows[-1][1]) == 3075.0
    kinds = {row[4] for row in rows}
    assert {"pass", "sweep start"} <= kinds and "held" not in kinds


def test_trim_map_covers_every_trim_of_both_figures_and_images():
    done = tool("selfcal_good", "--trim-map", "1", "--rounds", "1")
    lines = done.stdout.splitlines()
    start = lines.index(next(line for line in lines if line.startswith("rounds at every trim index")))
    rows = [line.split(None, 15) for line in lines[start + 2:] if line[:1] in "AB"]
    assert len(rows) == 2 * 2 * cal.TRIM_UNITS * 2
    assert {(row[0], row[1]) for row in rows} == {(image, corner) for image in "AB" for corner in selfcal.CORNERS}
    assert {int(row[2]) for row in rows} == set(range(cal.TRIM_UNITS))
    assert all(row[15] in ("formula", "sweep, every round", "sweep, some rounds", "no sweep, halves disagree",
                           "no sweep, no sweep condition") for row in rows)
    assert lines[-1].startswith("fewest non-zero codes of a round that starts a sweep outside the 10 % rule: ")


# many-seed check of the routed-cell case
IN_WINDOW = ROOT / "tests" / "cases" / "retime" / "power_up_in_window_a.case"
LATE_CELLS = "tests/cases/cal/seed_check/routed_cells_late.txt"


# the run took 236 s beside three place-and-route runs and a CI run, and went past 300 s in a
# clean-checkout CI run beside the simulations, so it has 900 s; running out of time still fails
def case_tool(path, seeds):
    return subprocess.run([sys.executable, "-m", "model.selfcal", "--case", str(path), "--seeds", str(seeds),
                           "--workers", "3"], cwd=ROOT, capture_output=True, text=True, timeout=900)


def seed_rows(output):
    return {(fields[0], int(fields[1])): fields for fields in (line.split() for line in output.splitlines())
            if len(fields) >= 6 and fields[0] in ("even", "random")}


def test_power_up_in_window_converges_from_every_seed():
    done = case_tool(IN_WINDOW, selfcal.CASE_SEEDS)
    assert done.returncode == 0, done.stdout + done.stderr
    rows = seed_rows(done.stdout)
    assert set(rows) == set(selfcal.CASE_CHECKS)
    assert all(int(row[2]) == int(row[3]) == selfcal.CASE_SEEDS for row in rows.values())
    assert "sweep condition in every round" in done.stdout and done.stdout.rstrip().splitlines()[-1].startswith("PASS")


def test_seed_check_fails_with_cells_a_period_late(tmp_path):
    case = tmp_path / "late.case"
    case.write_text(IN_WINDOW.read_text().replace("tests/cases/retime/routed_cells_A_1.txt", LATE_CELLS))
    done = case_tool(case, 6)
    assert done.returncode == 1, done.stdout + done.stderr
    assert all(int(row[3]) == 0 for row in seed_rows(done.stdout).values())
    assert sum(line.startswith("FAIL") for line in done.stdout.splitlines()) == len(selfcal.CASE_CHECKS)


def test_seed_check_refuses_a_case_without_cell_delays(tmp_path):
    case = tmp_path / "plain.case"
    case.write_text("\n".join(line for line in IN_WINDOW.read_text().splitlines()
                              if not line.startswith(("cell_delays", "cell_window"))) + "\n")
    done = case_tool(case, 1)
    assert done.returncode == 2 and "cell_delays" in done.stderr


def test_start_needs_noise_under_every_decoded_hit():
    figures = selfcal.read_case(IN_WINDOW)
    run = selfcal.case_run(figures)
    assert all(row["sweep"] for row in selfcal.start_figures(run, "max", 0, figures.width_ps, 0.0))
    plain = selfcal.start_figures(run, "max", 0, figures.width_ps, 0.0, rule="none")
    assert not any(row["sweep"] for row in plain)
    assert all(0.9 < row["edge_ratio"] < 1.0 for row in plain)
