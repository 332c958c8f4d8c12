import argparse
import heapq
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import expand_cal
from model import expand_recovery
from model import registers as reg
from model.binning import Buffer, correct, signed16, window_start
from model.frame import build_frame, column_count
from model.mask import MASK_ADDRESS, MASK_COMMAND, MASK_CONTROL, MASK_COUNT, MASK_LIMITS, Mask
from model.sequencer import SlotState, decide
from model.stimulus import (GRAMMAR, CaseError, Command, expand_generators, instant_clearance, parse,
                            stimulus_text)
from model.variant import CAPTURE_PERIOD_PS, CORE_PERIOD_PS, MAX_TRIGGERS, variant
from model.waveform import Waveform, channel_raw

US = 1_000_000
NS = 1_000
NEVER = -(1 << 62)
FOREVER = 1 << 62

# bounds on design latencies, in ps, all chosen well above the expected figures
EVENT_LATENCY = 1 * US
EVENT_SPREAD = 50 * NS
QUIET = 20 * US
REGISTER_TIME = 20 * US
SWAP_CYCLES = 3
DRAIN_TIME = 15 * US
MERGE_BASE = 10 * US
MERGE_PER_COLUMN = 250 * NS
LINK_BASE = 10 * US
LINK_PER_BYTE = 30 * NS
LINK_FASTEST_PER_BYTE = 16 * NS
LINK_RATED_BASE = 3 * US
DRIFT_PPM = 1000
HALT_LATENCY = 5 * US
RECOVERY_TIME = 1200 * US
REARM_TIME = 20 * US
MIN_WIDTH = 1000
RECOVERY_FAULTS = ("cap", "bit", "core")

# a loss of frame lock halts and recovers as a loss of PLL B, with HEALTH_STICKY[5] as its flag
GRAMMAR["frame_loss"] = (("start", "n"), ("length", "n"))
FRAME_LOCK_FLAG = 5

# usb_clk stops inside the next frame packet to the host, long enough for usb_rst
GRAMMAR["usb_clock_stop"] = (("bytes", "n"), ("length", "n"))
USB_CLOCK_FLAG = 6


@dataclass
class FrameRecord:
    buffer: Buffer
    declined: int = 0
    first_coarse: int = 0
    forced: bool = False
    recovered: bool = False
    close_lo: int = 0
    close_hi: int = 0
    edge_lo: int = 0
    edge_hi: int = 0
    swap_lo: int = 0
    swap_hi: int = 0
    take_hi: int = 0
    commit_hi: int = 0
    to_host: bool = False
    sequence: int = -1
    frame: object = None
    log2_columns: int = 10
    arrival_lo: int = 0
    arrival_hi: int = 0
    arrived: bool = False
    line: int = 0


@dataclass
class Interval:
    lo: int
    hi: int
    what: str
    line: int


@dataclass
class Converter:
    edges: int = 0
    suppressed: int = 0
    declined: int = 0
    last_coarse: object = None
    last_spread: int = 0
    last_selected_coarse: object = None
    valid: bool = True


@dataclass
class Core:
    slots: list = field(default_factory=lambda: [SlotState(), SlotState()])
    halted: bool = False
    sequence: int = 0
    accepted_total: int = 0
    declined_total: int = 0
    totals_valid: bool = False
    recovered_pending: bool = False
    last_swap: tuple = (NEVER, 0)
    clear: tuple = (NEVER, 0)


class Expander:
    def __init__(self, commands):
        self.commands = commands
        self.var = None
        self.waveforms = {}
        self.values = reg.reset_values()
        self.now = (0, 0)
        self.epoch_seen = False
        self.fault_ends = []
        self.recovery_since_epoch = False
        self.ready_since_fault = False
        self.heap = []
        self.pushed = 0
        self.pulse_end = {0: NEVER, 1: NEVER}
        self.pulses = {0: [], 1: []}
        self.hist_enabled = None
        self.toggles = []
        self.forbidden = []
        self.write_blocked = []
        self.link_blocked = []
        self.stalls = []
        self.selected_edges = []
        self.converter = Converter()
        self.core = Core()
        self.active = None
        self.frames = []
        self.host_frames = []
        self.sticky_mask = 0
        self.sticky = 0
        self.halt_time = NEVER
        self.mask = None
        self.link_base = LINK_BASE
        self.link_per_byte = LINK_PER_BYTE
        self.faulted = False

    def error(self, line, message):
        raise CaseError(f"line {line}: {message}" if line else message)

    def push(self, time, kind, payload):
        heapq.heappush(self.heap, (time, self.pushed, kind, payload))
        self.pushed += 1

    def value(self, address, what, line):
        if address not in self.values:
            self.error(line, f"{what} needs register {address:04x}, which has no reset value and was never written")
        return self.values[address]

    def stall_time(self, lo, hi):
        extra = 0
        for start, length in sorted(self.stalls):
            if start <= hi + extra and start + length >= lo:
                extra += length
        return extra

    # trigger converter

    def table_entry(self, source, code):
        register = reg.CAL_TABLE[source] + code // 4
        return (self.values[register] >> (8 * (code % 4))) & 0xFF

    def process_edge(self, time, source, rising, line):
        control = self.value(reg.TRIG_CONTROL, "a trigger edge", line)
        if source != (control & 1) or rising == bool(control & 2):
            return
        for span in self.forbidden:
            if span.lo <= time <= span.hi:
                self.error(line, f"edge at {time} ps falls in the {span.what} of line {span.line}")
        if instant_clearance(time) < 5:
            self.error(line, f"edge at {time} ps is within 5 ps of a sampling instant")
        coarse = time // CAPTURE_PERIOD_PS
        code = 16 * (time % CAPTURE_PERIOD_PS) // CAPTURE_PERIOD_PS
        converter = self.converter
        if converter.last_selected_coarse == coarse:
            self.error(line, f"two selected edges in capture cycle {coarse}")
        converter.last_selected_coarse = coarse
        self.selected_edges.append(time)
        converter.edges += 1
        holdoff = max(4, self.value(reg.TRIG_HOLDOFF, "holdoff", line) & 0xFFFFFF)
        if not control & 4:
            converter.suppressed += 1
            return
        if converter.last_coarse is not None:
            near = coarse - converter.last_coarse < holdoff
            if near != (coarse - converter.last_coarse + converter.last_spread < holdoff):
                self.error(line, f"holdoff of the edge at {time} ps depends on where the epoch fell")
            if near:
                converter.suppressed += 1
                return
        converter.last_coarse = coarse
        converter.last_spread = 0
        self.core_event(time, source, coarse, self.table_entry(source, code), line)

    # core decisions

    def settle(self, time):
        active = self.active
        if active is not None and active.swap_hi and active.swap_hi < time:
            self.swap()

    # an edge at time t is decided between t and t + EVENT_SPREAD in edge time
    def settle_edge(self, time):
        active = self.active
        if active.swap_hi and active.edge_hi < time:
            self.swap()

    def open_buffer(self):
        self.active = FrameRecord(Buffer(self.var))

    def core_event(self, time, source, coarse, fine, line):
        self.settle_edge(time)
        core = self.core
        active = self.active
        if active.swap_hi:
            if time + EVENT_SPREAD >= active.edge_lo:
                self.error(line, f"trigger at {time} ps may be decided before or after the buffer swap "
                                 f"({active.edge_lo} to {active.edge_hi} ps in edge time)")
        running = self.value(reg.ACQ_CONTROL, "a trigger in the core", line) & 1
        pretrigger = self.value(reg.PRETRIGGER, "a trigger in the core", line) & 0x7FF
        count = self.value(reg.TRIGGER_COUNT, "a trigger in the core", line) & 0xFFFF
        start, phase = window_start(self.var, coarse, fine, pretrigger)
        if start < 0:
            self.error(line, f"the window of the trigger at {time} ps starts before the epoch")
        closed = bool(active.swap_hi)
        decisions = []
        for alignment in (0, 1):
            shift = alignment * (self.var.lanes // 2)
            decisions.append(decide(self.var, core.slots[alignment], start, running, core.halted,
                                    MAX_TRIGGERS if closed else active.buffer.accepted, count, shift))
        if decisions[0].accepted != decisions[1].accepted:
            self.error(line, f"the decision on the trigger at {time} ps depends on the beat alignment "
                             f"of the epoch; move it by one capture cycle")
        if not decisions[0].accepted:
            active.declined += 1
            core.declined_total = min(core.declined_total + 1, 0xFFFFFFFF)
            return
        expand_recovery.check_accepted(self, time, line)
        core.accepted_total = min(core.accepted_total + 1, 0xFFFFFFFF)
        buffer = active.buffer
        if buffer.accepted == 0:
            active.first_coarse = coarse
        buffer.add_window(phase, self.window_samples(start, line))
        if buffer.accepted >= max(1, count):
            self.close(time, time, forced=False, line=line)

    def window_samples(self, start, line):
        var = self.var
        rows = []
        for channel in range(var.channels):
            adcs = [channel * var.adcs_per_channel + k for k in range(var.adcs_per_channel)]
            for adc in adcs:
                if adc not in self.waveforms:
                    self.error(line, f"ADC {adc} has no adc line")
            raw = channel_raw(var, self.waveforms, channel, start, var.window)
            index = np.arange(start, start + var.window)
            adc_of = adcs[0] + (index & 1) * (var.adcs_per_channel - 1)
            corrected = np.zeros(var.window, dtype=np.int64)
            for adc in adcs:
                mask = adc_of == adc
                gain = self.values[reg.GAIN + adc] & 0xFFFF
                offset = signed16(self.values[reg.OFFSET + adc])
                corrected[mask] = correct(raw[mask], gain, offset)
            rows.append(corrected)
        return np.array(rows)

    def merge_time(self, log2_columns):
        return DRAIN_TIME + MERGE_BASE + MERGE_PER_COLUMN * column_count(log2_columns)

    def close(self, lo, hi, forced, line):
        active = self.active
        core = self.core
        interval = (self.value(reg.FRAME_INTERVAL, "closing a buffer", line) + 1) * CORE_PERIOD_PS
        active.forced = forced
        active.close_lo, active.close_hi = lo, hi
        if forced:
            closing = (lo - EVENT_LATENCY + CORE_PERIOD_PS, hi + SWAP_CYCLES * CORE_PERIOD_PS)
        else:
            closing = (lo + CORE_PERIOD_PS, hi + EVENT_SPREAD + SWAP_CYCLES * CORE_PERIOD_PS)
        paced = NEVER if forced else core.last_swap[0] + interval
        active.edge_lo = max(closing[0], paced, core.clear[0])
        active.edge_hi = max(closing[1], core.last_swap[1] + interval, core.clear[1])
        active.swap_lo = active.edge_lo
        active.swap_hi = active.edge_hi + EVENT_LATENCY
        active.log2_columns = self.value(reg.COLUMNS, "closing a buffer", line) & 0xF
        stream = self.value(reg.STREAM_CONTROL, "closing a buffer", line) & 1
        active.to_host = bool(stream)
        active.line = line

    def swap(self):
        active = self.active
        core = self.core
        active.recovered = core.recovered_pending
        core.recovered_pending = False
        active.sequence = core.sequence
        core.sequence = (core.sequence + 1) & 0xFFFFFFFF
        merge = self.merge_time(active.log2_columns)
        core.last_swap = (active.edge_lo, active.edge_hi)
        core.clear = (active.edge_lo, active.edge_hi + merge)
        active.commit_hi = active.swap_hi + merge
        active.frame = build_frame(
            active.buffer, active.log2_columns, active.sequence, declined=active.declined,
            recovered=active.recovered, forced=active.forced,
            cal_id=self.value(reg.CAL_ID, "a frame header", active.line),
            first_coarse=active.first_coarse,
            pretrigger=self.value(reg.PRETRIGGER, "a frame header", active.line) & 0x7FF,
            mask=self.mask, mask_enabled=bool(self.values.get(MASK_CONTROL, 0) & 1))
        words = len(active.frame.ring_order())
        active.arrival_lo = active.swap_lo + LINK_FASTEST_PER_BYTE * (2 * words + 8)

        # the reader takes the newest commit once it is free, so a frame waits for the one before it
        # and is skipped if the next one is committed before the reader takes it
        active.take_hi = active.commit_hi
        if active.to_host and self.host_frames:
            previous = self.host_frames[-1]
            if previous.take_hi >= active.swap_lo:
                self.error(active.line, f"frame {len(self.host_frames)} may be committed before the reader "
                                        f"takes frame {len(self.host_frames) - 1}, so streaming could skip it")
            active.take_hi = max(active.take_hi, previous.arrival_hi)
        link = self.link_base + self.link_per_byte * (2 * words + 8)
        active.arrival_hi = active.take_hi + link + self.stall_time(active.take_hi, active.take_hi + link)
        for span in self.link_blocked:
            if active.swap_lo <= span.hi and span.lo <= active.arrival_hi:
                self.error(active.line, f"the frame closed here may meet the {span.what} of line {span.line}")
        if active.to_host:
            self.host_frames.append(active)
        self.frames.append(active)
        self.open_buffer()

    def in_flight(self, time, line, what):
        for record in self.frames:
            if record.swap_lo <= time <= record.arrival_hi:
                self.error(line, f"{what} meets frame sequence {record.sequence} in flight")

    def discard_active(self, line, what):
        active = self.active
        if active.swap_hi and active.swap_lo <= self.halt_time:
            self.error(line, f"{what} may come before or after the swap of the closed buffer")
        self.open_buffer()

    # timed events

    def process(self, limit):
        while self.heap and self.heap[0][0] < limit:
            time, _, kind, payload = heapq.heappop(self.heap)
            if kind == "edge":
                self.process_edge(time, *payload)
            elif kind == "fault":
                self.process_fault(time, *payload)
            elif kind == "release":
                self.process_release(time, *payload)

    def process_fault(self, time, kind, name, length, line):
        self.settle(time)
        self.halt_time = time + HALT_LATENCY
        what = f"{kind} {name}"
        self.in_flight(time, line, what)
        if kind in ("lock_loss", "trim", "frame_loss") or name in RECOVERY_FAULTS:
            if name in ("cap", "bit") and self.active.buffer.accepted:
                self.error(line, f"reset {name} while the buffer holds triggers is not settled")
            self.discard_active(line, what)
            self.core.halted = True
            self.core.totals_valid = self.core.totals_valid and name in ("A", "C", "core")
            if name in ("A", "B", "C", "D", "cap", "trim", "frame"):
                self.converter = Converter(valid=self.converter.valid)
            if name == "bit":
                self.converter.valid = False
            # PLL C runs from PLL A, so a loss of either stops core_clk
            if name in ("A", "C", "core"):
                self.core_reset()
                # the replayed ACQ_CONTROL write sets run again inside the recovery, where no edge comes
                if self.values.get(reg.ACQ_CONTROL, 0) & 1:
                    self.clear_trigger_counters()
            if kind == "lock_loss":
                downstream = {"A": "ABCD", "B": "B", "C": "BCD", "D": "BD"}[name]
                for pll in downstream:
                    self.sticky |= 1 << "ABCD".index(pll)
                self.sticky_mask |= 1 << "ABCD".index(name)
            if kind == "frame_loss":
                self.sticky |= 1 << FRAME_LOCK_FLAG
                self.sticky_mask |= 1 << FRAME_LOCK_FLAG
            # a retrim resets PLL D and PLL B on command, which raises no loss flag
            if kind == "trim":
                self.sticky_mask |= 0x0F
            self.sticky |= 0x80
            self.sticky_mask |= 0x80
            self.push(time + length + RECOVERY_TIME, "release", (kind, name, line))
        elif self.active.swap_hi:
            self.error(line, f"{what} while a closed buffer waits for its swap is not settled")

    def clear_trigger_counters(self):
        converter = self.converter
        converter.edges = converter.suppressed = converter.declined = 0

    def core_reset(self):
        core = self.core
        core.sequence = 0
        core.accepted_total = 0
        core.declined_total = 0
        core.recovered_pending = False
        core.slots = [SlotState(), SlotState()]
        self.mask.reset()

    def restart_interval(self, time):
        cleared = time + 2 * self.merge_time(10)
        self.core.last_swap = (NEVER, cleared)
        self.core.clear = (NEVER, cleared)

    def process_release(self, time, kind, name, line):
        core = self.core
        core.halted = False
        core.slots = [SlotState(), SlotState()]
        self.restart_interval(time)
        core.recovered_pending = True
        self.open_buffer()

    # commands

    def block(self, line, what, health=False):
        for span in self.write_blocked:
            if health and "usb" not in span.what:
                continue
            if span.lo <= self.now[1] and self.now[0] <= span.hi:
                self.error(line, f"{what} may meet the {span.what} of line {span.line}")

    def timed(self, command, start_ps):
        if not self.epoch_seen:
            self.error(command.line, f"{command.op} before epoch")
        if start_ps < self.now[1]:
            self.error(command.line, f"{command.op} at {start_ps} ps may already have passed "
                                     f"(the line can be read as late as {self.now[1]} ps)")
        self.now = (self.now[0], max(self.now[1], start_ps))

    def quiet(self, line, address, what="register write"):
        lo, hi = self.now
        self.block(line, what)
        for time in self.selected_edges:
            if lo - QUIET <= time <= hi + QUIET:
                self.error(line, f"{what} at {lo} to {hi} ps is within {QUIET // US} us of "
                                 f"the edge at {time} ps")
        sources = {0, 1} if address == reg.TRIG_CONTROL else {self.values.get(reg.TRIG_CONTROL, 0) & 1}
        for time, _, kind, payload in self.heap:
            if kind == "edge" and payload[0] in sources and lo - QUIET <= time <= hi + QUIET:
                self.error(line, f"{what} at {lo} to {hi} ps is within {QUIET // US} us of "
                                 f"the edge at {time} ps")
        for record in self.frames + ([self.active] if self.active and self.active.swap_hi else []):
            if record.arrived:
                continue
            end = record.arrival_hi if record.frame else FOREVER
            if record.close_lo <= hi and lo <= end:
                self.error(line, f"{what} while a frame is being closed, merged or sent")

    def command_reg(self, command):
        address, data = command.args
        reg.check_write(address, data, command.line)
        expand_recovery.note_write(self, address, data, command.line)
        lo, hi = self.now
        if self.epoch_seen:
            hi += REGISTER_TIME
            hi += self.stall_time(lo, hi)
            self.now = (lo, hi)
        self.process(lo)
        self.settle(lo)
        if address == MASK_ADDRESS:
            self.block(command.line, "register write")
            self.mask.write_address(data)
            return
        if address not in reg.NEUTRAL:
            self.quiet(command.line, address)
        else:
            self.block(command.line, "register write")
        expand_recovery.after_write(self, address, data, command.line)
        if address == reg.HEALTH_STICKY:
            self.sticky &= ~data
            return
        if address == reg.HIST_CONTROL and data & 1:
            self.hist_enabled = command.line
        if address == reg.CAL_REFERENCE:
            self.values[address] = data & 0x1F
        if address == reg.ACQ_COMMAND:
            self.acq_command(data, command.line)
            return
        if address in (MASK_COMMAND, MASK_LIMITS):
            self.mask_write(address, data)
            return
        if address in reg.STORED:
            if address == reg.ACQ_CONTROL and data & 1 and not self.values.get(address, 0) & 1:
                self.core.accepted_total = 0
                self.core.declined_total = 0
                self.clear_trigger_counters()
                self.core.totals_valid = True
                self.core.last_swap = (NEVER, max(self.core.last_swap[1], hi))
                self.core.clear = (NEVER, max(self.core.clear[1], hi))
            if address == reg.PRETRIGGER and (data & 0x7FF) > self.var.window:
                self.error(command.line, f"PRETRIGGER must be at most {self.var.window}")
            if address == reg.TRIGGER_COUNT and self.active.buffer.accepted >= max(1, data & 0xFFFF):
                self.error(command.line, "TRIGGER_COUNT set at or below the triggers already in the buffer")
            self.values[address] = data & reg.STORED[address]

    def log2_columns(self):
        return self.values.get(reg.COLUMNS, 10) & 0xF

    def mask_write(self, address, data):
        if address == MASK_LIMITS:
            self.mask.write_limits(data, self.log2_columns())
        elif data & 1:
            self.mask.clear()

    def acq_command(self, data, line):
        active = self.active
        if data & 1 and active.buffer.accepted and not active.swap_hi:
            self.close(self.now[0], self.now[1], forced=True, line=line)
        if data & 2:
            self.open_buffer()
            self.core.slots = [SlotState(), SlotState()]
            self.restart_interval(self.now[1])

    def command_check_reg(self, command):
        address, data, mask = command.args
        reg.check_read(address, command.line)
        if self.epoch_seen:
            self.now = (self.now[0], self.now[1] + REGISTER_TIME + self.stall_time(*self.now))
        self.block(command.line, "register read", health=address < 0x0004)
        if address in (MASK_LIMITS, MASK_COUNT):
            self.process(self.now[0])
            self.settle(self.now[0])
            self.quiet(command.line, address, "mask RAM read")
        expected = self.known_register(address)
        if expected is not None and (expected & mask) != (data & mask):
            self.error(command.line, f"check_reg {address:04x} expects {data & mask:08x}, "
                                     f"the model gives {expected & mask:08x}")

    def known_register(self, address):
        if address == reg.ID:
            return reg.ID_VALUE
        if address == reg.CORE_ID:
            return self.core_id()
        if address == MASK_ADDRESS:
            return self.mask.address()
        if address == MASK_LIMITS:
            return self.mask.read_limits()
        if address == MASK_COUNT:
            return self.mask.read_count(self.log2_columns())
        if address in reg.STORED and address in self.values:
            return self.values[address]
        return None

    def core_id(self):
        var = self.var
        return (0x45 << 24) | (var.code << 16) | (var.channels << 8) | var.log2_bins

    def command_wait_frames(self, command):
        wanted = command.args[0]
        while len(self.host_frames) < wanted:
            if self.active.swap_hi:
                self.process(self.active.swap_hi + 1)
                self.settle(self.active.swap_hi + 1)
                continue
            if not self.heap:
                self.error(command.line, f"wait_frames {wanted} cannot complete, the case gives "
                                         f"{len(self.host_frames)} frames by then")
            self.process(self.heap[0][0] + 1)
        if wanted:
            record = self.host_frames[wanted - 1]
            self.now = (max(self.now[0], record.arrival_lo), max(self.now[1], record.arrival_hi))
        # the host holds these frames, so later register accesses cannot meet them
        for record in self.host_frames[:wanted]:
            record.arrived = True

    def run(self):
        for command in self.commands:
            if command.op is None:
                continue
            handler = getattr(self, f"command_{command.op}", None)
            if handler is None:
                expand_recovery.COMMANDS[command.op](self, command)
            else:
                handler(command)
        return self

    def command_variant(self, command):
        self.var = variant(command.args[0])
        self.mask = Mask(self.var)
        self.open_buffer()

    def command_adc(self, command):
        adc, step, base, noise = command.args
        if self.epoch_seen:
            self.error(command.line, "adc lines must come before epoch")
        if adc > 3 or base > 4095 or noise > 4095:
            self.error(command.line, "adc takes ADC 0 to 3, BASE and NOISE up to 4095")
        self.waveforms[adc] = Waveform(adc, step, base, noise)

    def command_adc_delay(self, command):
        if command.args[0] > 12500:
            self.error(command.line, "adc_delay is 0 to 12,500 ps")

    def command_wait_ready(self, command):
        expand_recovery.before_ready(self, command.line)
        for span in self.write_blocked:
            if span.lo <= self.now[1]:
                self.now = (self.now[0], max(self.now[1], span.hi))
        # the testbench first waits out every scheduled loss and reset
        self.now = (max([self.now[0]] + self.fault_ends), self.now[1])
        self.ready_since_fault = True

    # the testbench switches the calibration engine off before the epoch, see expand_cal
    def command_calibration_off(self, command):
        pass

    def command_epoch(self, command):
        if self.epoch_seen:
            self.second_epoch(command.line)
        self.epoch_seen = True
        self.recovery_since_epoch = False
        self.now = (0, CAPTURE_PERIOD_PS)

    def second_epoch(self, line):
        if not self.recovery_since_epoch:
            self.error(line, "epoch may come again only after a lock loss or a cap, bit or core reset")
        if not self.ready_since_fault:
            self.error(line, "a second epoch needs a wait_ready after the last lock loss or reset")
        lo = self.now[0]
        hi = self.now[1] + 2 * CAPTURE_PERIOD_PS
        self.process(lo)
        for time, _, kind, payload in sorted(self.heap):
            if kind != "release":
                self.error(line, f"the {kind} at {time} ps is scheduled across the epoch")
        while self.heap:
            time, _, kind, payload = heapq.heappop(self.heap)
            self.process_release(time, *payload)
        self.settle(lo)
        if self.active.buffer.accepted or self.active.swap_hi:
            self.error(line, "a window or a closed buffer is open across the epoch")
        for record in self.frames:
            if record.arrival_hi >= lo:
                self.error(line, f"frame sequence {record.sequence} may be in flight across the epoch")
        self.rebase(lo, hi, line)

    # times before the epoch move to the new origin, widened by the uncertainty of the epoch
    def rebase(self, lo, hi, line):
        spread = hi - lo
        for record in self.frames:
            record.close_lo, record.close_hi = record.close_lo - hi, record.close_hi - lo
            record.edge_lo, record.edge_hi = record.edge_lo - hi, record.edge_hi - lo
            record.swap_lo, record.swap_hi = record.swap_lo - hi, record.swap_hi - lo
            record.take_hi, record.commit_hi = record.take_hi - lo, record.commit_hi - lo
            record.arrival_lo, record.arrival_hi = record.arrival_lo - hi, record.arrival_hi - lo
        self.selected_edges = [time - lo for time in self.selected_edges]
        self.pulse_end = {source: end - lo for source, end in self.pulse_end.items()}
        self.toggles = [(source, start - hi, stop - lo) for source, start, stop in self.toggles]
        self.stalls = [(start - hi, length + spread) for start, length in self.stalls]
        self.fault_ends = [end - lo for end in self.fault_ends]

        # wait_ready has seen every recovery end, so only the re-arm and buffer clear remain
        rearm = Interval(NEVER, REARM_TIME, "re-arm after the recovery", line)
        self.forbidden = [rearm]
        self.write_blocked = [Interval(span.lo - hi, span.hi - lo, span.what, span.line)
                              for span in self.write_blocked if "recovery" not in span.what] + [rearm]
        self.link_blocked = [Interval(span.lo - hi, span.hi - lo, span.what, span.line)
                             for span in self.link_blocked]

        converter = self.converter
        converter.last_selected_coarse = None
        if converter.last_coarse is not None:
            converter.last_coarse -= lo // CAPTURE_PERIOD_PS
            converter.last_spread += -(-hi // CAPTURE_PERIOD_PS) - lo // CAPTURE_PERIOD_PS + 1
        self.restart_interval(0)

    def command_trig(self, command):
        time, source, width = command.args
        if source > 1:
            self.error(command.line, "trigger source is 0 or 1")
        if width < MIN_WIDTH:
            self.error(command.line, f"pulse width must be at least {MIN_WIDTH} ps")
        self.timed(command, time)
        if time <= self.pulse_end[source]:
            self.error(command.line, "pulse starts before the previous pulse on its input ends")
        for other, start, stop in self.toggles:
            if other == source and start <= time + width and time <= stop:
                self.error(command.line, "pulse overlaps a toggle on the same input")
        self.pulse_end[source] = time + width
        self.pulses[source].append((time, time + width))
        self.push(time, "edge", (source, True, command.line))
        self.push(time + width, "edge", (source, False, command.line))

    def command_toggle(self, command):
        source, period, start_ns, stop_ns = command.args
        if source > 1:
            self.error(command.line, "toggle source is 0 or 1")
        if period < 2000 or period % 2:
            self.error(command.line, "toggle period must be even and at least 2,000 ps")
        start, stop = start_ns * NS, stop_ns * NS
        if stop <= start:
            self.error(command.line, "toggle stops before it starts")
        self.timed(command, start)
        if start <= self.pulse_end[source]:
            self.error(command.line, "toggle starts before the previous pulse on its input ends")
        self.toggles.append((source, start, stop))
        self.pulse_end[source] = stop
        time = start
        while time + period // 2 <= stop:
            self.push(time, "edge", (source, True, command.line))
            self.push(time + period // 2, "edge", (source, False, command.line))
            time += period

    def command_wait_us(self, command):
        step = command.args[0] * US
        self.now = (self.now[0] + step, self.now[1] + step)

    def fault(self, command, kind):
        self.faulted = True
        name, start_ns, length_ns = command.args
        start, length = start_ns * NS, length_ns * NS
        self.timed(command, start)
        what = f"{kind} {name}"
        self.fault_ends.append(start + length)
        self.ready_since_fault = False
        if kind in ("lock_loss", "trim", "frame_loss") or name in RECOVERY_FAULTS:
            self.recovery_since_epoch = True
        if name in ("sdram", "usb"):
            span = Interval(start, start + length + QUIET, what, command.line)
            self.link_blocked.append(span)
            self.write_blocked.append(Interval(start, start + length, what, command.line))
        else:
            span = Interval(start - QUIET, start + length + RECOVERY_TIME, f"{what} recovery", command.line)
            for time in self.selected_edges:
                if span.lo <= time <= span.hi:
                    self.error(command.line, f"{what} comes within the quiet time of the edge at {time} ps")
            self.forbidden.append(span)
            self.write_blocked.append(Interval(start, span.hi, span.what, command.line))
        self.push(start, "fault", (kind, name, length, command.line))
        expand_recovery.note_fault(self, kind, name, command.line)

    def command_lock_loss(self, command):
        self.fault(command, "lock_loss")

    def command_reset(self, command):
        self.fault(command, "reset")

    def command_frame_loss(self, command):
        start_ns, length_ns = command.args
        self.fault(Command(command.line, command.op, ("frame", start_ns, length_ns), command.text), "frame_loss")

    # a CLOCK_TRIM write that moves either target halts and re-arms as a loss of PLL B
    def command_trim(self, command):
        value, start_ns = command.args
        target = ((value & 0x3F) % 40, (value >> 8) & 3)
        if target == getattr(self, "trim_target", (0, 0)):
            self.error(command.line, "trim leaves both step targets unchanged, so nothing halts")
        self.trim_target = target
        # the testbench watches the retrim for 60 us before it waits for readiness
        self.fault(Command(command.line, command.op, ("trim", start_ns, 60_000), command.text), "trim")

    # the fault follows the request, which may take REGISTER_TIME to reach its target
    def command_halt_access(self, command):
        op, address, data, cycles, fault, start_ns, length_ns, outcome = command.args
        if (op == "write") != (outcome in ("ack", "aborted")):
            self.error(command.line, f"a {op} cannot be answered {outcome}")
        if op == "write":
            reg.check_write(address, data, command.line)
            if address not in reg.STORED or address in (reg.ACQ_CONTROL, reg.TRIG_CONTROL):
                self.error(command.line, "halt_access writes a stored setting other than ACQ_CONTROL "
                                         "and TRIG_CONTROL")
        else:
            reg.check_read(address, command.line)
            if address in (MASK_LIMITS, MASK_COUNT):
                self.error(command.line, "halt_access does not read the mask RAM")
        if start_ns * NS < self.now[1]:
            self.error(command.line, f"halt_access at {start_ns * NS} ps may already have passed")
        lo = max(self.now[0], start_ns * NS)
        self.now = (lo, start_ns * NS + REGISTER_TIME)
        self.block(command.line, "register access")
        self.now = (lo, start_ns * NS)
        kind = "reset" if fault == "core" else "lock_loss"
        length = length_ns + REGISTER_TIME // NS
        self.fault(Command(command.line, kind, (fault, start_ns, length), command.text), kind)

        # the replay after the recovery writes the stored value, which only an acknowledged write changes
        if outcome == "ack":
            self.values[address] = data & reg.STORED[address]

    def command_rearm_access(self, command):
        address, data = command.args
        if address != MASK_ADDRESS:
            self.error(command.line, "rearm_access writes MASK_ADDRESS only")
        if self.ready_since_fault:
            self.error(command.line, "rearm_access needs a recovery that has not been waited for")
        self.process(self.now[1] + 1)
        self.mask.write_address(data)

    def command_host_stall(self, command):
        start_ns, length_ns = command.args
        self.timed(command, start_ns * NS)
        self.stalls.append((start_ns * NS, length_ns * NS))

    # the packet in flight is finished with zero bytes after the restart, and the frames behind it wait
    def command_usb_clock_stop(self, command):
        length = command.args[1] * NS
        if not self.epoch_seen:
            self.error(command.line, "usb_clock_stop before epoch")
        waiting = [record for record in self.host_frames if not record.arrived]
        while not waiting:
            if self.active.swap_hi:
                self.process(self.active.swap_hi + 1)
                self.settle(self.active.swap_hi + 1)
            elif self.heap:
                self.process(self.heap[0][0] + 1)
            else:
                self.error(command.line, "usb_clock_stop has no frame to cut")
            waiting = [record for record in self.host_frames if not record.arrived]
        record = waiting[0]
        record.arrival_hi += length + QUIET
        record.arrived = True
        self.link_blocked.append(Interval(record.swap_lo, record.arrival_hi, "usb_clk stop", command.line))
        self.now = (max(self.now[0], record.swap_lo + length), max(self.now[1], record.arrival_hi))
        self.sticky |= 1 << USB_CLOCK_FLAG
        self.sticky_mask |= 1 << USB_CLOCK_FLAG

    # the host model pauses after every 512 bytes, so the rate is rounded down to whole cycles
    def command_host_rate(self, command):
        rate = command.args[0]
        if not 1 <= rate <= 53:
            self.error(command.line, "host_rate is 1 to 53 MB/s")
        gap = -(-512 * 60 // rate) - 512
        self.link_base = LINK_RATED_BASE
        self.link_per_byte = -(-(512 + gap) * US * (1_000_000 + DRIFT_PPM) // (512 * 60 * 1_000_000))

    def command_usb_drift(self, command):
        if abs(command.args[0]) > 1000:
            self.error(command.line, "usb_drift is limited to 1,000 ppm")

    def command_end(self, command):
        expand_recovery.at_end(self)
        self.process(FOREVER)
        while self.active.swap_hi:
            self.settle(self.active.swap_hi + 1)

    # results

    def expected_registers(self):
        lines = [(reg.ID, reg.ID_VALUE, 0xFFFFFFFF), (reg.CORE_ID, self.core_id(), 0xFFFFFFFF)]
        for address in sorted(reg.STORED):
            if address in self.values:
                lines.append((address, self.values[address], reg.STORED[address]))
        converter = self.converter
        if converter.valid:
            lines += [(reg.TRIG_EDGES, converter.edges, 0xFFFFFFFF),
                      (reg.TRIG_SUPPRESSED, converter.suppressed, 0xFFFFFFFF),
                      (reg.TRIG_DECLINED, converter.declined, 0xFFFFFFFF)]
        core = self.core
        if core.totals_valid:
            lines += [(reg.ACCEPTED_TOTAL, core.accepted_total, 0xFFFFFFFF),
                      (reg.DECLINED_TOTAL, core.declined_total, 0xFFFFFFFF)]
        lines += [(reg.FRAME_SEQUENCE, core.sequence, 0xFFFFFFFF),
                  (reg.BUFFER_TRIGGERS, self.active.buffer.accepted, 0xFFFFFFFF)]
        if self.sticky_mask:
            lines.append((reg.HEALTH_STICKY, self.sticky & self.sticky_mask, self.sticky_mask))
        return sorted(lines)

    def expected_text(self):
        out = []
        for number, record in enumerate(self.host_frames):
            words = " ".join(f"{w:04x}" for w in record.frame.ring_order())
            out.append(f"frame {number} {words}\n")
        for address, data, mask in self.expected_registers():
            out.append(f"reg {address:04x} {data & mask:08x} {mask:08x}\n")
        if not self.faulted:
            for number, record in enumerate(self.frames):
                out.append(f"swap {number} {record.swap_lo} {record.swap_hi} {record.commit_hi}\n")
        # counter reads run in file order, each one advancing MASK_ADDRESS
        if self.mask.used:
            out.append(f"reg {MASK_ADDRESS:04x} {self.mask.address():08x} ffffffff\n")
            for count in self.mask.final_reads(self.log2_columns()):
                out.append(f"reg {MASK_COUNT:04x} {count:08x} ffffffff\n")
        out += self.hist_lines()
        return "".join(out)

    # edges that the histograms do not count exactly once, at the nominal capture clocks
    def hist_lines(self):
        if self.hist_enabled is None:
            return []
        if self.toggles:
            self.error(self.hist_enabled, "histogram counts with a toggle are not modelled")
        falling = bool(self.values.get(reg.TRIG_CONTROL, 0) & 2)
        reference = expand_cal.reference_code(self.values.get(reg.CAL_REFERENCE))
        return expand_cal.hist_lines(expand_cal.CaptureClocks(), self.pulses, falling, reference)


def expand(text):
    if expand_cal.handles(text):
        return expand_cal.expand(text)
    commands = expand_cal.engine_off(expand_generators(parse(text)))
    expander = Expander(commands).run()
    return stimulus_text(commands), expander.expected_text(), expander


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m model.expand")
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        text = Path(args.case).read_text()
        stimulus, expected, _ = expand(text)
    except (CaseError, OSError, UnicodeDecodeError) as problem:
        print(f"{args.case}: {problem}", file=sys.stderr)
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stimulus.txt").write_text(stimulus)
    (out / "expected.txt").write_text(expected)
    return 0


if __name__ == "__main__":
    sys.exit(main())
