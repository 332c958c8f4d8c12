from dataclasses import dataclass, field

from model.variant import MAX_TRIGGERS


@dataclass
class Decision:
    accepted: bool
    slot: int = -1
    reason: str = ""


@dataclass
class SlotState:
    busy_until: list = field(default_factory=lambda: [None, None])


def window_beat(var, start, alignment=0):
    return (start + alignment) // var.lanes


def lane_offset(var, start, alignment=0):
    return (start + alignment) % var.lanes


def reserve_slot(var, slots, start, alignment=0):
    beat = window_beat(var, start, alignment)
    for slot in (0, 1):
        until = slots.busy_until[slot]
        if until is None or until < beat:
            slots.busy_until[slot] = beat + var.busy_span
            return slot
    return -1


def decide(var, slots, start, running, halted, buffer_accepted, trigger_count, alignment=0,
           event_generation=0, buffer_generation=0, holding=False):
    if halted:
        return Decision(False, reason="halted")
    if not running:
        return Decision(False, reason="not running")
    if holding:
        return Decision(False, reason="hold")
    if event_generation != buffer_generation:
        return Decision(False, reason="generation")
    if buffer_accepted >= max(1, trigger_count) or buffer_accepted >= MAX_TRIGGERS:
        return Decision(False, reason="count reached")
    slot = reserve_slot(var, slots, start, alignment)
    if slot < 0:
        return Decision(False, reason="both slots busy")
    return Decision(True, slot)
