import heapq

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
ADC_RX_COMMAND = 0x0072
TRAIN_STATUS = 0x0073
TRAIN_RESULT = 0x0074
SPI_CONTROL = 0x00A0
PLL_FAULT_STICKY = 9
FRAME_LOCK_STICKY = 0xA0

# a bit is half the 6.25 ns sample period, and a lane skew of half a bit or more reaches the next bit,
# which only a case that ends in the training fault may set up
HALF_BIT_PS = 1562
SKEW_LIMIT_PS = 1900
QUIET = 20 * US
FOREVER = 1 << 62

# a training with the pattern words takes at most 115 us with the hardware times, and a case names the
# retry interval of the build that it is written for
TRAINING_TIME = 115 * US
RETRY_INTERVALS = (100, 1000)
DRIFT_LIMIT_PS = 400
CLOCK_STEP_LIMIT_PS = 1400

reg.SHELL_STORED.update({TRAIN_ON_DATA: 0xFFFFFFFF, TRAIN_ON_FORMAT: 0x3F02, TRAIN_OFF_DATA: 0xFFFFFFFF,
                         TRAIN_OFF_FORMAT: 0x3F02, TRAIN_PATTERN: 0x80000FFF})
reg.STORED.update({address: reg.SHELL_STORED[address] for address in range(TRAIN_ON_DATA, TRAIN_PATTERN + 1)})
reg.NEUTRAL |= {LOCK_TIMEOUT, RETRY_LIMIT}
reg.READ_ONLY |= {PLL_FAULT, TRAIN_STATUS, TRAIN_RESULT}
reg.UNMODELLED.pop(ADC_RX_COMMAND, None)

GRAMMAR["adc_skew"] = (("lane", "n"), ("ps", "d"))
GRAMMAR["adc_drift"] = (("ps", "n"),)
GRAMMAR["adc_clock"] = (("ps", "d"),)
GRAMMAR["check_lanes"] = (("taps", "n"),)
GRAMMAR["spi_in_training"] = (("control", "h"),)
GRAMMAR["check_patterns"] = (("low", "n"), ("high", "n"))
GRAMMAR["timeout_read"] = (("address", "h16"), ("unit", ("trig", "adc", "spi", "ring", "core")))
GRAMMAR["pll_stuck"] = (("pll", PLLS), ("start", "n"), ("length", "n"))
GRAMMAR["pll_second"] = (("pll", PLLS), ("start", "n"), ("length", "n"))
GRAMMAR["adc_stuck"] = (("lane", "n"), ("level", ("0", "1")), ("start", "n"), ("trainings", "n"))
GRAMMAR["adc_free"] = (("lane", "n"), ("start", "n"))
GRAMMAR["train_interval"] = (("us", "n"),)
GRAMMAR["train_fault"] = (("failed", "n"), ("us", "n"))
GRAMMAR["train_retries"] = (("count", "n"),)
GRAMMAR["train_retrain"] = (("fault", ("0", "1")), ("failed", "n"))
GRAMMAR["check_train"] = (("fault", ("0", "1")), ("failed", "n"))
GRAMMAR["check_clamped"] = (("lanes", "h"),)
GRAMMAR["retrain_at_count"] = (("failed", "n"),)
GRAMMAR["loss_at_count"] = (("failed", "n"), ("pll", PLLS), ("length", "n"))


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
# next frame is flagged recovered. a retrain command before the epoch does the same
def note_write(expander, address, data, line):
    if address == ADC_RX_COMMAND and (expander.epoch_seen or not data & 1):
        return
    if address not in (TRAIN_PATTERN, ADC_RX_COMMAND):
        return
    if expander.epoch_seen:
        expander.error(line, "TRAIN_PATTERN is written before the first epoch, because its write is a loss of frame lock")
    expander.core.recovered_pending = True
    expander.sticky |= FRAME_LOCK_STICKY
    expander.sticky_mask |= FRAME_LOCK_STICKY


# after the epoch a retrain is a loss of frame lock at some time within the write
def after_write(expander, address, data, line):
    if address != ADC_RX_COMMAND or not data & 1 or not expander.epoch_seen:
        return
    if training(expander).fault:
        expander.error(line, "a retrain in the training fault is not modelled")
    lo, hi = expander.now
    expander.now = (lo // NS * NS, lo // NS * NS)
    expander.fault(Command(line, "frame_loss", ("frame", lo // NS, 0), "retrain"), "frame_loss")
    expander.now = (lo, hi)
    expander.forbidden[-1].hi += hi - lo
    expander.write_blocked[-1].hi += hi - lo
    expander.fault_ends[-1] = hi


class Training:
    def __init__(self):
        self.fault = False
        self.stuck = {}
        self.skew = {}
        self.interval = None


# a loss or a bit_clk reset resets the receiver, which ends the training fault and its count
def note_fault(expander, kind, name, line):
    state = training(expander)
    if not state.fault:
        return
    if kind == "reset" and name != "bit":
        expander.error(line, f"a {name} reset in the training fault is not modelled")
    state.fault = False


def training(expander):
    if not hasattr(expander, "training"):
        expander.training = Training()
    return expander.training


def check_accepted(expander, time, line):
    state = training(expander)
    for lane, skew in state.skew.items():
        if abs(skew) > HALF_BIT_PS:
            expander.error(line, f"the trigger at {time} ps takes samples of data lane {lane}, "
                                 f"{skew} ps from its frame lane, which only the training fault may keep out")
    for lane, (start, end) in state.stuck.items():
        if start - QUIET <= time <= end + QUIET:
            expander.error(line, f"the trigger at {time} ps takes samples near the time data lane {lane} is held")


def before_epoch(expander, command):
    if expander.epoch_seen:
        expander.error(command.line, f"{command.op} must come before epoch")


def command_adc_skew(expander, command):
    lane, skew = command.args
    before_epoch(expander, command)
    if lane > 23 or abs(skew) > SKEW_LIMIT_PS:
        expander.error(command.line, f"adc_skew takes a data lane 0 to 23 and at most {SKEW_LIMIT_PS} ps either way")
    training(expander).skew[lane] = skew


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


# the lane is held from START, until adc_free or through TRAININGS trainings of a recovery, whose end
# then moves by that many trainings
def command_adc_stuck(expander, command):
    lane, level, start_ns, trainings = command.args
    state = training(expander)
    if lane > 23:
        expander.error(command.line, "adc_stuck takes a data lane 0 to 23")
    if lane in state.stuck:
        expander.error(command.line, f"data lane {lane} is already held")
    start = start_ns * NS
    expander.timed(command, start)
    if not trainings:
        state.stuck[lane] = (start, FOREVER)
        return
    spans = [span for span in expander.forbidden if "recovery" in span.what and span.lo + QUIET <= start <= span.hi]
    if not spans:
        expander.error(command.line, "adc_stuck through a count of trainings must start inside a recovery")
    span = spans[-1]
    extra = trainings * TRAINING_TIME
    for blocked in expander.forbidden + expander.write_blocked:
        if blocked.line == span.line and "recovery" in blocked.what:
            blocked.hi += extra
    state.stuck[lane] = (start, span.hi)


def command_adc_free(expander, command):
    lane, start_ns = command.args
    state = training(expander)
    if lane not in state.stuck or state.stuck[lane][1] != FOREVER:
        expander.error(command.line, f"data lane {lane} is not held until adc_free")
    start = start_ns * NS
    expander.timed(command, start)
    state.stuck[lane] = (state.stuck[lane][0], start)


def interval(expander, line):
    state = training(expander)
    if state.interval is None:
        expander.error(line, "the training fault needs a train_interval line before it")
    return state.interval


# the fault ends at the first training after the lanes are good, a retry or a retrain, which then
# re-arms as a recovery
def end_fault(expander, line, within):
    from model.expand import Interval
    lo, hi = expander.now
    end = hi + within
    expander.forbidden.append(Interval(lo, end + RECOVERY_TIME, "training fault recovery", line))
    expander.write_blocked.append(Interval(lo, end + RECOVERY_TIME, "training fault recovery", line))
    expander.fault_ends.append(end)
    expander.push(end + RECOVERY_TIME, "release", ("frame_loss", "frame", line))
    training(expander).fault = False


def command_train_interval(expander, command):
    if command.args[0] not in RETRY_INTERVALS:
        expander.error(command.line, "train_interval is 100 us (ordinary build) or 1000 us (hardware times)")
    training(expander).interval = command.args[0] * US


# the trainings after a TRAIN_PATTERN write, a retrain or a loss fail, so acquisition stays halted;
# edges after the fault is seen are declined, and the trigger counters are no longer predicted
def command_train_fault(expander, command):
    failed, limit_us = command.args
    state = training(expander)
    interval(expander, command.line)
    if state.fault:
        expander.error(command.line, "train_fault while the training fault is already seen")
    if failed < 4 or failed > 15:
        expander.error(command.line, "the fault is raised at 4 to 15 failed trainings")
    lo, hi = expander.now
    lo = max([lo] + expander.fault_ends)
    hi = max([hi] + expander.fault_ends) + limit_us * US
    expander.now = (lo, hi)
    if expander.epoch_seen:
        faults = [time for time, _, kind, _ in expander.heap if kind == "fault" and time <= hi]
        if faults:
            expander.process(max(faults) + 1)
        pending = [payload for _, _, kind, payload in expander.heap if kind == "release"]
        if not pending:
            expander.error(command.line, "train_fault needs a TRAIN_PATTERN write, a retrain or a loss before it")
        expander.heap = [entry for entry in expander.heap if entry[2] != "release"]
        heapq.heapify(expander.heap)
        for span in expander.forbidden + expander.write_blocked:
            if "recovery" in span.what and span.hi > hi:
                span.hi = hi
        expander.fault_ends = [min(end, hi) for end in expander.fault_ends]
    expander.core.halted = True
    expander.core.totals_valid = False
    expander.converter.valid = False
    state.fault = True


def command_train_retries(expander, command):
    count = command.args[0]
    if not training(expander).fault:
        expander.error(command.line, "train_retries outside the training fault")
    step = interval(expander, command.line)
    lo, hi = expander.now
    # the testbench fails a retry that starts more than 2 us off its interval
    expander.now = (lo + count * (step - 2 * US), hi + count * (step + 2 * US) + TRAINING_TIME + REGISTER_TIME)


# a host retrain in the fault starts a training at once, which keeps the fault when it fails. one that
# is to pass frees every held lane first, and ends the fault
def command_train_retrain(expander, command):
    fault, failed = command.args
    state = training(expander)
    if not state.fault:
        expander.error(command.line, "train_retrain outside the training fault")
    lo, hi = expander.now
    if fault == "0":
        if failed:
            expander.error(command.line, "a passing training clears the count")
        state.stuck = {lane: (start, hi if end == FOREVER else end) for lane, (start, end) in state.stuck.items()}
    expander.now = (lo, hi + REGISTER_TIME + TRAINING_TIME)
    if fault == "0":
        end_fault(expander, command.line, 0)
    elif failed < 4:
        expander.error(command.line, "a failed retrain in the fault leaves 4 to 15 failed trainings")


def command_check_train(expander, command):
    fault, failed = command.args
    if failed > 15:
        expander.error(command.line, "TRAIN_STATUS[29:26] saturates at 15")
    if (fault == "1") != training(expander).fault:
        expander.error(command.line, f"check_train expects the fault {'set' if fault == '1' else 'clear'}, "
                                     f"the case gives the opposite")


# a board left in the fault has not finished its recovery, so HEALTH_STICKY[7] is not judged
def at_end(expander):
    if training(expander).fault:
        expander.sticky_mask &= ~0x80


# both act during the immediate retries of a recovery under way, at a count that the testbench
# waits for, so they move nothing that the model predicts but the time
def during_retries(expander, command, failed, extra):
    if failed < 1 or failed > 3:
        expander.error(command.line, f"{command.op} acts at 1 to 3 failed trainings, during the immediate retries")
    if training(expander).fault or expander.ready_since_fault or not expander.fault_ends:
        expander.error(command.line, f"{command.op} needs a recovery under way that has not reached the fault")
    lo, hi = expander.now
    expander.now = (lo, hi + (failed + 2) * TRAINING_TIME + REGISTER_TIME + extra)
    expander.fault_ends = [max(end, expander.now[1]) for end in expander.fault_ends]


def command_retrain_at_count(expander, command):
    during_retries(expander, command, command.args[0], 0)


def command_loss_at_count(expander, command):
    failed, pll, length_ns = command.args
    if pll not in ("B", "D"):
        expander.error(command.line, "loss_at_count drops PLL B or D, which leave the core running")
    during_retries(expander, command, failed, length_ns * NS + 500 * US)
    mask = 1 << "ABCD".index(pll)
    expander.sticky_mask &= ~mask
    expander.core.totals_valid = expander.core.totals_valid and pll in ("B", "D")


def command_check_clamped(expander, command):
    if command.args[0] >> 24:
        expander.error(command.line, "check_clamped takes a mask of the 24 data lanes")


def before_ready(expander, line):
    frames_ready(expander, line)
    state = training(expander)
    if any(end == FOREVER for _, end in state.stuck.values()):
        expander.error(line, "wait_ready with a data lane held cannot return")
    if state.fault:
        end_fault(expander, line, state.interval + TRAINING_TIME)
    words = expander.values.get(TRAIN_PATTERN, 0) >> 31
    if words and any(abs(skew) > HALF_BIT_PS for skew in state.skew.values()):
        expander.error(line, "wait_ready with a lane half a bit from its frame lane and the pattern words cannot return")
    # a held lane is freed before the re-arm that readiness needs, and the next epoch moves the time origin
    state.stuck = {}



# frame lanes held at the pad, the training result that the host reads, and a core reset placed at a
# step of a training. a frame lane held while the board runs drops frame lock, which is a loss
TRAIN_RESULT = 0x0074
TRAIN_RETRY_LIMIT = 3
CHECK_TIME = 400 * NS
CAUSES = ("0", "1", "2", "3")

reg.READ_ONLY |= {TRAIN_RESULT}

GRAMMAR["frame_stuck"] = (("adc", "n"), ("level", ("0", "1")), ("start", "n"), ("trainings", "n"))
GRAMMAR["frame_free"] = (("adc", "n"), ("start", "n"))
GRAMMAR["frame_free_wait"] = (("adc", "n"), ("us", "n"))
GRAMMAR["adc_free_wait"] = (("lane", "n"), ("us", "n"))
GRAMMAR["frame_lost"] = (("adc", "n"), ("level", ("0", "1")), ("offset", "n"))
GRAMMAR["result_fault"] = (("cause", CAUSES[1:]), ("failed", "n"), ("us", "n"))
GRAMMAR["result_retries"] = (("cause", CAUSES[1:]), ("count", "n"))
GRAMMAR["check_result"] = (("cause", CAUSES), ("frames", "h"), ("lanes", "h"))
GRAMMAR["result_reads"] = (("us", "n"),)
GRAMMAR["watch_training"] = ()
GRAMMAR["core_reset_at"] = (("step", ("sweep", "check", "wait_inside", "wait_after")), ("offset", "n"),
                            ("length", "n"))


def frame_holds(expander):
    if not hasattr(expander, "frame_holds"):
        expander.frame_holds = {}
    return expander.frame_holds


def recovery_at(expander, time):
    spans = [span for span in expander.forbidden if "recovery" in span.what and span.lo + QUIET <= time <= span.hi]
    return spans[-1] if spans else None


# a recovery whose first trainings fail takes one training for each of the immediate retries and a
# whole retry interval for each failed training after them
def failed_training_time(expander, failed, line):
    return sum(TRAINING_TIME if k < TRAIN_RETRY_LIMIT else interval(expander, line) for k in range(failed))


def command_frame_stuck(expander, command):
    adc, level, start_ns, trainings = command.args
    holds = frame_holds(expander)
    if adc > 3:
        expander.error(command.line, "frame_stuck takes an ADC 0 to 3")
    if adc in holds:
        expander.error(command.line, f"the frame lane of ADC {adc} is already held")
    start = start_ns * NS
    recovery = recovery_at(expander, start) if expander.epoch_seen else None
    if not trainings:
        if recovery is None:
            expander.fault(Command(command.line, "frame_loss", ("frame", start_ns, 0), command.text), "frame_loss")
        else:
            expander.timed(command, start)
        holds[adc] = (start, FOREVER)
        return
    if recovery is None:
        expander.error(command.line, "frame_stuck through a count of trainings must start inside a recovery")
    expander.timed(command, start)
    extra = failed_training_time(expander, trainings, command.line)
    for blocked in expander.forbidden + expander.write_blocked:
        if blocked.line == recovery.line and "recovery" in blocked.what:
            blocked.hi += extra
    holds[adc] = (start, recovery.hi)


def command_frame_free(expander, command):
    adc, start_ns = command.args
    holds = frame_holds(expander)
    if adc not in holds or holds[adc][1] != FOREVER:
        expander.error(command.line, f"the frame lane of ADC {adc} is not held until frame_free")
    start = start_ns * NS
    expander.timed(command, start)
    holds[adc] = (holds[adc][0], start)


# freed in the wait after the next failed retry, which comes at most a retry interval and a training on
def free_in_wait(expander, command, holds, key, name):
    if key not in holds or holds[key][1] != FOREVER:
        expander.error(command.line, f"the {name} is not held until it is freed")
    if not training(expander).fault:
        expander.error(command.line, f"{command.op} acts in the training fault")
    lo, hi = expander.now
    end = hi + interval(expander, command.line) + TRAINING_TIME + command.args[1] * US
    expander.now = (lo, end)
    holds[key] = (holds[key][0], end)


def command_frame_free_wait(expander, command):
    free_in_wait(expander, command, frame_holds(expander), command.args[0], f"frame lane of ADC {command.args[0]}")


def command_adc_free_wait(expander, command):
    free_in_wait(expander, command, training(expander).stuck, command.args[0], f"data lane {command.args[0]}")


# held from the check of the training under way, which then fails with cause 3
def command_frame_lost(expander, command):
    adc, level, offset = command.args
    holds = frame_holds(expander)
    state = training(expander)
    if adc > 3:
        expander.error(command.line, "frame_lost takes an ADC 0 to 3")
    if adc in holds:
        expander.error(command.line, f"the frame lane of ADC {adc} is already held")
    if offset * NS >= CHECK_TIME:
        expander.error(command.line, "the check lasts 64 bit_clk cycles, 400 ns")
    if not state.fault and (expander.ready_since_fault or not expander.fault_ends):
        expander.error(command.line, "frame_lost needs a training under way, in a recovery or in the fault")
    lo, hi = expander.now
    expander.now = (lo, hi + (state.interval if state.fault else 0) + TRAINING_TIME)
    holds[adc] = (lo, FOREVER)


def frames_ready(expander, line):
    holds = frame_holds(expander)
    if any(end == FOREVER for _, end in holds.values()):
        expander.error(line, "wait_ready with a frame lane held cannot return")
    holds.clear()


# the fault and the retries of a cause other than a failed check move the model as train_fault and
# train_retries do
def command_result_fault(expander, command):
    cause, failed, limit_us = command.args
    command_train_fault(expander, Command(command.line, "train_fault", (failed, limit_us), command.text))


def command_result_retries(expander, command):
    cause, count = command.args
    command_train_retries(expander, Command(command.line, "train_retries", (count,), command.text))


def command_check_result(expander, command):
    cause, frames, lanes = command.args
    if frames >> 4 or lanes >> 24:
        expander.error(command.line, "check_result takes a mask of the four frame lanes and one of the 24 data lanes")
    if cause in ("0", "1") and frames:
        expander.error(command.line, f"a training with cause {cause} reports no frame lane")
    if cause in ("0", "2") and lanes:
        expander.error(command.line, f"a training with cause {cause} reports no data lane")
    if cause in ("2", "3") and not frames:
        expander.error(command.line, f"a training with cause {cause} reports at least one frame lane")
    if cause == "1" and not lanes:
        expander.error(command.line, "a training with cause 1 reports at least one data lane")


# the reads start at the next pattern-off word and run for US, in the retries of a recovery or the fault
def command_result_reads(expander, command):
    state = training(expander)
    if not state.fault and (expander.ready_since_fault or not expander.fault_ends):
        expander.error(command.line, "result_reads needs the retries of a recovery or the fault")
    lo, hi = expander.now
    length = command.args[0] * US
    hi += (state.interval if state.fault else 0) + TRAINING_TIME + length + REGISTER_TIME
    expander.now = (lo + length, hi)
    if not state.fault:
        expander.fault_ends = [max(end, hi) for end in expander.fault_ends]


def command_watch_training(expander, command):
    pass


# in the sweep or the check of the training that the replay of a recovery under way started, the core
# reset stands in for that recovery, at the latest time it can come. around the end of the fault wait
# the fault goes on, and the core restarts as after any core reset
def command_core_reset_at(expander, command):
    step, offset, length_ns = command.args
    state = training(expander)
    if step in ("sweep", "check"):
        if state.fault or expander.ready_since_fault or not expander.fault_ends:
            expander.error(command.line, f"core_reset_at {step} needs a recovery under way that has not reached the fault")
        if step == "check" and offset * NS >= CHECK_TIME:
            expander.error(command.line, "the check lasts 64 bit_clk cycles, 400 ns")
        start_ns = -(-expander.now[1] // NS)
        bound_ns = (RECOVERY_TIME + TRAINING_TIME) // NS + length_ns
        expander.fault(Command(command.line, "reset", ("core", start_ns, bound_ns), command.text), "reset")
        return
    if not state.fault:
        expander.error(command.line, f"core_reset_at {step} needs the training fault")
    if step == "wait_inside" and not 0 < offset < length_ns:
        expander.error(command.line, "core_reset_at wait_inside needs 0 < OFFSET < LENGTH, so that the wait ends inside")
    if step == "wait_after" and offset > 15:
        expander.error(command.line, "core_reset_at wait_after takes at most 15 core cycles before the end of the wait")
    lo, hi = expander.now
    expander.now = (lo, hi + 2 * state.interval + length_ns * NS + RECOVERY_TIME)
    expander.core_reset()
    expander.recovery_since_epoch = True
    expander.sticky |= 0x80
    expander.sticky_mask |= 0x80

COMMANDS = {name[len("command_"):]: handler for name, handler in globals().items() if name.startswith("command_")}
