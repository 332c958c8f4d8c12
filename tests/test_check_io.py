import filecmp
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "io")
SCRIPT = os.path.join(ROOT, "flow", "check_io.py")


def run(tmp_path, sdf=None, netlist=None, edit=None):
    sdf = sdf or os.path.join(CASES, "good.sdf")
    if edit:
        with open(sdf) as handle:
            text = edit(handle.read())
        sdf = os.path.join(tmp_path, "edited.sdf")
        with open(sdf, "w") as handle:
            handle.write(text)
    out = os.path.join(tmp_path, "io.json")
    result = subprocess.run([sys.executable, SCRIPT, "--sdf", sdf, "--netlist",
                             netlist or os.path.join(CASES, "netlist.json"), "--out", out],
                            capture_output=True, text=True, timeout=120)
    summary = {}
    if os.path.exists(out):
        with open(out) as handle:
            summary = {row["paths"]: row for row in json.load(handle)["summary"]}
    return result.returncode, result.stdout, summary


def test_good_case_figures(tmp_path):
    code, output, summary = run(tmp_path)
    assert code == 0, output
    # read setup: 31.875 + 0.150 - 0.300 against 28.436 + 0.970 + 1.200 at the latest
    assert round(summary["read data in"]["setup_ps"]) == 1119
    # usb hold: 1.0 + 0.921 + 1.500 against the assumed insertion of 2.5 and a hold of 0.231
    assert round(summary["inputs"]["hold_ps"]) == 690
    # enable setup from a tristate register in the i/o cell: 6.558 - 0.150 - 0.763 - 0.100 - 2.542 - 0.1 - 1.5
    assert round(summary["dq enable out"]["setup_ps"]) == 1403
    assert summary["command out"]["count"] == 18 and summary["read data in"]["count"] == 16


def test_planted_faults_fail(tmp_path):
    cases = sorted(os.path.join(CASES, name) for name in os.listdir(CASES) if name.startswith("io_"))
    assert len(cases) == 5
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "check_bad_cases.py"), SCRIPT] + cases,
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("PASS") == 5


def test_missing_pad_fails(tmp_path):
    code, output, _ = run(tmp_path, edit=lambda text: text.replace("sdram_dq\\[5\\]\\$tr_io)",
                                                                    "sdram_dq\\[5\\]\\$pad)"))
    assert code == 1
    assert "port sdram_dq[5] has no pad cell" in output


def test_capture_on_another_pll_fails(tmp_path):
    code, output, _ = run(tmp_path, edit=lambda text: text.replace(
        "shell.clocking.pll_c/CLKOS2", "shell.clocking.pll_d/CLKOS2"))
    assert code == 1
    assert "is not an output of the PLL of the forwarded clock" in output


def test_missing_netlist_fails(tmp_path):
    code, output, _ = run(tmp_path, netlist=os.path.join(tmp_path, "none.json"))
    assert code == 1
    assert "none.json: missing" in output


def test_cases_match_their_generator(tmp_path):
    copy = os.path.join(tmp_path, "io")
    shutil.copytree(CASES, copy)
    subprocess.run([sys.executable, os.path.join(copy, "make_io_cases.py")], check=True, timeout=60)
    for name in os.listdir(CASES):
        if name.endswith((".sdf", ".json")):
            assert filecmp.cmp(os.path.join(CASES, name), os.path.join(copy, name), shallow=False), name
