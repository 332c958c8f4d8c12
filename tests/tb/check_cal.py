import argparse
import bisect
import math
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import expand_cal  # noqa: E402
from model import registers as reg  # noqa: E402
from model.binning import Buffer, correct, signed16, window_start  # noqa: E402
from model.frame import build_frame  # noqa: E402
from model.sequencer import SlotState, decide  # noqa: E402
from model.stimulus import CaseError  # noqa: E402
from model.variant import CAPTURE_PERIOD_PS, CORE_PERIOD_PS, MAX_TRIGGERS, variant  # noqa: E402
from model.waveform import Waveform, channel_raw  # noqa: E402

# an event reaches the sequencer's decision two core cycles after the boundary shows it
DECISION_CYCLES = 2
# a capture reset loses the edges from the halt to the re-arm, widened by this margin
RESET_MARGIN_PS = 2_000_000
# a frame closed this long before the end of the run must have reached the host, and one closed this
# long before a halt may have been aborted by it
ARRIVAL_PS = 400_000_000
LOST_WINDOW_PS = 100_000_000
# the events of one segment trail their edges by the event path latency of the other segments within a core cycle
LATENCY_TOLERANCE_PS = CORE_PERIOD_PS
# table entries against the code centres of the clock model, in 1/256 of the capture period
TABLE_TOLERANCE = 8
# engine registers that the testbench reads before the epoch and at the end
CLOCK_TRIM, CAL_CONTROL, CAL_STATUS, CAL_ROUNDS, CAL_RETRIMS, CAL_SPOILED, CAL_REFERENCE, SAMPLE_LATENCY = \
    0x0004, 0x0005, 0x0006, 0x0007, 0x0008, 0x000C, 0x000D, 0x0070
SNAPSHOT = (CLOCK_TRIM, CAL_CONTROL, CAL_STATUS, CAL_ROUNDS, CAL_RETRIMS, CAL_SPOILED, CAL_REFERENCE,
            SAMPLE_LATENCY)
# CAL_K_MIN of the test build, and the k at which the engine sets up its rounds after reset
K_MIN = 8
K_RESET = 16
# host writes that stop the engine or drive the histogram themselves
STOPPING = (CLOCK_TRIM, CAL_CONTROL, 0x0043)


class CheckError(Exception):
    pass


@dataclass
class Record:
    epoch: float = None
    epoch_capture: int = 0
    events: list = field(default_factory=list)
    markers: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    retrims: list = field(default_factory=list)
    halts: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    references: list = field(default_factory=list)
    registers: list = field(default_factory=list)
    end: float = 0.0


def read_record(path):
    record = Record()
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], fields[1:]
        try:
            if kind == "epoch":
                if record.epoch is not None:
                    raise CheckError(f"{path}:{number}: a second epoch is not checked here")
                record.epoch, record.epoch_capture = float(values[0]), int(values[1])
            elif kind == "event":
                time, source, coarse, code, fine, gen = values
                record.events.append((float(time), int(source), int(coarse), int(code), int(fine), int(gen)))
            elif kind in ("open", "hold", "held", "halt", "running", "line"):
                record.markers.append((float(values[0]), kind, int(values[1]) if len(values) > 1 else 0))
                if kind == "halt":
                    record.halts.append((float(values[0]), int(values[1])))
            elif kind == "swap":
                record.markers.append((float(values[0]), kind, 0))
            elif kind == "rearm":
                record.markers.append((float(values[0]), kind, int(values[1]) if len(values) > 1 else 0))
            elif kind == "steps":
                record.steps.append((float(values[0]), int(values[1]), int(values[2])))
            elif kind == "write":
                record.writes.append((float(values[0]), int(values[1], 16), int(values[2], 16)))
            elif kind == "retrim":
                record.retrims.append((float(values[0]), int(values[1], 16)))
            elif kind == "phase":
                record.phases.append((float(values[0]), int(values[1]), bool(int(values[2]))))
            elif kind == "reference":
                record.references.append((float(values[0]), int(values[1]), bool(int(values[2]))))
            elif kind == "register":
                record.registers.append((float(values[0]), int(values[1], 16), int(values[2], 16)))
            elif kind == "end":
                record.end = float(values[0])
            elif kind in ("offset", "skew", "drift", "group"):
                pass
            else:
                raise CheckError(f"{path}:{number}: unknown record line '{kind}'")
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: malformed record line") from None
    if record.epoch is None:
        raise CheckError(f"{path}: no epoch recorded")
    return record


def read_frames(path):
    frames = []
    if not Path(path).exists():
        return frames
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "frame":
            frames.append([int(word, 16) for word in fields[2:]])
    return frames


class Checker:
    def __init__(self, case_path, run):
        self.run = Path(run)
        _, _, self.case = expand_cal.expand(Path(case_path).read_text())
        # the edges are taken from the stimulus that was run
        self.case.pulses = {0: [], 1: []}
        for line in (self.run / "stimulus.txt").read_text().splitlines():
            fields = line.split("#", 1)[0].split()
            if fields and fields[0] == "trig":
                time, source, width = int(fields[1]), int(fields[2]), int(fields[3])
                self.case.pulses[source].append((time, time + width))
        self.commands = expand_cal.parse_cal(Path(case_path).read_text())
        self.record = read_record(self.run / "cal_record.txt")
        self.received = read_frames(self.run / "received.txt")
        self.notes = []
        self.var = variant(self.case.var)
        self.settings()

    def note(self, text):
        self.notes.append(text)
        print(text)

    # settings in force for the acquisition, all written before the epoch
    def settings(self):
        self.values = reg.reset_values()
        self.waveforms = {}
        epoch = False
        for command in self.commands:
            if command.op == "epoch":
                epoch = True
            elif command.op == "adc":
                adc, step, base, noise = command.args
                self.waveforms[adc] = Waveform(adc, step, base, noise)
            elif command.op == "reg":
                address, data = command.args
                if address in reg.STORED:
                    if epoch and address not in range(reg.CAL_TABLE[0], reg.CAL_TABLE[1] + 4):
                        raise CheckError(f"line {command.line}: a setting written after the epoch is not "
                                         f"replayed here")
                    if not epoch:
                        self.values[address] = data & reg.STORED[address]
        control = self.values.get(reg.TRIG_CONTROL, 0)
        self.armed = bool(control & 4)
        self.source = control & 1
        self.falling = bool(control & 2)
        self.holdoff = max(4, self.values.get(reg.TRIG_HOLDOFF, 4) & 0xFFFFFF)

    def epoch_relative(self, time):
        return time - self.record.epoch

    def clocks(self):
        clocks = self.case.clocks
        for time, steps_c, steps_d in self.record.steps:
            clocks.add_steps(self.epoch_relative(time), steps_c, steps_d)
        return clocks

    # windows of capture reset, from each halt to the re-arm after it
    def disturbed(self):
        spans = []
        start = None
        for time, kind, value in sorted(self.record.markers):
            if kind == "halt" and value == 1 and start is None:
                start = time
            elif kind == "rearm" and start is not None:
                spans.append((self.epoch_relative(start) - RESET_MARGIN_PS,
                              self.epoch_relative(time) + RESET_MARGIN_PS))
                start = None
        if start is not None:
            spans.append((self.epoch_relative(start) - RESET_MARGIN_PS, float("inf")))
        return spans

    # every event against the converter model: raw code, and the coarse time base of its segment
    # group phases as the run measured them, which place the B cells of each word and choose the hit rule
    def phases(self, clocks):
        if not self.record.phases:
            raise CheckError("the record holds no group phase")
        if not self.record.references:
            raise CheckError("the record holds no reference code")
        return expand_cal.recorded_phases(clocks, [(self.epoch_relative(time), code, valid)
                                                   for time, code, valid in self.record.phases],
                                          [(self.epoch_relative(time), code, valid)
                                           for time, code, valid in self.record.references])

    def check_codes(self):
        clocks = self.clocks()
        detections = expand_cal.detect(clocks, self.case.pulses[self.source], self.falling, self.phases(clocks))
        self.detections = detections
        spans = self.disturbed()
        # two words can give one coarse time: far from the calibrated offset the converter can find one pulse
        # in two words, the second as code 15 of the first word's coarse time, and a train faster than the
        # capture clock has a hit in every word. the event takes the one of its own code, else the first
        by_window = defaultdict(list)
        for found in sorted(detections, key=lambda found: found.window):
            by_window[found.coarse].append(found)
        windows = sorted(by_window)

        def quiet(time):
            return not any(low <= time <= high for low, high in spans)

        # segments of one coarse time base, split at every re-arm
        rearms = [self.epoch_relative(t) for t, kind, _ in self.record.markers if kind == "rearm"]
        segments = defaultdict(list)
        for index, event in enumerate(self.record.events):
            time = self.epoch_relative(event[0])
            segments[bisect.bisect_right(rearms, time)].append(index)

        # with routed cell delays, events timed by the host table (generation 0) come before the engine's first
        # table and may hold misretimed cells, so their codes are taken as the converter gave them
        routed = bool(self.case.cell_delays)
        tabled = [self.epoch_relative(event[0]) for event in self.record.events if event[5] != 0]
        self.first_table = tabled[0] if tabled else math.inf
        if routed and not tabled:
            raise CheckError("no event was timed by a table of the engine, so no frame follows a table")

        self.matches = {}
        self.bases = {}
        mismatched = 0
        ambiguous = 0
        untabled = 0
        misretimed = 0
        bases = self.segment_bases(segments, by_window, windows)
        pick = self.pick
        for segment, indices in segments.items():
            if segment not in bases:
                if routed and all(self.record.events[index][5] == 0 for index in indices):
                    self.note(f"segment {segment}: {len(indices)} events before the first table pair with no edge "
                              f"of the model, left out of the replay")
                    untabled += len(indices)
                    continue
                raise CheckError(f"no edge of the stimulus pairs with the events of segment {segment}")
            base = bases[segment]
            self.bases[segment] = base
            for index in indices:
                time, source, coarse, code, fine, gen = self.record.events[index]
                if source != self.source:
                    raise CheckError(f"event at {time:.0f} ps on input {source}, not the selected one")
                found = pick(by_window, coarse - base, code)
                if routed and gen == 0:
                    untabled += 1
                    misretimed += found is None or found.code != code
                    self.matches[index] = expand_cal.Detection(coarse - base, coarse - base, code, math.nan,
                                                               math.inf)
                    continue
                if found is None or found.code != code:
                    near = [pick(by_window, coarse - base + d, code) for d in (-1, 1)]
                    if any(f is not None and f.clearance < expand_cal.AMBIGUOUS_PS for f in near + [found]):
                        ambiguous += 1
                        found = next(f for f in near + [found] if f is not None)
                    elif quiet(self.epoch_relative(time)):
                        mismatched += 1
                        if mismatched <= 5:
                            self.note(f"event at {self.epoch_relative(time):.0f} ps after the epoch: coarse "
                                      f"{coarse - base}, code {code}; the model has "
                                      f"{'no edge' if found is None else f'code {found.code}'} there")
                        continue
                    else:
                        continue
                self.matches[index] = found

        if self.record.events and not self.armed:
            raise CheckError("events reached the core with the trigger input not armed")

        # every edge of the selected input outside a capture reset reaches the boundary
        paired = {found.coarse for found in self.matches.values()}
        first, last = self.epoch_relative(self.record.events[0][0]) if self.record.events else 0, \
            self.epoch_relative(self.record.events[-1][0]) if self.record.events else 0
        # every event is a qualified edge, which starts a holdoff, so the events of a segment lie at least the
        # holdoff apart, and an edge of the model within the holdoff of the event before it is suppressed before
        # the boundary. an event between the capture reset of a halt and its re-arm counts from the coarse time
        # base of the next segment, so the events from the halt to the re-arm are left out
        halted = []
        start = None
        for time, kind, value in sorted(self.record.markers):
            if kind == "halt" and value == 1 and start is None:
                start = self.epoch_relative(time)
            elif kind == "rearm" and start is not None:
                halted.append((start, self.epoch_relative(time)))
                start = None
        if start is not None:
            halted.append((start, math.inf))

        def settled(time):
            return not any(low <= time < high for low, high in halted)

        qualified = []
        for segment, indices in segments.items():
            windows = [self.matches[index].window for index in indices
                       if index in self.matches and settled(self.epoch_relative(self.record.events[index][0]))]
            close = [(a, b) for a, b in zip(windows, windows[1:]) if b - a < self.holdoff]
            if close:
                raise CheckError(f"events {close[0][1] - close[0][0]} capture cycles apart in segment {segment}, "
                                 f"inside the holdoff of {self.holdoff}")
            qualified += windows
        qualified.sort()
        missing = []
        for found in detections:
            time = found.coarse * CAPTURE_PERIOD_PS
            if routed and time < self.first_table:
                continue
            if not quiet(time):
                continue
            before = bisect.bisect_left(qualified, found.window) - 1
            if before >= 0 and found.window - qualified[before] < self.holdoff:
                continue
            if found.coarse not in paired and time < last - 2_000_000:
                missing.append(found)
        if routed:
            self.note(f"codes before the first table ({self.first_table / 1e6:.1f} us after the epoch): {untabled} "
                      f"events taken as the converter gave them, {misretimed} of them off the model's ideal retiming")
        self.note(f"codes: {len(self.record.events)} events, {len(self.matches)} paired with the model's edges, "
                  f"{ambiguous} within {expand_cal.AMBIGUOUS_PS} ps of an instant, {mismatched} mismatched, "
                  f"{len(missing)} edges without an event")
        if mismatched or missing:
            if missing:
                self.note(f"first edge without an event: coarse {missing[0].coarse}, code {missing[0].code}")
            raise CheckError("raw codes or events differ from the converter model")

    # the coarse base of each segment: the offset that pairs most events with an edge 50 to 400 ns before them
    @staticmethod
    def pick(by_window, coarse, code):
        found = by_window.get(coarse)
        if not found:
            return None
        return next((candidate for candidate in found if candidate.code == code), found[0])

    def segment_bases(self, segments, by_window, windows):
        tallies = {}
        for segment, indices in segments.items():
            votes = Counter()
            delays = defaultdict(list)
            for index in indices[:200]:
                time, source, coarse, code, fine, gen = self.record.events[index]
                at = self.epoch_relative(time)
                low = bisect.bisect_left(windows, int((at - 400_000) // CAPTURE_PERIOD_PS))
                high = bisect.bisect_right(windows, int((at - 50_000) // CAPTURE_PERIOD_PS))
                for window in windows[low:high]:
                    found = self.pick(by_window, window, code)
                    if found.code == code:
                        votes[coarse - window] += 1
                        delays[coarse - window].append(at - found.edge)
            if votes:
                best = max(votes.values())
                tallies[segment] = {offset: float(numpy.median(delays[offset]))
                                    for offset, count in votes.items() if count == best}

        # where the codes repeat, as when every event of a segment has one code, several offsets pair equally
        # many events, some cycles apart. the one whose events trail their edges by the event path latency of the
        # segments with a single best offset is taken
        bases = {segment: next(iter(tied)) for segment, tied in tallies.items() if len(tied) == 1}
        tied_segments = sorted(segment for segment, tied in tallies.items() if len(tied) > 1)
        if not tied_segments:
            return bases
        if not bases:
            raise CheckError("the events of every segment pair equally well at several coarse offsets, so no "
                             "segment gives the event path latency")
        latency = float(numpy.median([tallies[segment][base] for segment, base in bases.items()]))
        for segment in tied_segments:
            near = [offset for offset, delay in tallies[segment].items()
                    if abs(delay - latency) <= LATENCY_TOLERANCE_PS]
            if len(near) != 1:
                delays = ", ".join(f"{delay / 1000:.1f}" for delay in sorted(tallies[segment].values()))
                raise CheckError(f"segment {segment}: {len(tallies[segment])} coarse offsets pair equally many events, "
                                 f"{delays} ns behind their edges, and {len(near)} of them lie within "
                                 f"{LATENCY_TOLERANCE_PS / 1000} ns of the latency {latency / 1000:.1f} ns of the "
                                 f"other segments")
            bases[segment] = near[0]
        self.note(f"coarse bases: {len(tied_segments)} segments with tied offsets taken at the event path latency "
                  f"{latency / 1000:.1f} ns of {len(bases) - len(tied_segments)} segments with a single best offset")
        return bases

    # fine times per table generation, split at each host table write
    def check_tables(self):
        writes = [self.epoch_relative(t) for t, address, _ in self.record.writes
                  if reg.CAL_TABLE[0] <= address < reg.CAL_TABLE[1] + 4]
        tables = defaultdict(dict)
        clashes = 0
        for index, event in enumerate(self.record.events):
            time, source, coarse, code, fine, gen = event
            at = self.epoch_relative(time)
            if any(abs(at - w) < 30_000_000 for w in writes):
                continue
            key = (source, gen, bisect.bisect_right(writes, at))
            known = tables[key].setdefault(code, fine)
            if known != fine:
                clashes += 1
                if clashes <= 5:
                    self.note(f"generation {gen}: code {code} gave fine {known} and later {fine}")
        self.tables = tables
        host = [self.values[reg.CAL_TABLE[self.source] + code // 4] >> (8 * (code % 4)) & 0xFF
                for code in range(16)]
        wrong_host = 0
        for (source, gen, part), entries in tables.items():
            if gen == 0 and part == 0:
                wrong_host += sum(fine != host[code] for code, fine in entries.items())
        self.note(f"tables: {len(tables)} generation parts, {clashes} clashes, {wrong_host} entries of "
                  f"generation 0 off the host table")
        if clashes or wrong_host:
            raise CheckError("fine times are not one table per generation")

    # each generation's entries against the code centres of the clock model when it was first used
    def check_table_shape(self):
        clocks = self.case.clocks
        worst = 0
        for (source, gen, part), entries in sorted(self.tables.items()):
            if gen == 0:
                continue
            first = min(self.epoch_relative(e[0]) for e in self.record.events if e[5] == gen)
            centres = code_centres(clocks, first)
            for code, fine in entries.items():
                error = (fine - centres[code] + 128) % 256 - 128
                worst = max(worst, abs(error))
        self.note(f"table shape: worst entry {worst}/256 of a period from the code centres of the clock model")
        if worst > TABLE_TOLERANCE:
            raise CheckError(f"a table entry lies {worst}/256 of a period from its code centre")

    # the hit rule in force and the spoiled rounds, from the registers read before the epoch and at the end
    def check_spoils(self):
        before, after = {}, {}
        for time, address, value in self.record.registers:
            (before if time < self.record.epoch else after)[address] = value
        missing = [f"{address:04x}" for address in SNAPSHOT if address not in before or address not in after]
        if missing:
            raise CheckError(f"register {', '.join(missing)} not read both before the epoch and at the end")

        # SAMPLE_LATENCY[29] against m, its valid bit and CAL_REFERENCE read just before it, and m against the
        # recorded measurement
        phases = sorted(self.record.phases)
        reference = None
        for time, address, value in self.record.registers:
            if address == CAL_REFERENCE:
                reference = value
                continue
            if address != SAMPLE_LATENCY:
                continue
            code, valid, rule = value >> 24 & 0xF, bool(value >> 28 & 1), bool(value >> 29 & 1)
            if reference is None:
                raise CheckError(f"SAMPLE_LATENCY read at {time:.0f} ps without CAL_REFERENCE before it")
            in_force = valid and bool(reference >> 4 & 1) and code == reference & 0xF
            if rule != in_force:
                raise CheckError(f"SAMPLE_LATENCY reads 0x{value:08x}: hit rule {int(rule)} with m {code}, "
                                 f"valid {int(valid)} and CAL_REFERENCE 0x{reference:02x}")
            index = bisect.bisect_right(phases, (time, math.inf, True)) - 1
            if index < 0 or phases[index][2] != valid or (valid and phases[index][1] != code):
                raise CheckError(f"SAMPLE_LATENCY reads m {code} valid {int(valid)} at {time:.0f} ps, the group "
                                 f"phase unit gives {phases[index][1:] if index >= 0 else 'nothing'}")

        # rules in force from the epoch on: the full rule where a valid m equals a valid reference. a change of
        # m or of the rule ends the round in progress as spoiled, so each change after the epoch may spoil one
        rules = set()
        changes = 0
        state = None
        for time, full in expand_cal.rule_changes(
                [(time, code, valid) for time, code, valid in phases],
                sorted(self.record.references)):
            if time < self.record.epoch:
                rules.clear()
            if full is not None:
                rules.add(full)
            index = bisect.bisect_right(phases, (time, math.inf, True)) - 1
            now = (full, phases[index][1] if index >= 0 and phases[index][2] else None)
            if time >= self.record.epoch and now != state:
                changes += 1
            state = now
        spoiled = (after[CAL_SPOILED] - before[CAL_SPOILED]) & 0xFFFF
        passed = (after[CAL_ROUNDS] - before[CAL_ROUNDS]) & 0xFFFF
        held = ((after[CAL_ROUNDS] >> 16) - (before[CAL_ROUNDS] >> 16)) & 0xFFFF
        last_rule = bool(after[CAL_SPOILED] >> 16 & 1)
        if passed + held + spoiled and last_rule not in rules:
            raise CheckError(f"CAL_SPOILED[16] reads {int(last_rule)}, while the rule in force was "
                             f"{' or '.join(str(int(rule)) for rule in sorted(rules))} from the epoch on")

        # words of two rises in the converter model against the rounds that the engine counted
        enabled = bool(before[CAL_CONTROL] & 1) or any(
            address == CAL_CONTROL and data & 1 for time, address, data in self.record.writes
            if time >= self.record.epoch)
        stopped = any(address in STOPPING or reg.CAL_TABLE[0] <= address < reg.CAL_TABLE[1] + 4
                      for time, address, _ in self.record.writes if time >= self.record.epoch)
        k = min(max(K_MIN, before[CAL_CONTROL] >> 8 & 0x1F), 20, K_RESET)
        size = 1 << k
        clocks = self.clocks()
        recorded = self.phases(clocks)
        counts, dense, complete = [], [], []
        for source in (0, 1):
            words = expand_cal.convert(clocks, self.case.pulses[source], self.falling, recorded)
            ahead = numpy.cumsum(words.counted) - words.counted
            positions = ahead[words.spoiled]
            total = int(words.counted.sum())
            # a round of 2^k counted words misses every spoiled word only where such a stretch lies between them
            edges = numpy.concatenate([[-1], positions, [total]])
            counts.append(len(positions))
            complete.append(total >= size)
            dense.append(total >= size and bool(numpy.all(numpy.diff(edges) - 1 < size)))
        self.note(f"spoiled rounds: {counts[0]} and {counts[1]} words of two rises on inputs 0 and 1 in the converter "
                  f"model, every round of 2^{k} spoiled on {'both' if all(dense) else 'input 0' if dense[0] else 'input 1' if dense[1] else 'neither'}; "
                  f"{changes} changes of m or rule, "
                  f"CAL_SPOILED +{spoiled}, CAL_ROUNDS passed +{passed} held +{held}, rule {int(last_rule)} of "
                  f"{sorted(int(rule) for rule in rules)}")
        if not sum(counts) or not enabled:
            if not enabled and spoiled:
                raise CheckError(f"{spoiled} rounds spoiled with the engine off")
            if spoiled > changes:
                raise CheckError(f"{spoiled} rounds spoiled, while the converter model gives no word of two rises "
                                 f"and the group phase or the hit rule changed {changes} times after the epoch")
        elif all(d for d, c in zip(dense, complete) if c) and any(complete) and not stopped:
            if passed or held or not spoiled:
                raise CheckError(f"every round of 2^{k} edges holds a word of two rises, while the engine passed "
                                 f"{passed}, held {held} and spoiled {spoiled}")
        else:
            self.note("spoiled rounds: words of two rises in some rounds only, so their count is not judged")

    # frames: the sequencer replayed over the recorded events and buffer boundaries
    def replays(self):
        # the beat alignment of the capture time is not known, so both replays are made and a frame may
        # match either
        runs = [Replay(self, alignment).run() for alignment in (0, self.var.lanes // 2)]
        frames = runs[0]
        for other in runs[1:]:
            if len(other) != len(frames):
                raise CheckError("the two beat alignments close different numbers of buffers")
            for frame, alternative in zip(frames, other):
                frame.candidates += alternative.candidates
        return frames

    def match(self, frames, from_table=False):
        # a buffer whose merge a loss aborted leaves no frame and no sequence number
        offsets = defaultdict(set)
        cursor = 0
        previous = None
        if from_table:
            frames = [frame for frame in frames if frame.generation != 0]
        for number, words in enumerate(self.received):
            sequence = words[2] | (words[3] << 16)
            if previous is not None and sequence != previous + 1:
                raise CheckError(f"received frame {number} has sequence {sequence} after {previous}")
            previous = sequence
            if from_table and words[14] == 0:
                continue
            problem = "no buffer left in the replay"
            first = None
            tried = 0
            while cursor < len(frames):
                frame = frames[cursor]
                cursor += 1
                problems = []
                for candidate in frame.candidates:
                    problems.append(compare(words, candidate.words(sequence)))
                    if problems[-1] is None:
                        offsets[frame.segment].add(coarse_of(words) - candidate.first_coarse)
                        break
                # a candidate whose payload matched tells more than one that failed in it
                header = [p for p in problems if p is not None and int(p.split()[1]) < 16]
                problem = problems[-1] and (header[0] if header else problems[0])
                first = first or problem
                tried += 1
                if problem is None or not frame.may_be_lost:
                    break
            if problem is not None:
                skipped = f", nor any of the {tried - 1} buffers after it" if tried > 1 else ""
                return f"received frame {number} (sequence {sequence}): {first or problem}{skipped}"
        for frame in frames[cursor:]:
            if not frame.may_be_lost and frame.closed_before_end:
                raise CheckError(f"a buffer swapped {frame.time / 1e6:.1f} us after the epoch never reached "
                                 f"the host")
        for segment, values in offsets.items():
            if len(values) != 1:
                raise CheckError(f"coarse times of the frames of segment {segment} differ by {sorted(values)}")
        return None

    def check_frames(self):
        frames = self.replays()
        if self.case.cell_delays:
            compared = sum(words[14] != 0 for words in self.received)
            if not compared:
                raise CheckError(f"none of {len(self.received)} received frames follows the first table")
            problem = self.match(frames, from_table=True)
            if problem is not None:
                raise CheckError(problem)
            self.note(f"frames: {len(self.received)} received, {compared} after the first table compared against "
                      f"the replay, {len(frames)} buffers closed")
            return
        problem = self.match(frames)
        if problem is not None:
            raise CheckError(problem)
        self.note(f"frames: {len(self.received)} received and compared against the replay, "
                  f"{len(frames)} buffers closed")


def code_centres(clocks, time):
    points = sorted((instant, cell) for cell, instant in enumerate(expand_cal.instants(clocks, time)))
    centres = [0] * 16
    for index, (instant, cell) in enumerate(points):
        following = points[(index + 1) % 16][0] + (CAPTURE_PERIOD_PS if index == 15 else 0)
        centres[cell] = round(256 * ((instant + following) / 2) / CAPTURE_PERIOD_PS) % 256
    return centres


def coarse_of(words):
    return words[8] | (words[9] << 16) | ((words[10] & 0xFF) << 32)


def compare(words, expected):
    if len(words) != len(expected):
        return f"{len(words)} words, the replay gives {len(expected)}"
    for k in range(len(words)):
        i = (k + 16) % len(words)
        if i in (8, 9, 10, 15):
            continue
        if words[i] != expected[i]:
            return f"word {i} is {words[i]:04x}, the replay gives {expected[i]:04x}"
    return None


@dataclass
class Candidate:
    build: object
    first_coarse: int

    def words(self, sequence):
        return self.build(sequence)


@dataclass
class ClosedBuffer:
    time: float
    segment: int
    candidates: list
    may_be_lost: bool = False
    closed_before_end: bool = True
    generation: int = 0


class Replay:
    """The sequencer over the recorded boundary: one buffer per opening, closed at the trigger count,
    taken by the swap, discarded by a halt. Events meet a buffer boundary DECISION_CYCLES after the
    boundary shows them."""

    def __init__(self, checker, alignment):
        self.checker = checker
        self.alignment = alignment
        self.var = checker.var
        values = checker.values
        self.count = values.get(reg.TRIGGER_COUNT, 0) & 0xFFFF
        self.pretrigger = values.get(reg.PRETRIGGER, 0) & 0x7FF
        self.columns = values.get(reg.COLUMNS, 10) & 0xF
        self.cal_id = values.get(reg.CAL_ID, 0) & 0xFFFF
        self.running = bool(values.get(reg.ACQ_CONTROL, 0) & 1)

    def samples(self, start):
        var = self.var
        checker = self.checker
        rows = []
        import numpy as np
        for channel in range(var.channels):
            adcs = [channel * var.adcs_per_channel + k for k in range(var.adcs_per_channel)]
            raw = channel_raw(var, checker.waveforms, channel, start, var.window)
            index = np.arange(start, start + var.window)
            adc_of = adcs[0] + (index & 1) * (var.adcs_per_channel - 1)
            corrected = np.zeros(var.window, dtype=np.int64)
            for adc in adcs:
                mask = adc_of == adc
                gain = checker.values[reg.GAIN + adc] & 0xFFFF
                offset = signed16(checker.values[reg.OFFSET + adc])
                corrected[mask] = correct(raw[mask], gain, offset)
            rows.append(corrected)
        return np.array(rows)

    def run(self):
        checker = self.checker
        record = checker.record
        delay = DECISION_CYCLES * CORE_PERIOD_PS
        # an event decided in the cycle of a swap stays with the closed buffer, and the swap closes it before
        # the opening in that cycle
        order = {"line": -2, "running": -1, "halt": 0, "event": 1, "swap": 2, "rearm": 3, "hold": 4, "open": 5, "held": 6}
        timeline = [(t + delay, order["event"], "event", i) for i, (t, *_rest) in enumerate(record.events)]
        # the late test is registered a cycle ahead of the decision, and the buffer after a re-arm counts
        # declines from the cycle after acq_rearm
        timeline += [(t + (CORE_PERIOD_PS if kind in ("line", "rearm") else 0), order[kind], kind, value)
                     for t, kind, value in record.markers]
        timeline.sort()
        halts = sorted(t for t, kind, value in record.markers if kind == "halt" and value == 1)
        retrims = sorted(t for t, _ in record.retrims)

        generation_based = any(kind == "open" for _, kind, _ in record.markers)
        slots = SlotState()
        buffer = None
        hold = False
        running = False
        line = False
        recovered = False
        halted = True
        segment = 0
        closed = []
        state = {}

        def open_buffer(gen):
            return {"buffer": Buffer(self.var), "declined": 0, "first": None, "gen": gen, "closed": False,
                    "held": False, "model_first": None}

        for time, _, kind, value in timeline:
            if kind == "halt":
                halted = bool(value)
                if halted:
                    buffer = None
                    slots = SlotState()
            elif kind == "rearm":
                # declines count in the buffer from the re-arm, before acq_open gives it its generation
                segment += 1
                recovered = recovered or bool(value)
                buffer = open_buffer(None if generation_based else 0)
                halted = False
            elif kind == "hold":
                hold = bool(value)
            elif kind == "running":
                running = bool(value)
            elif kind == "line":
                line = bool(value)
            elif kind == "open":
                if buffer is None or buffer["gen"] is not None or buffer["buffer"].accepted:
                    buffer = open_buffer(value)
                buffer["gen"] = value
                buffer["held"] = hold
                halted = False
            elif kind == "swap":
                if buffer is not None and buffer["buffer"].accepted:
                    frame = self.close(buffer, time - record.epoch, segment, recovered)
                    recovered = False
                    # a loss soon after the swap may abort the merge or the ring write. a retrim is no loss, and the
                    # engine retrims only once the frame closed at the last swap is committed to the ring
                    later = bisect.bisect_right(halts, time)
                    committed = later < len(halts) and bisect.bisect_left(retrims, halts[later]) > \
                        bisect.bisect_right(retrims, time)
                    frame.may_be_lost = later < len(halts) and halts[later] - time < LOST_WINDOW_PS and not committed
                    frame.closed_before_end = record.end - time > ARRIVAL_PS
                    closed.append(frame)
                buffer = open_buffer(None if generation_based else 0)
            elif kind == "event":
                self.event(value, buffer, slots, halted or not running, hold, not line)
        return closed

    def event(self, index, buffer, slots, halted, hold, late):
        checker = self.checker
        found = checker.matches.get(index)
        if buffer is None:
            return
        time, source, coarse, code, fine, gen = checker.record.events[index]
        if found is None:
            buffer["declined"] += 1
            return
        # an event of another generation, or one met by a hold, is declined without taking a slot
        # a window whose start the delay line cannot yet give is declined without a slot
        held = buffer["held"] or (hold and buffer["buffer"].accepted == 0)
        if gen != buffer["gen"] or held or (late and not halted):
            buffer["declined"] += 1
            return
        closed = buffer["buffer"].accepted >= max(1, self.count)
        start, phase = window_start(self.var, found.coarse, fine, self.pretrigger)
        decision = decide(self.var, slots, start, self.running, halted, MAX_TRIGGERS if closed
                          else buffer["buffer"].accepted, self.count, self.alignment)
        if not decision.accepted:
            buffer["declined"] += 1
            return
        if buffer["first"] is None:
            buffer["first"] = coarse
            buffer["model_first"] = found.coarse
        buffer["buffer"].add_window(phase, self.samples(start))

    def close(self, buffer, time, segment, recovered):
        def build(sequence):
            frame = build_frame(buffer["buffer"], self.columns, sequence, declined=buffer["declined"],
                                recovered=recovered, cal_id=self.cal_id, first_coarse=buffer["model_first"] or 0,
                                pretrigger=self.pretrigger)
            words = frame.ring_order()
            words[14] = buffer["gen"]
            words[15] = sum(words[:15] + words[16:]) & 0xFFFF
            return words
        return ClosedBuffer(time, segment, [Candidate(build, buffer["model_first"] or 0)], generation=buffer["gen"])


def main():
    parser = argparse.ArgumentParser(prog="check_cal.py")
    parser.add_argument("case")
    parser.add_argument("run")
    args = parser.parse_args()
    try:
        checker = Checker(args.case, args.run)
        checker.check_codes()
        checker.check_tables()
        checker.check_table_shape()
        checker.check_spoils()
        checker.check_frames()
    except (CheckError, CaseError, OSError) as problem:
        print(f"FAIL check_cal: {problem}")
        return 1
    print("PASS check_cal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
