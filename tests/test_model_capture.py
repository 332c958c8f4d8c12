import json
import subprocess
import sys
from pathlib import Path

import pytest

from model.capture import (Cell, bin_widths, dnl, evaluate, inl_with_table, load, sampling_instants,
                           table_from_histogram)

CASES = Path(__file__).resolve().parent / "cases"
ROOT = CASES.parent.parent


def pairs(kind):
    found = sorted(CASES.glob(f"capture_{kind}_*_A.json"))
    assert found, f"no capture_{kind} cases"
    return [(a, a.with_name(a.name[:-6] + "B.json")) for a in found]


def run(a, b):
    return subprocess.run([sys.executable, "-m", "model.capture", str(a), str(b)], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def test_nominal_table_is_reset_table():
    assert table_from_histogram([1] * 16) == [16 * q + 8 for q in range(16)]


def test_nominal_cells_have_no_nonlinearity():
    cells = [Cell(j, 800.0, 1500.0, f"S{j}") for j in range(16)]
    times = sampling_instants(cells)
    widths = bin_widths([t - times[0] for t in times])
    assert max(abs(x) for x in dnl(widths)) < 1e-9
    assert max(abs(x) for x in inl_with_table(widths, table_from_histogram(widths))) < 1e-9


def test_group_offset_moves_two_bin_edges():
    cells = [Cell(j, 800.0, 1500.0, f"S{j}") for j in range(16)]
    times = sampling_instants(cells, pll_b_offset_ps=39.0625)
    values = dnl(bin_widths([t - times[0] for t in times]))
    assert values[3] == pytest.approx(0.1)
    assert values[7] == pytest.approx(-0.1)
    assert values[11] == pytest.approx(0.1)
    assert values[15] == pytest.approx(-0.1)


@pytest.mark.parametrize("a, b", pairs("good"), ids=lambda p: p.name)
def test_good_cases_pass(a, b):
    result = run(a, b)
    assert result.returncode == 0, result.stdout + result.stderr
    assert " 0 failed" in result.stdout


@pytest.mark.parametrize("a, b", pairs("bad"), ids=lambda p: p.name)
def test_bad_cases_fail(a, b):
    result = run(a, b)
    assert result.returncode in (1, 2), result.stdout
    assert "FAIL" in result.stdout or "error" in result.stderr


def test_bad_case_reasons():
    expected = {"spread": "data spread", "match": "match data", "dnl": "DNL", "offset": "INL"}
    for key, check in expected.items():
        a = CASES / f"capture_bad_{key}_A.json"
        images = {}
        for path in (a, a.with_name(a.name[:-6] + "B.json")):
            image, inputs = load(path)
            images[image] = inputs
        failed = [name for name, _, _, ok in evaluate(images) if not ok]
        assert any(name.startswith(check) for name in failed), (key, failed)


def test_malformed_files(tmp_path):
    good = json.loads((CASES / "capture_good_nominal_A.json").read_text())
    variants = []
    broken = json.loads(json.dumps(good))
    broken["inputs"][0]["cells"][3]["data_ps"] = "fast"
    variants.append(broken)
    broken = json.loads(json.dumps(good))
    broken["inputs"][1]["cells"][2]["instant"] = 3
    variants.append(broken)
    broken = json.loads(json.dumps(good))
    del broken["inputs"][1]
    variants.append(broken)
    broken = json.loads(json.dumps(good))
    broken["image"] = "C"
    variants.append(broken)
    other = CASES / "capture_good_nominal_B.json"
    for index, document in enumerate(variants):
        path = tmp_path / f"broken_{index}.json"
        path.write_text(json.dumps(document))
        result = run(path, other)
        assert result.returncode == 2, (index, result.stdout)
    truncated = tmp_path / "truncated.json"
    truncated.write_text((CASES / "capture_good_nominal_A.json").read_text()[:300])
    assert run(truncated, other).returncode == 2
    assert run(tmp_path / "absent.json", other).returncode == 2
