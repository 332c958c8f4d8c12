import numpy as np

from model.variant import (COUNT_BITS, MAX_TRIGGERS, SAMPLE_MAX, SUM_BITS)

SUM_MASK = (1 << SUM_BITS) - 1
COUNT_MASK = (1 << COUNT_BITS) - 1


def correct(raw, gain, offset):
    raw = np.asarray(raw, dtype=np.int64)
    value = ((raw * int(gain)) >> 14) + int(offset)
    return np.clip(value, 0, SAMPLE_MAX)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def trigger_sample(var, coarse, fine):
    if var.name == "A":
        return coarse, (fine >> 4) & 0xF
    return 2 * coarse + ((fine >> 7) & 1), (fine >> 4) & 0x7


def window_start(var, coarse, fine, pretrigger):
    t, phase = trigger_sample(var, coarse, fine)
    return t - pretrigger, phase


def bin_index(var, j, phase):
    return var.phases * j + (var.phases - 1 - phase)


def record_pack(total, count, minimum, maximum):
    return ((maximum & 0xFFF) << 56) | ((~minimum & 0xFFF) << 44) \
        | ((count & COUNT_MASK) << 28) | (total & SUM_MASK)


def record_unpack(word):
    total = word & SUM_MASK
    count = (word >> 28) & COUNT_MASK
    minimum = ~(word >> 44) & 0xFFF
    maximum = (word >> 56) & 0xFFF
    if word >> 68:
        raise ValueError("bin record has bits set above 67")
    return total, count, minimum, maximum


def record_update(word, sample):
    total = word & SUM_MASK
    count = (word >> 28) & COUNT_MASK
    minimum_n = (word >> 44) & 0xFFF
    maximum = (word >> 56) & 0xFFF
    total = (total + sample) & SUM_MASK
    count = (count + 1) & COUNT_MASK
    minimum_n = max(minimum_n, ~sample & 0xFFF)
    maximum = max(maximum, sample)
    return (maximum << 56) | (minimum_n << 44) | (count << 28) | total


class Buffer:
    def __init__(self, var):
        self.var = var
        shape = (var.channels, var.bins)
        self.total = np.zeros(shape, dtype=np.int64)
        self.count = np.zeros(shape, dtype=np.int64)
        self.minimum = np.full(shape, SAMPLE_MAX, dtype=np.int64)
        self.maximum = np.zeros(shape, dtype=np.int64)
        self.accepted = 0

    def add_window(self, phase, samples):
        samples = np.asarray(samples, dtype=np.int64)
        if samples.shape != (self.var.channels, self.var.window):
            raise ValueError(f"window samples must have shape {(self.var.channels, self.var.window)}")
        if self.accepted >= MAX_TRIGGERS:
            raise OverflowError("a buffer takes at most 65,535 windows")
        start = self.var.phases - 1 - phase
        view = np.s_[:, start::self.var.phases]
        self.total[view] += samples
        self.count[view] += 1
        np.minimum(self.minimum[view], samples, out=self.minimum[view])
        np.maximum(self.maximum[view], samples, out=self.maximum[view])
        self.accepted += 1
        if self.total.max() > SUM_MASK or self.count.max() > COUNT_MASK:
            raise OverflowError("bin record field wrapped")

    def record(self, channel, index):
        count = int(self.count[channel, index])
        if count == 0:
            return 0
        return record_pack(int(self.total[channel, index]), count,
                           int(self.minimum[channel, index]), int(self.maximum[channel, index]))
