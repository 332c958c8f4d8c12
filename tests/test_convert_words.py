import numpy
import pytest

from model import retiming

A_CELLS = (0, 1, 2, 3, 8, 9, 10, 11)


def word(high=()):
    row = [False] * 16
    for j in high:
        row[j] = True
    return row


def cells(first, last):
    return range(first, last + 1)


def convert(rows, full, consumed=False):
    return retiming.convert_words(numpy.array(rows, dtype=bool), full, consumed)


# the rule written out word by word
def reference(levels, full, consumed):
    levels = numpy.asarray(levels, dtype=bool)
    count = len(levels) - 2
    full = numpy.broadcast_to(numpy.asarray(full, dtype=bool), (count,))
    result = {name: [] for name in ("found", "code", "counted", "spoiled", "consumed")}
    for w in range(count):
        before, this, after = levels[w], levels[w + 1], levels[w + 2]
        window = [before[15]] + list(this)
        smooth = [window[0]]
        for p in range(1, 16):
            smooth.append(int(window[p - 1]) + window[p] + window[p + 1] >= 2)
        smooth.append(this[15])
        rise = [not smooth[p] and smooth[p + 1] for p in range(16)]
        found = any(rise)
        code = (rise.index(True) - 1) % 16 if found else -1
        sequence = [before[11]] + [this[j] for j in A_CELLS] + [after[0]]
        steps = [not sequence[i] and sequence[i + 1] for i in range(9)]
        head, inner, tail = steps[0], any(steps[1:8]), steps[8]
        if full[w]:
            head_counted = rise[0] and head and not consumed
            counted = any(rise[1:16]) or head_counted
            state = any(rise[12:16]) and not any(rise[1:12]) and not head_counted
            spoiled = sum(rise) >= 2
        else:
            head_free = head and not consumed
            counted = found and (inner or tail or head_free)
            state = found and tail and not inner and not head_free
            spoiled = sum(steps[0:8]) >= 2
        consumed = state
        for name, value in zip(result, (found, code, counted, spoiled, consumed)):
            result[name].append(value)
    return result


def check(words, **expected):
    for name, values in expected.items():
        assert list(getattr(words, name)) == list(values), name


def test_pulse_at_pll_a_cells_is_counted_by_both_rules():
    rows = [word(), word(cells(5, 15)), word(cells(0, 15)), word(cells(0, 2))]
    for full in (True, False):
        check(convert(rows, full), found=[True, False], code=[4, -1], counted=[True, False],
              spoiled=[False, False], consumed=[False, False])


def test_pulse_between_pll_a_instants_counts_under_the_full_rule_only():
    rows = [word(), word(cells(4, 7)), word()]
    check(convert(rows, True), found=[True], code=[3], counted=[True], spoiled=[False])
    check(convert(rows, False), found=[True], code=[3], counted=[False], spoiled=[False])


def test_rise_at_cell_zero_is_counted_through_the_free_head_pair():
    rows = [word(), word(cells(0, 9)), word()]
    for full in (True, False):
        check(convert(rows, full), found=[True], code=[15], counted=[True], consumed=[False])


def test_late_rise_uses_the_shared_pair_up():
    # rise at cell 12 with cell 15 read low, as a late pll b cell 15 gives when the pulse has fallen there
    rows = [word(), word(cells(12, 14)), word(cells(0, 1)), word()]
    for full in (True, False):
        words = convert(rows, full)
        check(words, found=[True, True], code=[11, 15], counted=[True, False], consumed=[True, False])


def test_double_count_blocked_by_the_shared_pair():
    # the same word 1 is counted a second time when the pair is left free
    second = [word(cells(12, 14)), word(cells(0, 1)), word()]
    check(convert(second, True, consumed=True), counted=[False], spoiled=[False])
    check(convert(second, True, consumed=False), counted=[True], code=[15])
    check(convert(second, False, consumed=True), counted=[False])
    check(convert(second, False, consumed=False), counted=[True])


def test_early_rise_leaves_the_pair_free_for_the_next_word():
    # a pulse at code 4 and a second one across the word boundary, seen at the next word's cell 0
    rows = [word(), word(cells(1, 3)), word(cells(0, 4)), word()]
    for full in (True, False):
        check(convert(rows, full), counted=[True, True], code=[0, 15], consumed=[False, False])


def test_pulse_between_pll_a_instants_takes_the_pair_under_the_pll_a_rule():
    # the pll a rule counts the pulse at cells 5 to 7 through the tail pair, which the next pulse then lacks
    rows = [word(), word(cells(5, 7)), word(cells(0, 4)), word()]
    check(convert(rows, True), counted=[True, True], code=[4, 15], consumed=[False, False])
    check(convert(rows, False), counted=[True, False], code=[4, 15], consumed=[True, False])


def test_pll_a_rule_counts_through_the_tail_pair_alone():
    # the rise lies after cell 11, so only the pair of cell 11 and the next cell 0 sees it
    rows = [word(), word(cells(13, 15)), word(cells(0, 5)), word()]
    check(convert(rows, False), found=[True, False], code=[12, -1], counted=[True, False], consumed=[True, False])
    check(convert(rows, True), counted=[True, False], consumed=[True, False])


def test_pair_state_is_shared_by_both_rules():
    rows = [word(), word(cells(12, 14)), word(cells(0, 1)), word()]
    for rule in ([False, True], [True, False]):
        check(convert(rows, rule), counted=[True, False], consumed=[True, False])


def test_two_rises_spoil_the_word_under_the_full_rule():
    rows = [word(), word([*cells(2, 4), *cells(9, 11)]), word()]
    check(convert(rows, True), found=[True], code=[1], counted=[True], spoiled=[True])
    rows = [word(), word([*cells(4, 6), *cells(9, 11)]), word()]
    check(convert(rows, True), code=[3], spoiled=[True])
    check(convert(rows, False), code=[3], counted=[True], spoiled=[False])


def test_pll_a_rule_spoils_on_its_own_steps():
    # cell 2 alone is smoothed away, so the decoder sees one rise, while the raw pll a cells step up twice
    rows = [word(), word([2, *cells(9, 12)]), word()]
    check(convert(rows, False), found=[True], code=[8], counted=[True], spoiled=[True])
    check(convert(rows, True), spoiled=[False])


def test_head_pair_step_counts_towards_the_pll_a_spoil():
    rows = [word(), word([*cells(0, 2), *cells(9, 11)]), word()]
    check(convert(rows, False), code=[15], spoiled=[True])
    check(convert(rows, True), code=[15], spoiled=[True])


def test_spoiled_word_is_still_counted():
    rows = [word(), word([*cells(1, 3), *cells(9, 11)]), word()]
    for full in (True, False):
        check(convert(rows, full), counted=[True], spoiled=[True], code=[0])


def test_rule_is_given_per_word():
    rows = [word(), word(cells(4, 7)), word(), word(cells(4, 7)), word()]
    check(convert(rows, [True, False, False]), counted=[True, False, False])
    check(convert(rows, numpy.array([False, False, True])), counted=[False, False, True])


def test_refuses_levels_of_the_wrong_shape():
    with pytest.raises(ValueError):
        retiming.convert_words(numpy.zeros((4, 15), dtype=bool), True)
    with pytest.raises(ValueError):
        retiming.convert_words(numpy.zeros((1, 16), dtype=bool), True)
    assert len(retiming.convert_words(numpy.zeros((2, 16), dtype=bool), True).counted) == 0


@pytest.mark.parametrize("seed", range(6))
def test_agrees_with_the_rule_written_word_by_word(seed):
    random = numpy.random.default_rng(seed)
    count = 400
    density = (0.5, 0.2, 0.8)[seed % 3]
    levels = random.random((count + 2, 16)) < density
    full = random.random(count) < 0.5
    for consumed in (False, True):
        words = retiming.convert_words(levels, full, consumed)
        expected = reference(levels, full, consumed)
        for name, values in expected.items():
            assert list(getattr(words, name)) == values, name
