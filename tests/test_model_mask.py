from pathlib import Path

import numpy as np
import pytest

from model.binning import Buffer
from model.expand import expand
from model.frame import build_frame, merge_columns
from model.mask import MASK_ADDRESS, MASK_COUNT, Mask, column_fails
from model.stimulus import CaseError
from model.variant import variant

CASES = Path(__file__).resolve().parent / "cases"


def parse_expected(text):
    frames, registers = [], []
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "frame":
            frames.append([int(word, 16) for word in fields[2:]])
        else:
            registers.append((int(fields[1], 16), int(fields[2], 16)))
    return frames, registers


def payload_columns(var, payload):
    channels = [[] for _ in range(var.channels)]
    for n in range(0, len(payload), 3):
        word_min, word_max, mean = payload[n:n + 3]
        channels[(n // 3) % var.channels].append((word_min >> 15, word_min & 0xFFF, word_max, mean))
    return channels


def test_column_rule():
    assert not column_fails((1, 0, 0, 0), 100, 200)
    assert not column_fails((0, 100, 200, 2400), 100, 200)
    assert column_fails((0, 99, 200, 2400), 100, 200)
    assert column_fails((0, 100, 201, 2400), 100, 200)
    assert not column_fails((0, 0, 4095, 0), 0, 4095)


@pytest.mark.parametrize("name", ["A", "B"])
def test_address_wraps_at_the_column_count_then_the_channel(name):
    var = variant(name)
    mask = Mask(var)
    mask.write_address((var.channels - 1) << 12 | 126)
    mask.advance(7)
    assert (mask.channel, mask.column) == (var.channels - 1, 127)
    mask.advance(7)
    assert (mask.channel, mask.column) == (0, 0)
    mask.write_address(1000)
    for _ in range(24):
        mask.advance(7)
    assert (mask.channel, mask.column) == (1, 0)
    mask.write_address(0x3000 | 5)
    assert mask.channel == (3 if var.channels == 4 else 1)


def test_counts_saturate_and_disabled_frames_count_nothing():
    var = variant("A")
    mask = Mask(var)
    mask.lower[0][0] = 4095
    columns = [[(0, 10, 20, 240)] + [(1, 0, 0, 0)] * 127 for _ in range(var.channels)]
    assert mask.test_frame(columns, enabled=False) == 0
    assert mask.counts[0][0] == 0
    mask.counts[0][0] = 65534
    assert mask.test_frame(columns, enabled=True) == 1
    assert mask.test_frame(columns, enabled=True) == 1
    assert mask.counts[0][0] == 65535
    mask.clear()
    assert mask.counts[0][0] == 0


@pytest.mark.parametrize("name", ["A", "B"])
def test_header_word_13_counts_failing_columns_of_every_channel(name):
    var = variant(name)
    buffer = Buffer(var)
    samples = np.tile(np.arange(var.window) % 4096, (var.channels, 1))
    buffer.add_window(0, samples)
    mask = Mask(var)
    for channel in range(var.channels):
        mask.upper[channel][3] = 0
    columns = merge_columns(buffer, 7)
    expected = sum(1 for channel in range(var.channels)
                   if column_fails(columns[channel][3], 0, 0))
    frame = build_frame(buffer, 7, 0, mask=mask, mask_enabled=True)
    assert frame.header[13] == expected == var.channels
    assert frame.header[15] == (sum(frame.header[:15]) + sum(frame.payload)) & 0xFFFF
    assert build_frame(buffer, 7, 0).header[13] == 0


@pytest.mark.parametrize("case", ["mask_a.case", "mask_b.case"])
def test_case_failures_match_the_limits_and_counts(case):
    text = (CASES / case).read_text()
    _, expected, expander = expand(text)
    var = expander.var
    frames, registers = parse_expected(expected)
    assert len(frames) == 2
    final = expander.mask
    for words in frames:
        header, payload = words[:16], words[16:]
        columns = payload_columns(var, payload)
        failures = sum(column_fails(column, final.lower[c][n], final.upper[c][n])
                       for c, row in enumerate(columns) for n, column in enumerate(row))
        if words is frames[-1]:
            assert header[13] == failures
        assert 0 < header[13] < len(payload) // 3
    counts = [value for address, value in registers if address == MASK_COUNT]
    assert [address for address, _ in registers][-len(counts) - 1] == MASK_ADDRESS
    assert len(counts) > 8 and any(counts) and not all(counts)


def test_mask_access_during_a_merge_is_refused_by_the_expander():
    text = (CASES / "mask_a.case").read_text()
    bad = text.replace("wait_frames 1\n", "wait_us 80\n", 1)
    assert bad != text
    with pytest.raises(CaseError, match="mask RAM read while a frame"):
        expand(bad)


def test_wrong_count_check_is_caught():
    text = (CASES / "mask_a.case").read_text()
    bad = text.replace("reg 0128 1\ncheck_reg 012b 00000000", "reg 0128 1\ncheck_reg 012b 00000001", 1)
    assert bad != text
    with pytest.raises(CaseError, match="check_reg 012b"):
        expand(bad)


def test_count_is_read_only():
    text = (CASES / "mask_a.case").read_text()
    bad = text.replace("reg 0127 1\n", "reg 0127 1\nreg 012b 0\n", 1)
    with pytest.raises(CaseError, match="read-only"):
        expand(bad)
