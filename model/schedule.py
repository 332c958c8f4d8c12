import argparse
import sys
from dataclasses import dataclass

import numpy as np

from model.variant import BANKS, RMW_LATENCY, SKEW_MAX, VARIANTS


@dataclass(frozen=True)
class Rule:
    latency: int = RMW_LATENCY
    skew_max: int = SKEW_MAX
    min_distance: int = RMW_LATENCY + 1
    bank_rule: bool = True
    busy_skew: bool = True
    busy_write_tail: bool = True
    skew_against: str = "writing"


@dataclass
class Window:
    start: int
    phase: int


class ScheduleError(Exception):
    pass


def busy_span(rule, window_cycles):
    skew = rule.skew_max if rule.busy_skew else 0
    tail = rule.latency if rule.busy_write_tail else 0
    return 1 + skew + window_cycles - 1 + tail


def distance_ok(rule, distance):
    if rule.bank_rule and distance % BANKS == 0:
        return False
    return distance >= rule.min_distance


def watched(rule, window_cycles, windows, slots, slot, opening):
    if rule.skew_against == "other-slot":
        other = slots[1 - slot]
        return [other] if other is not None else []
    tail = rule.latency if rule.skew_against == "writing" else 0
    return [w for w in windows if w is not None and w.start + window_cycles - 1 + tail >= opening]


def open_windows(rule, window_cycles, triggers):
    windows = []
    busy_until = [None, None]
    slots = [None, None]
    for beat, phase in triggers:
        slot = next((s for s in (0, 1) if busy_until[s] is None or busy_until[s] < beat), -1)
        if slot < 0:
            windows.append(None)
            continue
        busy_until[slot] = beat + busy_span(rule, window_cycles)
        opening = beat + 1
        active = watched(rule, window_cycles, windows, slots, slot, opening)
        for skew in range(rule.skew_max + 1):
            start = opening + skew
            if all(distance_ok(rule, start - w.start) for w in active):
                windows.append(Window(start, phase))
                slots[slot] = windows[-1]
                break
        else:
            raise ScheduleError(f"no skew fits the window at beat {beat}")
    return windows


def check_cycles(rule, window_cycles, windows):
    windows = [w for w in windows if w is not None]
    k = np.arange(window_cycles)
    reads = np.concatenate([w.start + k for w in windows])
    banks = np.concatenate([k % BANKS for _ in windows])
    words = np.concatenate([w.phase * window_cycles + k for w in windows])
    for name, cycle in (("reads", reads), ("writes", reads + rule.latency)):
        slot = np.sort(cycle * BANKS + banks)
        clash = np.flatnonzero(slot[1:] == slot[:-1])
        if clash.size:
            first = slot[clash[0]]
            return f"bank {first % BANKS} takes two {name} in cycle {first // BANKS}"
    order = np.lexsort((reads, words))
    same = words[order][1:] == words[order][:-1]
    gap = reads[order][1:] - reads[order][:-1]
    bad = np.flatnonzero(same & (gap <= rule.latency))
    if bad.size:
        index = order[bad[0] + 1]
        return (f"word {words[index] % window_cycles} of phase {words[index] // window_cycles} is read in "
                f"cycle {reads[index]} before the previous write is visible")
    return None


def pair_table(rule, window_cycles):
    reach = window_cycles + rule.latency + 1
    table = {}
    for distance in range(0, reach + 1):
        for same in (False, True):
            windows = [Window(0, 0), Window(distance, 0 if same else 1)]
            table[distance, same] = check_cycles(rule, window_cycles, windows)
    return table, reach


def scenario_problem(table, reach, windows, phases):
    placed = [(w, p) for w, p in zip(windows, phases) if w is not None]
    for index, (late, late_phase) in enumerate(placed):
        for early, early_phase in placed[:index]:
            distance = abs(late.start - early.start)
            if distance > reach:
                continue
            problem = table[distance, late_phase == early_phase]
            if problem:
                return f"windows at cycles {early.start} and {late.start}: {problem}"
    return None


def check(var, rule=Rule(), window_cycles=None, stop_at_first=True):
    window_cycles = window_cycles or var.window_cycles
    table, reach = pair_table(rule, window_cycles)
    span = busy_span(rule, window_cycles)
    failures = []
    counts = {"pair": 0, "triple": 0}

    def record(kind, triggers, problem):
        counts[kind] += 1
        if problem:
            failures.append((triggers, problem))
        return bool(problem) and stop_at_first

    # every pair of phases and distances
    for first in range(var.phases):
        for second in range(var.phases):
            for distance in range(span + 2):
                triggers = ((0, first), (distance, second))
                try:
                    windows = open_windows(rule, window_cycles, triggers)
                    problem = scenario_problem(table, reach, windows, [first, second])
                except ScheduleError as error:
                    problem = str(error)
                if record("pair", triggers, problem):
                    return counts, failures

    # three triggers with slot reuse
    patterns = ((0, 0, 0), (0, 0, 1), (0, 1, 0), (0, 1, 1), (0, 1, 2))
    for second in range(span + 1):
        for third in range(span + 1, second + span + 2):
            beats = (0, second, third)
            try:
                windows = open_windows(rule, window_cycles, tuple((b, 0) for b in beats))
            except ScheduleError as error:
                if record("triple", beats, str(error)):
                    return counts, failures
                continue
            for pattern in patterns:
                problem = scenario_problem(table, reach, windows, pattern)
                if record("triple", tuple(zip(beats, pattern)), problem):
                    return counts, failures
    return counts, failures


# every trigger sequence with at most one trigger a beat, all phases equal
def explore(rule, window_cycles, limit=2_000_000):
    table, reach = pair_table(rule, window_cycles)
    span = busy_span(rule, window_cycles)
    tail = window_cycles - 1 + rule.latency
    initial = ((None, None), ())
    parent = {initial: None}
    frontier = [initial]
    while frontier:
        following = []
        for state in frontier:
            busy, windows = state
            for trigger in (False, True):
                step_busy = tuple(b - 1 if b is not None and b - 1 >= 0 else None for b in busy)
                step_windows = tuple((slot, start - 1, current) for slot, start, current in windows
                                     if start - 1 + tail >= 0)
                if trigger:
                    outcome = open_relative(rule, window_cycles, table, reach, span,
                                            step_busy, step_windows)
                    if isinstance(outcome, str):
                        return len(parent), trace(parent, state) + [outcome]
                    step_busy, step_windows = outcome
                successor = (step_busy, step_windows)
                if successor not in parent:
                    parent[successor] = (state, trigger)
                    following.append(successor)
                    if len(parent) > limit:
                        raise ScheduleError("state space exceeds its limit")
        frontier = following
    return len(parent), None


def open_relative(rule, window_cycles, table, reach, span, busy, windows):
    slot = next((s for s in (0, 1) if busy[s] is None), -1)
    if slot < 0:
        return busy, windows
    busy = tuple(span if s == slot else busy[s] for s in (0, 1))
    opening = 1
    placed = [Window(start, 0) for _, start, _ in windows]
    slots = [None, None]
    for (owner, start, current), window in zip(windows, placed):
        if current:
            slots[owner] = window
    watch = watched(rule, window_cycles, placed, slots, slot, opening)
    for skew in range(rule.skew_max + 1):
        start = opening + skew
        if all(distance_ok(rule, start - w.start) for w in watch):
            break
    else:
        return "no skew fits a new window"
    new = Window(start, 0)
    for window in placed:
        distance = abs(new.start - window.start)
        problem = table[distance, True] if distance <= reach else None
        if problem:
            return f"windows at relative cycles {window.start} and {new.start}: {problem}"
    kept = tuple((owner, begin, current and owner != slot) for owner, begin, current in windows)
    return busy, kept + ((slot, start, True),)


def trace(parent, state):
    beats = []
    beat = 0
    chain = []
    while parent[state] is not None:
        state, trigger = parent[state]
        chain.append(trigger)
    for trigger in reversed(chain):
        if trigger:
            beats.append(beat)
        beat += 1
    return [f"triggers at beats {beats} and one more at beat {beat}"]


WEAKENINGS = {
    "distance-at-latency": Rule(min_distance=RMW_LATENCY),
    "distance-below-latency": Rule(min_distance=RMW_LATENCY - 1),
    "no-bank-rule": Rule(bank_rule=False),
    "ignore-write-tail": Rule(busy_write_tail=False, skew_against="reading"),
    "free-after-last-sample": Rule(busy_skew=False, busy_write_tail=False, skew_against="other-slot"),
}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m model.schedule")
    parser.add_argument("--variant", choices=sorted(VARIANTS), action="append")
    parser.add_argument("--weaken", choices=sorted(WEAKENINGS))
    parser.add_argument("--window-cycles", type=int)
    args = parser.parse_args(argv)
    rule = WEAKENINGS[args.weaken] if args.weaken else Rule()
    status = 0
    for name in args.variant or sorted(VARIANTS):
        var = VARIANTS[name]
        counts, failures = check(var, rule, args.window_cycles)
        states, counterexample = explore(rule, args.window_cycles or var.window_cycles)
        verdict = "fail" if failures or counterexample else "pass"
        print(f"variant {name}: {counts['pair']} pairs, {counts['triple']} triples, "
              f"{states} schedule states, {verdict}")
        for triggers, problem in failures:
            print(f"  triggers (beat, phase) {triggers}: {problem}")
        if counterexample:
            print("  sequence: " + "; ".join(counterexample))
        if verdict == "fail":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
