import numpy as np

from model.variant import FRAME_MAGIC, FRAME_VERSION, HEADER_WORDS


def column_count(log2_columns):
    if not 7 <= log2_columns <= 10:
        raise ValueError(f"COLUMNS must be 7 to 10, not {log2_columns}")
    return 1 << log2_columns


def mean_12_4(total, count):
    if count == 0:
        return 0
    return (16 * total + count // 2) // count


def merge_columns(buffer, log2_columns):
    var = buffer.var
    columns = column_count(log2_columns)
    width = var.bins // columns
    shape = (var.channels, columns, width)
    total = buffer.total.reshape(shape).sum(axis=2)
    count = buffer.count.reshape(shape).sum(axis=2)
    filled = buffer.count.reshape(shape) > 0
    minimum = np.where(filled, buffer.minimum.reshape(shape), 4095).min(axis=2)
    maximum = np.where(filled, buffer.maximum.reshape(shape), 0).max(axis=2)
    result = []
    for channel in range(var.channels):
        row = []
        for n in range(columns):
            c = int(count[channel, n])
            if c == 0:
                row.append((1, 0, 0, 0))
            else:
                row.append((0, int(minimum[channel, n]), int(maximum[channel, n]),
                            mean_12_4(int(total[channel, n]), c)))
        result.append(row)
    return result


def payload_words(columns_by_channel):
    channels = len(columns_by_channel)
    columns = len(columns_by_channel[0])
    words = []
    for n in range(columns):
        for channel in range(channels):
            empty, minimum, maximum, mean = columns_by_channel[channel][n]
            words += [(empty << 15) | minimum, maximum, mean]
    return words


def checksum(header, payload):
    return (sum(header[:15]) + sum(payload)) & 0xFFFF


def header_words(var, log2_columns, sequence, accepted, declined, recovered, forced,
                 cal_id, first_coarse, pretrigger, mask_failures=0, generation=0):
    if not 1 <= accepted <= 65535:
        raise ValueError("a frame holds 1 to 65,535 accepted triggers")
    if not 0 <= generation <= 255:
        raise ValueError("a table generation is 0 to 255")
    first_coarse &= (1 << 40) - 1
    status = (1 if recovered else 0) | (2 if forced else 0) | (4 if declined > 65535 else 0)
    return [
        FRAME_MAGIC,
        (FRAME_VERSION << 12) | (var.code << 8) | (var.channels << 4) | log2_columns,
        sequence & 0xFFFF,
        (sequence >> 16) & 0xFFFF,
        accepted,
        min(declined, 65535),
        status,
        cal_id & 0xFFFF,
        first_coarse & 0xFFFF,
        (first_coarse >> 16) & 0xFFFF,
        (first_coarse >> 32) & 0xFF,
        pretrigger & 0xFFFF,
        column_count(log2_columns),
        mask_failures & 0xFFFF,
        generation,
        0,
    ]


class Frame:
    def __init__(self, header, payload):
        if len(header) != HEADER_WORDS:
            raise ValueError("a header has 16 words")
        self.header = list(header)
        self.payload = list(payload)
        self.header[15] = checksum(self.header, self.payload)

    def ring_order(self):
        return self.header + self.payload

    def core_order(self):
        return self.payload + self.header


def build_frame(buffer, log2_columns, sequence, declined=0, recovered=False, forced=False,
                cal_id=0, first_coarse=0, pretrigger=0, mask=None, mask_enabled=False, generation=0):
    var = buffer.var
    columns = merge_columns(buffer, log2_columns)
    failures = mask.test_frame(columns, mask_enabled) if mask is not None else 0
    payload = payload_words(columns)
    header = header_words(var, log2_columns, sequence, buffer.accepted, declined, recovered,
                          forced, cal_id, first_coarse, pretrigger, failures, generation)
    return Frame(header, payload)
