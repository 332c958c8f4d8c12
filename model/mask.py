MASK_CONTROL = 0x0127
MASK_COMMAND = 0x0128
MASK_ADDRESS = 0x0129
MASK_LIMITS = 0x012A
MASK_COUNT = 0x012B

COLUMNS_MAX = 1024
COUNT_MAX = 65535
FAILURES_MAX = 65535


def column_fails(column, lower, upper):
    empty, minimum, maximum, _ = column
    return not empty and (minimum < lower or maximum > upper)


class Mask:
    def __init__(self, var):
        self.var = var
        self.lower = [[0] * COLUMNS_MAX for _ in range(var.channels)]
        self.upper = [[4095] * COLUMNS_MAX for _ in range(var.channels)]
        self.counts = [[0] * COLUMNS_MAX for _ in range(var.channels)]
        self.channel = 0
        self.column = 0
        self.used = False

    # host side

    def address(self):
        return (self.channel << 12) | self.column

    def write_address(self, data):
        self.used = True
        self.column = data & 0x3FF
        self.channel = (data >> 12) & (self.var.channels - 1)

    def advance(self, log2_columns):
        if self.column in ((1 << log2_columns) - 1, COLUMNS_MAX - 1):
            self.column = 0
            self.channel = (self.channel + 1) % self.var.channels
        else:
            self.column += 1

    def write_limits(self, data, log2_columns):
        self.used = True
        self.lower[self.channel][self.column] = data & 0xFFF
        self.upper[self.channel][self.column] = (data >> 16) & 0xFFF
        self.advance(log2_columns)

    def read_limits(self):
        return (self.upper[self.channel][self.column] << 16) | self.lower[self.channel][self.column]

    def read_count(self, log2_columns):
        self.used = True
        value = self.counts[self.channel][self.column]
        self.advance(log2_columns)
        return value

    def clear(self):
        self.used = True
        for row in self.counts:
            row[:] = [0] * COLUMNS_MAX

    def reset(self):
        self.channel = 0
        self.column = 0

    # frame side

    def test_frame(self, columns_by_channel, enabled):
        if not enabled:
            return 0
        failures = 0
        for channel, row in enumerate(columns_by_channel):
            for n, column in enumerate(row):
                if column_fails(column, self.lower[channel][n], self.upper[channel][n]):
                    failures += 1
                    self.counts[channel][n] = min(self.counts[channel][n] + 1, COUNT_MAX)
        return min(failures, FAILURES_MAX)

    # expected reads at the end of a run, one lap at most from the current address

    def final_reads(self, log2_columns):
        start = self.channel, self.column
        counts = []
        for _ in range(self.var.channels * (1 << log2_columns)):
            counts.append(self.counts[self.channel][self.column])
            self.advance(log2_columns)
        self.channel, self.column = start
        last = max((k for k, count in enumerate(counts) if count), default=0)
        return counts[:last + 1]
