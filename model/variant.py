from dataclasses import dataclass

CAPTURE_PERIOD_PS = 6250
CORE_PERIOD_PS = 12500
BIN_PS = 390.625

SAMPLE_BITS = 12
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
SUM_BITS = 28
COUNT_BITS = 16
MAX_TRIGGERS = 65535
RMW_LATENCY = 4
SKEW_MAX = RMW_LATENCY + 4
BANKS = 4
DELAY_CYCLES = 512
HEADER_WORDS = 16
FRAME_MAGIC = 0x4554
FRAME_VERSION = 1
ADCS = 4


@dataclass(frozen=True)
class Variant:
    name: str
    code: int
    channels: int
    lanes: int
    phases: int
    window: int
    window_cycles: int
    bins: int
    adcs_per_channel: int

    @property
    def log2_bins(self):
        return self.bins.bit_length() - 1

    @property
    def busy_span(self):
        return 1 + SKEW_MAX + self.window_cycles - 1 + RMW_LATENCY


VARIANTS = {
    "A": Variant("A", 0xA, 4, 2, 16, 256, 128, 4096, 1),
    "B": Variant("B", 0xB, 2, 4, 8, 1024, 256, 8192, 2),
}


def variant(name):
    try:
        return VARIANTS[name.upper()]
    except KeyError:
        raise ValueError(f"unknown variant {name!r}") from None
