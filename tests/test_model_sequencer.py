import pytest

from model.sequencer import SlotState, decide, lane_offset, reserve_slot, window_beat
from model.variant import variant

A = variant("A")
B = variant("B")


def test_window_start_beat_and_lane_offset():
    assert (window_beat(A, 7), lane_offset(A, 7)) == (3, 1)
    assert (window_beat(A, -1), lane_offset(A, -1)) == (-1, 1)
    assert (window_beat(B, 7), lane_offset(B, 7)) == (1, 3)
    assert (window_beat(B, -5), lane_offset(B, -5)) == (-2, 3)


@pytest.mark.parametrize("var, span", [(A, 140), (B, 268)])
def test_busy_until_boundary(var, span):
    assert var.busy_span == span
    slots = SlotState()
    lanes = var.lanes
    assert reserve_slot(var, slots, 0) == 0
    assert slots.busy_until == [span, None]
    assert reserve_slot(var, slots, lanes) == 1
    assert reserve_slot(var, slots, span * lanes) == -1
    assert reserve_slot(var, slots, (span + 1) * lanes - 1) == -1
    assert reserve_slot(var, slots, (span + 1) * lanes) == 0
    assert reserve_slot(var, slots, (span + 1) * lanes) == -1
    assert reserve_slot(var, slots, (span + 2) * lanes) == 1


def test_slot_zero_is_preferred():
    slots = SlotState([None, None])
    assert reserve_slot(A, slots, 0) == 0
    assert reserve_slot(A, slots, 600) == 0
    assert slots.busy_until[1] is None


def test_alignment_moves_the_boundary():
    first, second = SlotState(), SlotState()
    reserve_slot(A, first, 0, alignment=0)
    reserve_slot(A, second, 0, alignment=1)
    reserve_slot(A, first, 2, alignment=0)
    reserve_slot(A, second, 2, alignment=1)
    start = 2 * 141 - 1
    assert reserve_slot(A, first, start, alignment=0) == -1
    assert reserve_slot(A, second, start, alignment=1) == 0


def test_decline_reasons_reserve_nothing():
    slots = SlotState()
    assert decide(A, slots, 0, running=False, halted=False, buffer_accepted=0,
                  trigger_count=5).reason == "not running"
    assert decide(A, slots, 0, running=True, halted=True, buffer_accepted=0,
                  trigger_count=5).reason == "halted"
    assert decide(A, slots, 0, running=True, halted=False, buffer_accepted=5,
                  trigger_count=5).reason == "count reached"
    assert decide(A, slots, 0, running=True, halted=False, buffer_accepted=1,
                  trigger_count=0).reason == "count reached"
    assert slots.busy_until == [None, None]
    assert decide(A, slots, 0, running=True, halted=False, buffer_accepted=65534,
                  trigger_count=65535).accepted
    assert decide(A, slots, 8, True, False, 65535, 65535).reason == "count reached"
    assert decide(A, slots, 8, True, False, 0, 65535).slot == 1
    assert decide(A, slots, 16, True, False, 0, 65535).reason == "both slots busy"
