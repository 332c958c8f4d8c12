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


def routed_pair(tmp_path, residuals=(7.0, 7.0), chain=13093.0, folded=-0.9, keep_group=True):
    paths = []
    for image, residual in zip("AB", residuals):
        document = json.loads((CASES / f"capture_good_nominal_{image}.json").read_text())
        for entry in document["inputs"]:
            for cell in entry["cells"]:
                if cell["instant"] % 8 >= 4:
                    cell["clock_ps"] += chain
        document["clocks"] = {f"cap_clk[{k}]": {"reference_ps": chain if k >= 4 else 0.0} for k in range(8)}
        if keep_group:
            document["group_offset_ps"] = {"in_clock_ps": chain, "reference_folded_ps": folded,
                                           "residual_ps": residual, "ref_90_steps": 5}
        path = tmp_path / f"routed_{image}.json"
        path.write_text(json.dumps(document))
        paths.append(path)
    return paths


def test_routed_group_offset_replaces_reference_routes(tmp_path):
    result = run(*routed_pair(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "routed residual +7.0 ps at ref_90 step 5" in result.stdout


def test_routed_group_offset_moves_the_group(tmp_path):
    image, inputs = load(routed_pair(tmp_path, folded=100.0)[0])
    from model.capture import load_group_offset
    group = load_group_offset(tmp_path / "routed_A.json")
    assert group.correction_ps == pytest.approx(100.0 - 13093.0)
    times = sampling_instants(inputs[0], group.correction_ps)
    plain = sampling_instants(load(CASES / "capture_good_nominal_A.json")[1][0])
    assert times[4] - plain[4] == pytest.approx(100.0)
    assert times[3] == pytest.approx(plain[3])


def test_reference_routes_without_group_offset_are_refused(tmp_path):
    result = run(*routed_pair(tmp_path, keep_group=False))
    assert result.returncode == 2
    assert "flow/group_offset.py" in result.stderr


def test_unfolded_group_offset_is_refused(tmp_path):
    result = run(*routed_pair(tmp_path, folded=3500.0))
    assert result.returncode == 2
    assert "not folded" in result.stderr


def test_group_offsets_apart_between_images_fail(tmp_path):
    result = run(*routed_pair(tmp_path, residuals=(7.0, 31.0)))
    assert result.returncode == 1
    assert "match group offset" in result.stdout and "FAIL" in result.stdout
