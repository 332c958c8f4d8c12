from pathlib import Path

import pytest

from model.expand import expand
from model.stimulus import CaseError

CASES = Path(__file__).resolve().parent / "cases"


def case_text(name):
    return (CASES / f"{name}.case").read_text()


def frame_count(expected):
    return sum(1 for line in expected.splitlines() if line.startswith("frame "))


def registers(expected):
    return {int(fields[1], 16): int(fields[2], 16)
            for fields in (line.split() for line in expected.splitlines()) if fields[0] == "reg"}


def test_stuck_lane_fault_gives_no_frame_of_its_triggers():
    _, expected, expander = expand(case_text("train_stuck_a"))
    assert frame_count(expected) == 2
    assert registers(expected)[0x0125] == 2
    assert 0x0040 not in registers(expected)


def test_far_lane_acquires_nothing():
    _, expected, _ = expand(case_text("train_far_lane_a"))
    assert frame_count(expected) == 0
    assert registers(expected)[0x0126] == 0


def test_retry_once_and_retrain_cases_expand():
    for name in ("train_retry_once_a", "train_retrain_a", "train_loss_fault_a"):
        _, expected, _ = expand(case_text(name))
        assert frame_count(expected) >= 2


@pytest.mark.parametrize("old, new, message", [
    ("adc_free 9 2120000\n", "", "data lane held"),
    ("wait_us 150\n", "trig 215000100 0 3000\nwait_us 150\n", "held"),
    ("train_interval 100\n", "", "train_interval"),
    ("train_interval 100\n", "train_interval 250\n", "train_interval"),
    ("train_retries 12\n", "train_retries 12\nreg 0072 1\n", "retrain in the training fault"),
    ("train_fault 4 200\n", "train_fault 3 200\n", "4 to 15"),
    ("check_train 1 15\n", "check_train 0 15\n", "fault clear"),
])
def test_stuck_lane_case_rules(old, new, message):
    text = case_text("train_stuck_a")
    assert old in text
    with pytest.raises(CaseError, match=message):
        expand(text.replace(old, new, 1))


@pytest.mark.parametrize("old, new, message", [
    ("train_fault 4 200\n", "wait_ready\n", "half a bit"),
    ("adc_skew 14 1875\n", "adc_skew 14 1901\n", "1900"),
    ("train_fault 4 200\n", "", "lane 14"),
])
def test_far_lane_case_rules(old, new, message):
    text = case_text("train_far_lane_a").replace("train_retries 3\ncheck_train 1 7\n", "")
    with pytest.raises(CaseError, match=message):
        expand(text.replace(old, new, 1))


def test_retry_needs_a_recovery():
    text = case_text("train_retry_once_a").replace("adc_stuck 20 0 805000 1", "adc_stuck 20 0 3000000 1")
    with pytest.raises(CaseError, match="inside a recovery"):
        expand(text)
