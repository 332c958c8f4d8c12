import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "hold")
SCRIPT = os.path.join(ROOT, "flow", "check_hold.py")


def run(tmp_path, sdf=None, report=None, plan=None):
    paths = {}
    for name, text, source in (("tiny.sdf", sdf, "tiny.sdf"), ("tiny_report.json", report, "tiny_report.json"),
                               ("tiny_plan.rst", plan, "tiny_plan.rst")):
        with open(os.path.join(CASE, source)) as handle:
            original = handle.read()
        paths[name] = os.path.join(tmp_path, name)
        with open(paths[name], "w") as handle:
            handle.write(text(original) if text else original)
    result = subprocess.run([sys.executable, SCRIPT, "--sdf", paths["tiny.sdf"], "--report", paths["tiny_report.json"],
                             "--plan", paths["tiny_plan.rst"], "--out", os.path.join(tmp_path, "hold.json")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def edit(old, new):
    return lambda text: text.replace(old, new)


def test_clean_case_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    with open(os.path.join(tmp_path, "hold.json")) as handle:
        result = json.load(handle)
    assert round(result["hold"]["clk_a"]["slack_ps"]) == 268
    assert round(result["hold"]["clk_b"]["slack_ps"]) == 308
    rules = {row["rule"]: row for row in result["crossings"]}
    assert round(rules["S"]["worst_ps"]) == 2145 and rules["S"]["bound_ps"] == 12500
    assert round(rules["H"]["worst_ps"]) == 2895 and rules["H"]["bound_ps"] == 25000
    assert round(rules["S reset"]["worst_ps"]) == 1382 and rules["S reset"]["bound_ps"] == 12500


def capture_row(bound):
    return edit("clk_a  clk_b  count held for two cycles      H    25 ns",
                f"clk_a  clk_b  count held for two cycles      H    25 ns\n"
                f"clk_a  clk_b  capture cells                  C    {bound} ns")


# the held path becomes a capture group path, less the clock arrival difference of 3.120 - 3.746 ns
def test_capture_group_path_counts_clock_arrival(tmp_path):
    code, output = run(tmp_path, plan=capture_row(4))
    assert code == 0, output
    with open(os.path.join(tmp_path, "hold.json")) as handle:
        rules = {row["rule"]: row for row in json.load(handle)["crossings"]}
    assert "H" not in rules
    assert round(rules["C"]["worst_ps"]) == 2895 + 626 and rules["C"]["bound_ps"] == 4000


# a fabric clock route to one flip-flop makes the capture edge late
def late_capture(text):
    return text.replace(r"\$gbuf\$clk_a/CLKO count\[1\]_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0)",
                        r"\$gbuf\$clk_a/CLKO count\[1\]_TRELLIS_FF_Q/CLK (400:500:600) (400:500:600)")


def slow_sync(text):
    return text.replace("sync.stage_TRELLIS_FF_Q/M (1450:1600:1750) (1450:1600:1750)",
                        "sync.stage_TRELLIS_FF_Q/M (12000:12500:13000) (12000:12500:13000)")


BAD = {
    "hold": ({"sdf": late_capture}, "FAIL hold in clk_a"),
    "crossing over its bound": ({"sdf": slow_sync}, "exceed their bound (rule S)"),
    "unknown cell type": ({"sdf": edit('"DCCA"', '"DCSC"')}, "without a timing rule: DCSC"),
    "unparsed line": ({"sdf": edit("(DIVIDER /)", "(DIVIDER /)\n  (INCREMENT 1)")}, "unparsed SDF line"),
    "unlisted crossing": ({"plan": edit("through ets_sync     S", "through ets_sync     F")},
                          "have no bound in the clock and reset plan (rule S)"),
    "reset not listed": ({"plan": edit("into ets_reset_sync", "into ets_sync      ")},
                         "have no bound in the clock and reset plan (rule S reset)"),
    "capture group over its bound": ({"plan": capture_row(3)}, "exceed their bound (rule C)"),
    "no crossing table": ({"plan": lambda text: text.split("====")[0]}, "no crossing table"),
    "no net timings": ({"report": edit("detailed_net_timings", "net_timings")}, "no detailed_net_timings"),
    "empty design": ({"sdf": lambda text: text.split('  (CELL\n    (CELLTYPE "TRELLIS_IO")')[0] + ")\n"},
                     "no cells"),
    "lost arc": ({"sdf": edit("(IOPATH A F (153:166:180) (153:166:180))", "")},
                 "longest path in $glbnet$clk_a is 0.605 ns here and 0.673 ns"),
    "another run": ({"report": edit('"driver": "count[1]_TRELLIS_FF_Q"', '"driver": "count[2]_TRELLIS_FF_Q"')},
                    "names cell count[2]_TRELLIS_FF_Q, which"),
    "loop": ({"sdf": edit("(INTERCONNECT count_LUT4_Z/F count\\[0\\]_TRELLIS_FF_Q/DI",
                          "(INTERCONNECT count_LUT4_Z/F count_LUT4_Z/A (1:1:1) (1:1:1))\n"
                          "        (INTERCONNECT count_LUT4_Z/F count\\[0\\]_TRELLIS_FF_Q/DI")},
             "combinational loop"),
}


@pytest.mark.parametrize("name", sorted(BAD))
def test_bad_case_fails(tmp_path, name):
    edits, message = BAD[name]
    code, output = run(tmp_path, **edits)
    assert code == 1, output
    assert message in output, output


def test_missing_sdf_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, "--sdf", os.path.join(tmp_path, "none.sdf"),
                             "--report", os.path.join(CASE, "tiny_report.json")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "missing" in result.stdout


# capture group paths of rule C, judged without the netlist
sys.path.insert(0, os.path.join(ROOT, "flow"))
import check_hold  # noqa: E402

GROUP_ROW = {"from": {"cap_clk[4]"}, "to": {"cap_clk[0]"}, "rule": "C", "bound": "3.125 ns",
             "text": "cap_clk[4] capture cells", "reset": False, "data": True}
TAP_ROW = {"from": {"cap_clk[4]"}, "to": {"cap_clk[0]", "cap_clk[3]"}, "rule": "C",
           "bound": "tap window, see below", "text": "cap_clk[4] pll_b_word", "reset": False, "data": True}
TOGGLE_ROW = {"from": {f"cap_clk[{k}]" for k in range(4, 8)}, "to": {f"cap_clk[{j}]" for j in range(4)},
              "rule": "C", "bound": "none, the arrival is measured", "text": "cap_clk[4:7] pll_b_toggle",
              "reset": False, "data": True}


def group_path(data_ps, chain_ps):
    return {"from": "cap_clk[4]", "to": "cap_clk[0]", "kind": "register", "cell": "late", "pin": "M",
            "source": "cell", "delay_ps": data_ps, "data_high_ps": data_ps, "data_low_ps": data_ps,
            "setup_ps": 0.0, "hold_ps": 0.0, "skew_ps": 20.0 - chain_ps, "network_skew_ps": 20.0}


def timed_path(source, launch, capture, edge, data_ps, chain_ps=1234.0):
    return {"from": f"cap_clk[{launch}]", "to": f"cap_clk[{capture}]", "kind": "register",
            "cell": f"{source}_to_{capture}_{edge}", "pin": "DI", "source": source, "delay_ps": data_ps + 50.0,
            "data_high_ps": data_ps, "data_low_ps": data_ps * 0.8, "setup_ps": 50.0, "hold_ps": 20.0,
            "skew_ps": 0.0, "network_skew_ps": 0.0, "launch_low_ps": 900.0, "launch_high_ps": 950.0,
            "capture_low_ps": 900.0, "capture_high_ps": 950.0, "launch_edge": "posedge", "capture_edge": edge,
            "chain_low_ps": chain_ps - 100.0, "chain_high_ps": chain_ps + 100.0}


def tap_paths(word_ps, toggle_ps):
    paths = [timed_path("tdc.pll_b_word[3]", 4, clock, edge, word_ps)
             for clock in (0, 3) for edge in ("posedge", "negedge")]
    paths += [timed_path(f"group_b[{k}].pll_b_toggle", 4 + k, j, edge, toggle_ps)
              for k in range(4) for j in range(4) for edge in ("posedge", "negedge")]
    return paths


def judge(paths, plan=(GROUP_ROW,)):
    failures = []
    rows = check_hold.judge_crossings(paths, list(plan), {}, {}, lambda pin: (pin[0], 0.0, 0.0, None),
                                      lambda name: 6.25, failures)
    return rows, failures


def test_group_crossing_under_another_chain_is_not_taken_at_a_budget():
    # the calibrated rule is gone: the untrimmed chain delay stays in the folded skew
    rows, failures = judge([group_path(1000.0, 14751.0)])
    assert rows[0]["rule"] == "C"
    assert round(rows[0]["worst_ps"]) == 1000 - 20 + 14751 - 12500
    assert failures and "rule C" in failures[0]


def test_same_chain_keeps_folded_skew():
    rows, failures = judge([group_path(1000.0, 0.0)])
    assert rows[0]["rule"] == "C" and not failures


def test_tap_window_met_at_every_offset():
    rows, failures = judge(tap_paths(1000.0, 1000.0), plan=(TAP_ROW, TOGGLE_ROW))
    assert not failures, failures
    row = next(row for row in rows if row["rule"] == "C tap window")
    window = row["window"]
    assert window["offsets"] == 160 and [corner["chain"] for corner in window["corners"]] == ["min", "max"]
    # m within 1/16 leaves at least 5/16 of a period less one sixteenth of spread on either side
    assert window["setup_ps"] > 1000.0 and window["hold_ps"] > 1000.0


def test_tap_window_fails_when_the_word_is_slower_than_the_toggles_show():
    rows, failures = judge(tap_paths(3300.0, 300.0), plan=(TAP_ROW, TOGGLE_ROW))
    assert any("setup of the tap hop fails" in failure for failure in failures), failures


def test_tap_window_needs_the_measured_toggles():
    paths = [path for path in tap_paths(1000.0, 1000.0) if "toggle" not in path["source"]]
    rows, failures = judge(paths, plan=(TAP_ROW, TOGGLE_ROW))
    assert any("no measured group phase path" in failure for failure in failures), failures


def test_tap_choice_matches_the_converter():
    # tap instant for each m, as the tap_for table of ets_tdc selects it
    taps = {0: 8, 1: 8, 2: 11, 3: 11, 4: 11, 5: 11, 6: 0, 7: 0, 8: 0, 9: 0, 10: 3, 11: 3, 12: 3, 13: 3, 14: 8, 15: 8}
    assert {m: check_hold.tap_of(m)[0] for m in range(16)} == taps
    assert all(6 <= check_hold.tap_of(m)[1] <= 10 for m in range(16))


def test_retimer_bound_is_the_budget_figure():
    plan = check_hold.read_plan(os.path.join(ROOT, "doc", "clock_reset_plan.rst"))
    rows = [row for row in plan if "bit_word" in row["text"]]
    assert len(rows) == 1
    with open(os.path.join(ROOT, "doc", "timing_budgets.rst")) as handle:
        budget = handle.read()
    tap = re.search(r"5/16 of 6\.25 ns less two codes of 390\.6 ps +(\d\.\d+) ns", budget)
    drift = re.search(r"bit clock drift between two measurements +(\d\.\d+) ns \(a\)", budget)
    bound = re.search(r"bound of the routed difference, with the setup +(\d\.\d+) ns", budget)
    assert tap and drift and bound
    assert round(6.25 * 5 / 16 - 2 * 6.25 / 16, 2) == float(tap[1])
    assert round(float(tap[1]) - float(drift[1]), 2) == float(bound[1]) == check_hold.bound_ns(rows[0]["bound"])


WORD_ROW = {"from": {"bit_clk"}, "to": {"cap_clk[0]"}, "rule": "C", "bound": "1.41 ns, see below",
            "text": "bit_clk bit_word", "reset": False, "data": True}
BIT_TOGGLE_ROW = {"from": {"bit_clk"}, "to": {"cap_clk[0]"}, "rule": "C", "bound": "none, the arrival is measured",
                  "text": "bit_clk toggle", "reset": False, "data": True}


def retimer_paths(word_ps):
    word = timed_path("rx.bit_word[3]", 0, 0, "posedge", word_ps)
    toggle = timed_path("rx.toggle", 0, 0, "posedge", 500.0)
    for path in (word, toggle):
        path["from"] = "adc_bit_clk[0]"
    toggle["data_low_ps"] = toggle["data_high_ps"] = 500.0
    return [word, toggle]


@pytest.mark.parametrize("word_ps, fails", [(1850.0, False), (1870.0, True)])
def test_retimer_differential_at_its_bound(word_ps, fails):
    # latest word less earliest toggle plus the 50 ps setup: 1.40 ns passes and 1.42 ns fails against 1.41 ns
    rows, failures = judge(retimer_paths(word_ps), plan=(WORD_ROW, BIT_TOGGLE_ROW))
    assert any("bound 1.410 ns" in failure for failure in failures) == fails, failures
