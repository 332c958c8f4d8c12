from model import registers as reg
from model.mask import MASK_COUNT, MASK_LIMITS
from model.stimulus import GRAMMAR, PLLS, Command

US = 1_000_000
NS = 1_000
REGISTER_TIME = 20 * US
RECOVERY_TIME = 1200 * US

LOCK_TIMEOUT = 0x0009
RETRY_LIMIT = 0x000A
PLL_FAULT = 0x000B
TRAIN_ON_DATA = 0x0030
TRAIN_ON_FORMAT = 0x0031
TRAIN_OFF_DATA = 0x0032
TRAIN_OFF_FORMAT = 0x0033
TRAIN_PATTERN = 0x0034
TRAIN_STATUS = 0x0073
SPI_CONTROL = 0x00A0
PLL_FAULT_STICKY = 9
FRAME_LOCK_STICKY = 0xA0

# a bit is half the 6.25 ns sample period, and a lane skew of half a bit or more reaches the next bit
HALF_BIT_PS = 1562
DRIFT_LIMIT_PS = 400
CLOCK_STEP_LIMIT_PS = 1400

reg.SHELL_STORED.update({TRAIN_ON_DATA: 0xFFFFFFFF, TRAIN_ON_FORMAT: 0x3F02, TRAIN_OFF_DATA: 0xFFFFFFFF,
                         TRAIN_OFF_FORMAT: 0x3F02, TRAIN_PATTERN: 0x80000FFF})
reg.STORED.update({address: reg.SHELL_STORED[address] for address in range(TRAIN_ON_DATA, TRAIN_PATTERN + 1)})
reg.NEUTRAL |= {LOCK_TIMEOUT, RETRY_LIMIT}
reg.READ_ONLY |= {PLL_FAULT, TRAIN_STATUS}

GRAMMAR["adc_skew"] = (("lane", "n"), ("ps", "d"))
GRAMMAR["adc_drift"] = (("ps", "n"),)
GRAMMAR["adc_clock"] = (("ps", "d"),)
GRAMMAR["check_lanes"] = (("taps", "n"),)
GRAMMAR["spi_in_training"] = (("control", "h"),)
GRAMMAR["check_patterns"] = (("low", "n"), ("high", "n"))
GRAMMAR["timeout_read"] = (("address", "h16"), ("unit", ("trig", "adc", "spi", "ring", "core")))
GRAMMAR["pll_stuck"] = (("pll", PLLS), ("start", "n"), ("length", "n"))
GRAMMAR["pll_second"] = (("pll", PLLS), ("start", "n"), ("length", "n"))


def unit_of(address):
    if address in (0x0013, 0x0014) or 0x0070 <= address <= 0x0073 or 0x0080 <= address <= 0x009F:
        return "adc"
    if 0x0030 <= address <= 0x0034:
        return "adc"
    if address == 0x0015 or 0x00B0 <= address <= 0x00B3:
        return "ring"
    if 0x0010 <= address <= 0x001F or 0x0040 <= address <= 0x006F:
        return "trig"
    if 0x00A0 <= address <= 0x00A2:
        return "spi"
    if 0x0100 <= address <= 0x01FF:
        return "core"
    return None


# every TRAIN_PATTERN write starts a training, which drops frame lock and is handled as a loss, so the
# next frame is flagged recovered
def note_write(expander, address, data, line):
    if address != TRAIN_PATTERN:
        return
    if expander.epoch_seen:
        expander.error(line, "TRAIN_PATTERN is written before the first epoch, because its write is a loss of frame lock")
    expander.core.recovered_pending = True
    expander.sticky |= FRAME_LOCK_STICKY
    expander.sticky_mask |= FRAME_LOCK_STICKY


def before_epoch(expander, command):
    if expander.epoch_seen:
        expander.error(command.line, f"{command.op} must come before epoch")


def command_adc_skew(expander, command):
    lane, skew = command.args
    before_epoch(expander, command)
    if lane > 23 or abs(skew) > HALF_BIT_PS:
        expander.error(command.line, f"adc_skew takes a data lane 0 to 23 and at most {HALF_BIT_PS} ps either way")


def command_adc_drift(expander, command):
    before_epoch(expander, command)
    if command.args[0] > DRIFT_LIMIT_PS:
        expander.error(command.line, f"adc_drift is at most {DRIFT_LIMIT_PS} ps")


# a step of the bit clocks against the data, at any time, which changes no sample while every lane
# keeps it inside its eye
def command_adc_clock(expander, command):
    if abs(command.args[0]) > CLOCK_STEP_LIMIT_PS:
        expander.error(command.line, f"adc_clock is at most {CLOCK_STEP_LIMIT_PS} ps either way")


def command_check_lanes(expander, command):
    pass


# the request meets a training, at power-up before the epoch or in the recovery after a loss
def command_spi_in_training(expander, command):
    if not command.args[0] & 1:
        expander.error(command.line, "spi_in_training needs SPI_CONTROL[0] set")
    if expander.epoch_seen:
        if expander.ready_since_fault or not expander.fault_ends:
            expander.error(command.line, "spi_in_training after the epoch needs a loss not yet waited for")
        end = max(expander.fault_ends) + RECOVERY_TIME
        expander.now = (expander.now[0], max(expander.now[1], end))


def command_check_patterns(expander, command):
    low, high = command.args
    if high < low:
        expander.error(command.line, "check_patterns takes LOW and HIGH with LOW <= HIGH")


def command_timeout_read(expander, command):
    address, unit = command.args
    reg.check_read(address, command.line)
    if address in (MASK_LIMITS, MASK_COUNT):
        expander.error(command.line, "timeout_read does not read the mask RAM")
    if unit_of(address) != unit:
        expander.error(command.line, f"register {address:04x} is not served by the {unit} unit")
    if expander.epoch_seen:
        lo, hi = expander.now
        expander.now = (lo, hi + 2 * REGISTER_TIME + expander.stall_time(lo, hi))
    expander.block(command.line, "register read")


# both hold the PLL unlocked from START for at most LENGTH, a loss as lock_loss gives
def stuck_fault(expander, command):
    pll, start, length = command.args
    expander.fault(Command(command.line, "lock_loss", (pll, start, length), command.text), "lock_loss")
    end = (start + length) * NS
    expander.now = (max(expander.now[0], end), max(expander.now[1], end + RECOVERY_TIME))


def command_pll_stuck(expander, command):
    stuck_fault(expander, command)
    expander.sticky |= 1 << PLL_FAULT_STICKY
    expander.sticky_mask |= 1 << PLL_FAULT_STICKY


def command_pll_second(expander, command):
    if command.args[0] == "A":
        expander.error(command.line, "PLL A is never reset, so it has no second attempt")
    stuck_fault(expander, command)


COMMANDS = {name[len("command_"):]: handler for name, handler in globals().items() if name.startswith("command_")}
