import numpy as np
import pytest

from model.binning import (Buffer, bin_index, correct, record_pack, record_unpack, record_update,
                           trigger_sample, window_start)
from model.frame import build_frame, checksum, column_count, mean_12_4, merge_columns
from model.variant import variant

A = variant("A")
B = variant("B")


def test_correction_unity_gain_and_clamp():
    raw = np.array([0, 1, 2048, 4095])
    assert list(correct(raw, 0x4000, 0)) == [0, 1, 2048, 4095]
    assert list(correct(raw, 0x4000, -2)) == [0, 0, 2046, 4093]
    assert list(correct(raw, 0x8000, 0)) == [0, 2, 4095, 4095]
    assert list(correct(raw, 0x2000, 100)) == [100, 100, 1124, 2147]


@pytest.mark.parametrize("var, fine, phase", [(A, 0x00, 0), (A, 0xF0, 15), (A, 0x0F, 0),
                                              (B, 0x70, 7), (B, 0x80, 0), (B, 0xF0, 7)])
def test_phase_edges(var, fine, phase):
    t, f = trigger_sample(var, 100, fine)
    assert f == phase
    first = bin_index(var, 0, f)
    last = bin_index(var, var.window - 1, f)
    assert first == var.phases - 1 - phase
    assert last == var.bins - 1 - phase
    assert 0 <= first < last < var.bins


def test_variant_b_trigger_sample_uses_fine_msb():
    assert trigger_sample(B, 10, 0x7F) == (20, 7)
    assert trigger_sample(B, 10, 0x80) == (21, 0)
    assert window_start(B, 10, 0x80, 1024) == (21 - 1024, 0)
    assert window_start(A, 10, 0xF0, 256) == (10 - 256, 15)


def test_window_edges_fill_exactly_one_phase_comb():
    for var in (A, B):
        for phase in (0, var.phases - 1):
            buffer = Buffer(var)
            buffer.add_window(phase, np.full((var.channels, var.window), 7))
            filled = np.flatnonzero(buffer.count[0])
            assert len(filled) == var.window
            assert filled[0] == var.phases - 1 - phase
            assert filled[-1] == var.bins - 1 - phase
            assert np.all(np.diff(filled) == var.phases)


def test_record_layout_and_update():
    assert record_pack(0, 0, 4095, 0) == 0
    word = 0
    for sample in (17, 4095, 3):
        word = record_update(word, sample)
    assert record_unpack(word) == (17 + 4095 + 3, 3, 3, 4095)
    assert word >> 68 == 0
    assert (word >> 44) & 0xFFF == (~3) & 0xFFF


def test_buffer_record_matches_update():
    buffer = Buffer(A)
    rng = np.random.default_rng(3)
    word = 0
    for _ in range(40):
        samples = rng.integers(0, 4096, size=(A.channels, A.window))
        buffer.add_window(5, samples)
        word = record_update(word, int(samples[1, 9]))
    assert buffer.record(1, bin_index(A, 9, 5)) == word
    assert buffer.record(1, bin_index(A, 9, 6)) == 0


def test_full_scale_count_limit_does_not_wrap():
    buffer = Buffer(B)
    samples = np.full((B.channels, B.window), 4095)
    for _ in range(65535):
        buffer.add_window(3, samples)
    index = bin_index(B, 0, 3)
    assert record_unpack(buffer.record(0, index)) == (65535 * 4095, 65535, 4095, 4095)
    assert 65535 * 4095 < 1 << 28
    with pytest.raises(OverflowError):
        buffer.add_window(3, samples)
    columns = merge_columns(buffer, 10)
    assert columns[0][0] == (0, 4095, 4095, 16 * 4095)


@pytest.mark.parametrize("count", [1, 2, 3, 15, 16, 17, 255, 256, 65534, 65535, 65535 * 64])
def test_mean_at_edge_counts(count):
    assert mean_12_4(4095 * count, count) == 65520
    assert mean_12_4(0, count) == 0
    low = 4094 * count + 1
    assert 16 * 4094 <= mean_12_4(low, count) <= 16 * 4095


def test_mean_rounding():
    assert mean_12_4(1, 2) == 8
    assert mean_12_4(1, 32) == 1
    assert mean_12_4(1, 33) == 0
    assert mean_12_4(3, 2) == 24


def test_mean_between_minimum_and_maximum():
    rng = np.random.default_rng(11)
    for _ in range(2000):
        count = int(rng.integers(1, 2000))
        low, high = sorted(rng.integers(0, 4096, size=2))
        values = rng.integers(low, high + 1, size=count)
        mean = mean_12_4(int(values.sum()), count)
        assert 16 * values.min() <= mean <= 16 * values.max()


@pytest.mark.parametrize("var", [A, B])
@pytest.mark.parametrize("log2_columns", [7, 8, 9, 10])
def test_every_column_count(var, log2_columns):
    buffer = Buffer(var)
    ramp = np.tile(np.arange(var.window) % 4096, (var.channels, 1))
    buffer.add_window(0, ramp)
    columns = merge_columns(buffer, log2_columns)
    count = column_count(log2_columns)
    width = var.bins // count
    assert len(columns[0]) == count
    for n, (empty, minimum, maximum, mean) in enumerate(columns[0]):
        samples = [j for j in range(var.window) if n * width <= bin_index(var, j, 0) < (n + 1) * width]
        if not samples:
            assert (empty, minimum, maximum, mean) == (1, 0, 0, 0)
            continue
        assert empty == 0
        assert (minimum, maximum) == (min(samples), max(samples))
        assert mean == mean_12_4(sum(samples), len(samples))
    frame = build_frame(buffer, log2_columns, sequence=5)
    assert len(frame.payload) == count * var.channels * 3
    assert frame.header[12] == count


@pytest.mark.parametrize("log2_columns", [6, 11])
def test_column_count_out_of_range(log2_columns):
    with pytest.raises(ValueError):
        column_count(log2_columns)


def test_header_and_checksum():
    buffer = Buffer(A)
    buffer.add_window(2, np.full((A.channels, A.window), 1000))
    frame = build_frame(buffer, 7, sequence=0x12345, declined=70000, recovered=True, forced=True,
                        cal_id=0xBEEF, first_coarse=0x12_3456_789A, pretrigger=64)
    header = frame.header
    assert header[:8] == [0x4554, 0x1A47, 0x2345, 0x0001, 1, 65535, 7, 0xBEEF]
    assert header[8:13] == [0x789A, 0x3456, 0x12, 64, 128]
    assert header[15] == checksum(header, frame.payload)
    assert (sum(frame.ring_order()) - header[15]) & 0xFFFF == header[15]
    assert frame.core_order()[-16:] == header
    assert frame.ring_order()[:16] == header


def test_empty_column_payload():
    buffer = Buffer(B)
    buffer.add_window(0, np.full((B.channels, B.window), 5))
    frame = build_frame(buffer, 10, sequence=0)
    assert frame.payload[:6] == [5, 5, 80, 5, 5, 80]
    empty = Buffer(B)
    with pytest.raises(ValueError):
        build_frame(empty, 10, sequence=0)
