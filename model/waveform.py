import numpy as np

HASH_MULTIPLIER = 2654435761


class Waveform:
    def __init__(self, adc, step, base, noise):
        self.adc = adc
        self.step = step
        self.base = base
        self.noise = noise

    def samples(self, edges):
        u = (np.asarray(edges, dtype=np.int64) + (1 << 24)) & 0xFFFFFFFF
        noise = ((((u + self.adc) * HASH_MULTIPLIER) & 0xFFFFFFFF) >> 16) & self.noise
        return (self.base + self.step * u + noise) % 4096


def channel_raw(var, waveforms, channel, first, length):
    index = np.arange(first, first + length, dtype=np.int64)
    if var.adcs_per_channel == 1:
        return waveforms[channel].samples(index)
    edges = index >> 1
    odd = (index & 1).astype(bool)
    even_adc = waveforms[2 * channel].samples(edges)
    odd_adc = waveforms[2 * channel + 1].samples(edges)
    return np.where(odd, odd_adc, even_adc)
