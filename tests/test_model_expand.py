import subprocess
import sys
from pathlib import Path

import pytest

from model.expand import expand
from model.stimulus import CaseError, instant_clearance, parse, random_triggers
from model.variant import variant

CASES = Path(__file__).resolve().parent / "cases" / "model"
ROOT = CASES.parent.parent.parent
GOOD = sorted(p for p in CASES.glob("*.case") if not p.name.startswith("malformed_"))
MALFORMED = sorted(CASES.glob("malformed_*.case"))


def frames(expected):
    result = []
    for line in expected.splitlines():
        fields = line.split()
        if fields[0] == "frame":
            result.append([int(w, 16) for w in fields[2:]])
    return result


def registers(expected):
    result = {}
    for line in expected.splitlines():
        fields = line.split()
        if fields[0] == "reg":
            result[int(fields[1], 16)] = int(fields[2], 16)
    return result


def expand_case(name):
    return expand((CASES / name).read_text())


def test_case_lists_are_not_empty():
    assert len(GOOD) >= 6 and len(MALFORMED) >= 6


@pytest.mark.parametrize("path", GOOD, ids=lambda p: p.stem)
def test_good_case_expands_and_frames_are_consistent(path):
    stimulus, expected, expander = expand(path.read_text())
    assert expand(path.read_text())[:2] == (stimulus, expected)
    assert "trig_random" not in stimulus
    var = expander.var
    for words in frames(expected):
        header, payload = words[:16], words[16:]
        assert header[0] == 0x4554
        assert header[1] >> 8 == 0x10 | var.code
        assert len(payload) == header[12] * var.channels * 3
        assert 1 <= header[4] <= 65535
        assert header[15] == (sum(header[:15]) + sum(payload)) & 0xFFFF
        for column in range(0, len(payload), 3):
            word_min, word_max, mean = payload[column:column + 3]
            if word_min >> 15:
                assert (word_min, word_max, mean) == (0x8000, 0, 0)
            else:
                assert 16 * word_min <= mean <= 16 * word_max


@pytest.mark.parametrize("path", MALFORMED, ids=lambda p: p.stem)
def test_malformed_case_fails(path, tmp_path):
    with pytest.raises(CaseError):
        expand(path.read_text())
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, "-m", "model.expand", str(path), "--out", str(out)],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "line" in result.stderr or "first command" in result.stderr
    assert not (out / "expected.txt").exists()


def test_unreadable_case_fails(tmp_path):
    result = subprocess.run([sys.executable, "-m", "model.expand", str(tmp_path / "absent.case"),
                             "--out", str(tmp_path)], cwd=ROOT, capture_output=True, text=True,
                            timeout=60)
    assert result.returncode == 1


def test_basic_frame_against_waveform():
    _, expected, _ = expand_case("basic_a.case")
    header, payload = frames(expected)[0][:16], frames(expected)[0][16:]
    triggers = [30000499, 34001515, 38006153]
    pretrigger = 0x40
    # channel 0 is 100 + u + noise with noise mask 15, column 0 holds samples 0 and 1 of each window
    values = []
    for time in triggers:
        start = time // 6250 - pretrigger
        for e in (start, start + 1):
            u = (e + (1 << 24)) & 0xFFFFFFFF
            noise = ((((u + 0) * 2654435761) & 0xFFFFFFFF) >> 16) & 15
            values.append((100 + u + noise) % 4096)
    assert payload[0:3] == [min(values), max(values),
                            (16 * sum(values) + len(values) // 2) // len(values)]
    assert header[4] == 3 and header[8] == triggers[0] // 6250


def test_decline_rules_in_frames():
    _, expected, _ = expand_case("overlap_a.case")
    header = frames(expected)[0]
    assert (header[4], header[5]) == (3, 1)
    _, expected, _ = expand_case("interval_a.case")
    assert [f[5] for f in frames(expected)] == [0, 3, 0]
    values = registers(expected)
    assert values[0x0123] == 3 and values[0x0124] == 3


def test_toggle_counts_add_up():
    _, expected, _ = expand_case("toggle_a.case")
    values = registers(expected)
    header = frames(expected)[0]
    assert values[0x0040] == 200
    assert values[0x0040] == values[0x0041] + values[0x0123] + values[0x0124] + values[0x0042]
    assert header[6] & 2
    assert header[4] == values[0x0123] and header[5] == values[0x0124]


def test_lock_loss_discards_and_flags():
    _, expected, _ = expand_case("lock_loss_a.case")
    first, second = frames(expected)
    assert (first[2], first[6]) == (0, 0)
    # PLL C runs from PLL A, so the loss resets the core and the sequence restarts
    assert (second[2], second[6]) == (0, 1)
    assert registers(expected)[0x0040] == 2
    _, expected, _ = expand_case("lock_loss_c_b.case")
    first, second = frames(expected)
    assert (first[2], second[2], second[6]) == (0, 0, 1)


def test_calibration_table_moves_fine_phase():
    text = (CASES / "lock_loss_a.case").read_text()
    plain = text.replace("reg 0018 3a2a1a0a", "reg 0018 38281808")
    assert expand(text)[1] != expand(plain)[1]


def test_generator_is_deterministic_and_clear_of_instants():
    first = random_triggers(5, 0, 1_000_000, 200, 100_000, 6250, 9000, line=1)
    assert first == random_triggers(5, 0, 1_000_000, 200, 100_000, 6250, 9000, line=1)
    assert all(instant_clearance(t) >= 5 and instant_clearance(t + w) >= 5 for t, _, w in first)
    phases = {16 * (t % 6250) // 6250 for t, _, _ in first}
    assert len(phases) == 16
    with pytest.raises(CaseError):
        random_triggers(5, 0, 0, 3, 10_000, 6250, 9000, line=1)


@pytest.mark.parametrize("text", [
    "variant C\nend\n",
    "variant A\nreg 0010\nend\n",
    "variant A\nwait_us -3\nend\n",
    "variant A\nepoch\nepoch\nend\n",
    "variant A\nend\nend\n",
    "variant A\nlock_loss E 10 10\nend\n",
    "variant A\nreset core 10\nend\n",
    "variant A\n",
])
def test_parser_rejects(text):
    with pytest.raises(CaseError):
        expand(text)


def test_comments_and_blank_lines_are_kept():
    text = "variant A   # build\n\n# note\nend\n"
    commands = parse(text)
    assert [c.op for c in commands] == ["variant", None, None, "end"]
    assert expand(text)[0] == text
    assert variant("b").name == "B"


HOLDOFF_CASE = """variant A
adc 0 0 100 0
adc 1 0 200 0
adc 2 0 300 0
adc 3 0 400 0
reg 0010 {control}
reg 0011 a
reg 0012 1
reg 0015 1
reg 0100 1
reg 0101 2
reg 0102 0
reg 0103 0
reg 0104 7
epoch
trig 30000100 0 3000
trig 30056350 0 3000
trig 30062600 0 3000
trig 30070000 1 3000
end
"""


def test_holdoff_boundary_and_selection():
    _, expected, _ = expand(HOLDOFF_CASE.format(control="4"))
    values = registers(expected)
    assert (values[0x0040], values[0x0041], values[0x0123]) == (3, 1, 2)
    assert len(frames(expected)) == 1
    _, expected, _ = expand(HOLDOFF_CASE.format(control="5"))
    values = registers(expected)
    assert (values[0x0040], values[0x0041], values[0x0123]) == (1, 0, 1)
    _, expected, _ = expand(HOLDOFF_CASE.format(control="0"))
    values = registers(expected)
    assert (values[0x0040], values[0x0041]) == (3, 3)
    assert frames(expected) == []
    _, expected, _ = expand(HOLDOFF_CASE.format(control="6"))
    values = registers(expected)
    assert (values[0x0040], values[0x0041], values[0x0123]) == (3, 1, 2)


FOUND_CYCLE_CASE = """variant A
adc 0 0 100 0
adc 1 0 200 0
adc 2 0 300 0
adc 3 0 400 0
reg 0010 4
reg 0011 4
reg 0012 1
reg 0015 1
reg 0100 1
reg 0101 2
reg 0102 0
reg 0103 0
reg 0104 7
epoch
trig {first} 0 1000
trig {second} 0 1000
end
"""


def test_holdoff_counts_cycles_in_which_the_decoder_finds_edges():
    # code 14 of capture cycle 4800, then code 2 of cycle 4804
    _, expected, _ = expand(FOUND_CYCLE_CASE.format(first=30005500, second=30026000))
    values = registers(expected)
    assert (values[0x0040], values[0x0041], values[0x0123]) == (2, 0, 2)
    assert len(frames(expected)) == 1

    # code 15 of cycle 4800 is found in cycle 4801, so cycle 4804 is inside the holdoff
    _, expected, _ = expand(FOUND_CYCLE_CASE.format(first=30006000, second=30026000))
    values = registers(expected)
    assert (values[0x0040], values[0x0041], values[0x0123]) == (2, 1, 1)
    assert frames(expected) == []

    # and cycle 4805 is not
    _, expected, _ = expand(FOUND_CYCLE_CASE.format(first=30006000, second=30032000))
    values = registers(expected)
    assert (values[0x0040], values[0x0041], values[0x0123]) == (2, 0, 2)


def test_two_edges_found_in_one_cycle_are_refused():
    # code 15 of cycle 4800 and code 4 of cycle 4801 meet in the decoder word of cycle 4801
    with pytest.raises(CaseError, match="found in capture cycle 4801"):
        expand(FOUND_CYCLE_CASE.format(first=30006000, second=30008000))


RECOVERY_CASE = """variant A
adc 0 1 100 f
adc 1 0 200 0
adc 2 2 300 7
adc 3 0 400 0
reg 0010 4
reg 0011 10
reg 0012 1
reg 0015 1
reg 0100 1
reg 0101 2
reg 0102 0
reg 0103 40
reg 0104 7
epoch
trig 30000100 0 3000
trig 34000300 0 3000
wait_frames 1
{fault}
{ready}
epoch
trig {first} 0 3000
trig 34000300 0 3000
wait_frames 2
end
"""


def recovery_case(fault="reset core 400000 2000", ready="wait_ready", first=30000100):
    return RECOVERY_CASE.format(fault=fault, ready=ready, first=first)


def test_second_epoch_restarts_waveform_and_times():
    _, expected, _ = expand(recovery_case())
    first, second = frames(expected)
    assert first[16:] == second[16:]
    assert first[8:11] == second[8:11]
    assert (first[2], first[6]) == (0, 0)
    assert (second[2], second[6]) == (0, 1)
    values = registers(expected)
    assert values[0x0002] == 0x80 and values[0x0125] == 1 and values[0x0104] == 7
    _, expected, _ = expand(recovery_case(fault="lock_loss A 400000 20000"))
    first, second = frames(expected)
    assert first[16:] == second[16:]
    assert (second[2], second[6]) == (0, 1)


def test_trim_recovers_without_loss_flags():
    _, expected, _ = expand(recovery_case(fault="trim 207 400000"))
    first, second = frames(expected)
    assert first[16:] == second[16:]
    assert (second[2], second[6]) == (1, 1)
    assert "reg 0002 00000080 0000008f" in expected
    with pytest.raises(CaseError):
        expand(recovery_case(fault="trim 28 400000"))


@pytest.mark.parametrize("fault, ready, first", [
    ("reset sdram 400000 2000", "wait_ready", 30000100),
    ("reset core 400000 2000", "wait_us 2000", 30000100),
    ("reset core 400000 2000", "wait_ready\ntrig 2000000100 0 3000", 30000100),
    ("reset core 400000 2000", "wait_ready\ntrig 1700000100 0 3000\nwait_us 1400", 30000100),
    ("reset core 400000 2000", "wait_ready", 10000100),
], ids=["sdram", "no-wait-ready", "edge-across", "window-across", "re-arm"])
def test_second_epoch_rules(fault, ready, first):
    with pytest.raises(CaseError, match="epoch|re-arm"):
        expand(recovery_case(fault, ready, first))


def test_window_before_epoch_is_refused():
    text = recovery_case().replace("trig 30000100 0 3000\ntrig 34000300 0 3000\nwait_frames 1",
                                   "trig 100100 0 3000\nwait_frames 1", 1)
    with pytest.raises(CaseError, match="before the epoch"):
        expand(text)


def test_core_reset_keeps_stored_settings():
    _, expected, expander = expand(recovery_case())
    assert expander.values[0x0101] == 2 and expander.values[0x0103] == 0x40
    assert expander.core.sequence == 1


def test_holdoff_across_second_epoch_is_refused():
    text = recovery_case().replace("reg 0011 10\n", "reg 0011 30000\n").replace("reg 0101 2\n", "reg 0101 1\n")
    with pytest.raises(CaseError, match="holdoff"):
        expand(text)
