from model import mask
from model.stimulus import CaseError

TRIG_CONTROL = 0x0010
TRIG_HOLDOFF = 0x0011
CAL_ID = 0x0012
BITCLK_REFERENCE = 0x0013
ADC_CONTROL = 0x0014
STREAM_CONTROL = 0x0015
CAL_TABLE = (0x0018, 0x001C)
ACQ_CONTROL = 0x0100
TRIGGER_COUNT = 0x0101
FRAME_INTERVAL = 0x0102
PRETRIGGER = 0x0103
COLUMNS = 0x0104
GAIN = 0x0108
OFFSET = 0x010C
ACQ_COMMAND = 0x0121

ID = 0x0000
HEALTH_STICKY = 0x0002
TRIG_EDGES = 0x0040
TRIG_SUPPRESSED = 0x0041
TRIG_DECLINED = 0x0042
HIST_CONTROL = 0x0043
CAL_REFERENCE = 0x000D
CORE_ID = 0x0120
ACCEPTED_TOTAL = 0x0123
DECLINED_TOTAL = 0x0124
FRAME_SEQUENCE = 0x0125
BUFFER_TRIGGERS = 0x0126

ID_VALUE = 0x45540001

SHELL_STORED = {TRIG_CONTROL: 0x7, TRIG_HOLDOFF: 0xFFFFFF, CAL_ID: 0xFFFF,
                BITCLK_REFERENCE: 0x80000FFF, ADC_CONTROL: 0x7, STREAM_CONTROL: 0x1}
SHELL_STORED.update({CAL_TABLE[0] + r: 0xFFFFFFFF for r in range(4)})
SHELL_STORED.update({CAL_TABLE[1] + r: 0xFFFFFFFF for r in range(4)})

CORE_STORED = {ACQ_CONTROL: 0x1, TRIGGER_COUNT: 0xFFFF, FRAME_INTERVAL: 0xFFFFFFFF,
               PRETRIGGER: 0x7FF, COLUMNS: 0xF}
CORE_STORED.update({GAIN + a: 0xFFFF for a in range(4)})
CORE_STORED.update({OFFSET + a: 0xFFFF for a in range(4)})
CORE_STORED[mask.MASK_CONTROL] = 0x1

STORED = {**SHELL_STORED, **CORE_STORED}

# writable registers with no effect on frames or on the counters the model predicts
NEUTRAL = {HEALTH_STICKY, HIST_CONTROL, BITCLK_REFERENCE, 0x00A0, 0x00A1}

# CAL_CONTROL leaves frames alone only while no round ends, and a table loaded by the engine shows in
# header word 14, so the frame compare fails on a case that breaks this
NEUTRAL |= {0x0005}

# CAL_REFERENCE chooses the histogram hit rule only; the expander keeps the value the host wrote for the
# histogram lines, and no loss or domain reset clears it
NEUTRAL |= {CAL_REFERENCE}

# accepted by the design but not modelled, so a case must not write them
UNMODELLED = {0x0072: "ADC_RX_COMMAND", 0x00B2: "RING_READ"}

READ_ONLY = set(range(0x0000, 0x0004)) - {HEALTH_STICKY}
READ_ONLY |= {TRIG_EDGES, TRIG_SUPPRESSED, TRIG_DECLINED}
READ_ONLY |= set(range(0x0050, 0x0070)) | {0x0070, 0x0071} | set(range(0x0080, 0x00A0))
READ_ONLY |= {0x00A2, 0x00B0, 0x00B1, 0x00B3, CORE_ID} | set(range(0x0122, 0x0127))
READ_ONLY |= {mask.MASK_COUNT}

WRITE_ONLY = {ACQ_COMMAND, 0x0072, 0x00B2, mask.MASK_COMMAND}

# mask registers that are neither stored nor commands
MASK_ACCESS = {mask.MASK_ADDRESS, mask.MASK_LIMITS}


def table_reset(register):
    return sum((16 * (4 * (register % 4) + q) + 8) << (8 * q) for q in range(4))


def reset_values():
    values = {COLUMNS: 10}
    values.update({GAIN + a: 0x4000 for a in range(4)})
    values.update({OFFSET + a: 0 for a in range(4)})
    for base in CAL_TABLE:
        values.update({base + r: table_reset(r) for r in range(4)})
    return values


def check_write(address, data, line):
    if address in UNMODELLED:
        raise CaseError(f"line {line}: writes to {UNMODELLED[address]} are not modelled")
    if address in READ_ONLY:
        raise CaseError(f"line {line}: register {address:04x} is read-only")
    if address not in set(STORED) | NEUTRAL | WRITE_ONLY | MASK_ACCESS:
        raise CaseError(f"line {line}: register {address:04x} is not mapped")
    if address == ADC_CONTROL and data & 0x3:
        raise CaseError(f"line {line}: the model keeps adc_reset and adc_pwdn low")
    if address == COLUMNS and not 7 <= (data & 0xF) <= 10:
        raise CaseError(f"line {line}: COLUMNS must be 7 to 10")
    if address == ACQ_COMMAND and data & 0x3 == 0x3:
        raise CaseError(f"line {line}: ACQ_COMMAND close and discard together are not settled")


def check_read(address, line):
    if address in WRITE_ONLY:
        raise CaseError(f"line {line}: register {address:04x} is write-only")
    if address not in set(STORED) | NEUTRAL | READ_ONLY | MASK_ACCESS:
        raise CaseError(f"line {line}: register {address:04x} is not mapped")
