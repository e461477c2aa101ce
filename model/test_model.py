# Reference model tests

import random

import pytest

from basecaller_model import (
    BURST_LIMIT,
    CONTROL,
    E_IPD,
    E_WA,
    ERROR_COUNTERS,
    P1,
    P2,
    P3,
    STATUS,
    BaseCaller,
    SpreadOverflow,
    UnwrittenEntry,
    call_word,
    decode_call,
    pack_costs,
    precedes,
    pulse_record,
    read_record,
    reserved_record,
    response_words,
    write_record,
)

ZERO = pack_costs((0, 0, 0, 0))


def emission(model, wa, costs, ipd=0, ipd_costs=(0, 0, 0, 0)):
    model.feed(write_record(E_WA + wa, pack_costs(costs)))
    model.feed(write_record(E_IPD + ipd, pack_costs(ipd_costs)))


def pulse(wa, index, color=0, well=1, ipd=0, **flags):
    return pulse_record(well, index, color, (wa >> 4) << 4, (wa & 15) << 4, ipd, **flags)


def labels_of(words):
    return [decode_call(word)["label"] for word in words]


def forced_model(width=12):
    model = BaseCaller(metric_width=width)
    for label in range(4):
        costs = [100] * 4
        costs[label] = 0
        emission(model, label, costs)
    return model


# Hand-worked trellis

def test_single_pulse_calls_cheapest_label():
    model = BaseCaller()
    emission(model, 0x25, (10, 20, 5, 30))
    model.feed(pulse(0x25, 77, color=3, well=9, first=True, fresh=True))
    assert model.burst.metrics == [(10, 20, 5, 30)[state >> 4] for state in range(64)]
    assert all(decisions == 0 for decisions in model.burst.decisions[0])
    model.feed(pulse(0x25, 78, color=1, well=9, last=True))
    assert model.words == [call_word(9, 78, 2, 1), call_word(9, 77, 2, 3)]


def test_two_pulses_hand_worked():
    model = BaseCaller()
    emission(model, 1, (10, 20, 5, 30))
    emission(model, 2, (0, 50, 50, 8))
    model.feed(pulse(1, 10, color=2, first=True))
    model.feed(pulse(2, 11, color=1))
    first = (10, 20, 5, 30)
    second = (0, 50, 50, 8)
    expected = [second[state >> 4] + first[(state >> 2) & 3] for state in range(64)]
    assert model.burst.metrics == expected

    # Close by a first of another well
    model.feed(pulse(1, 0, well=2, first=True, last=True))
    calls = [decode_call(word) for word in model.words[:2]]
    assert [(call["index"], call["label"]) for call in calls] == [(11, 0), (10, 2)]
    assert calls[0]["count"] == 1
    assert calls[0]["base0"] == 1
    assert model.errors["unclosed"] == 1


def test_penalty_three_back_sets_decision():
    model = BaseCaller()
    emission(model, 3, (0, 0, 0, 0))
    for d, value in enumerate((9, 3, 3, 7)):
        model.feed(write_record(P3 + d, pack_costs((value,) * 4)))
    model.feed(pulse(3, 0, first=True))
    assert model.burst.decisions[0] == [1] * 64
    assert model.burst.metrics == [3] * 64


def test_match_bits_select_penalty_words():
    model = BaseCaller()
    emission(model, 4, (0, 0, 0, 0))
    model.feed(write_record(P1 + 4, pack_costs((40, 0, 0, 0))))
    model.feed(write_record(P2 + 4 + 3, pack_costs((0, 0, 0, 17))))

    # Colors 1, 1, 1: the third pulse matches one and two back
    model.feed(pulse(4, 0, color=1, first=True))
    model.feed(pulse(4, 1, color=1))
    after_two = list(model.burst.metrics)
    model.feed(pulse(4, 2, color=1))
    metrics = model.burst.metrics
    for state in range(64):
        label0 = state >> 4
        label1 = (state >> 2) & 3
        label2 = state & 3
        extra = 0
        if label1 == 0 and label0 == 0:
            extra += 40
        if label2 == 3 and label0 == 3:
            extra += 17
        best = min(after_two[4 * (state & 15) + d] for d in range(4))
        assert metrics[state] == best + extra

    # The second pulse had one back but not two back
    assert after_two[0] == 40
    assert after_two[3] == 40


# Modulo compare and ties

def test_precedes_modulo():
    assert precedes(4095, 0, 12)
    assert not precedes(0, 4095, 12)
    assert not precedes(5, 5, 12)
    assert precedes(0, 1020, 11)
    assert not precedes(1020, 0, 11)
    assert precedes(2040, 6, 11)


def test_select_across_wrap_takes_lowest_d_on_ties():
    model = BaseCaller()
    emission(model, 5, (0, 0, 0, 0))
    model.feed(pulse(5, 0, first=True))
    burst = model.burst
    burst.metrics = [0] * 64
    burst.unwrapped = [4096] * 64
    burst.metrics[0:4] = [4090, 4094, 2, 4090]
    burst.unwrapped[0:4] = [4090, 4094, 4098, 4090]
    burst.metrics[4:8] = [3, 4095, 1, 4095]
    burst.unwrapped[4:8] = [4099, 4095, 4097, 4095]
    model.feed(pulse(5, 1))
    assert model.burst.decisions[1][0] == 0
    assert model.burst.metrics[0] == 4090
    assert model.burst.decisions[1][1] == 1
    assert model.burst.metrics[1] == 4095


def test_minimum_search_takes_lowest_state_on_ties():
    model = BaseCaller()
    emission(model, 6, (7, 3, 3, 9))
    model.feed(pulse(6, 0, first=True, last=True))
    assert labels_of(model.words) == [1]


def spread_model(width):
    model = BaseCaller(metric_width=width)
    emission(model, 7, (0, 255, 3, 5))
    emission(model, 8, (200, 255, 210, 220))
    pattern = [7] * 6 + [8] * 4
    for position in range(200):
        wa = pattern[position % len(pattern)]
        model.feed(pulse(wa, position, color=position % 4, first=position == 0, last=position == 199))
    return model


def test_spread_reaches_1020_and_width_does_not_change_calls():
    models = [spread_model(width) for width in (11, 12, 16)]
    assert [model.max_spread for model in models] == [1020] * 3
    assert models[0].words == models[1].words == models[2].words


def test_spread_overflow_is_refused():
    model = BaseCaller(metric_width=11)
    emission(model, 9, (0, 0, 0, 0))
    model.feed(pulse(9, 0, first=True))
    model.burst.unwrapped[0] = 1100
    with pytest.raises(SpreadOverflow):
        model.feed(pulse(9, 1))


# Saturation

def test_branch_metric_saturates():
    model = BaseCaller()
    emission(model, 10, (200, 200, 200, 200), ipd=5, ipd_costs=(200, 0, 0, 0))
    model.feed(write_record(P1 + 1, pack_costs((100, 0, 0, 0))))
    model.feed(pulse(10, 0, ipd=5, first=True))
    assert model.burst.metrics[0] == 255
    assert model.burst.metrics[16] == 200


def test_error_counter_saturates():
    model = BaseCaller()
    for _ in range(65540):
        model.feed(reserved_record())
    model.feed(read_record(ERROR_COUNTERS + 4))
    assert model.words == response_words(ERROR_COUNTERS + 4, 0xFFFF)


# Traceback

def test_traceback_of_forced_path():
    model = forced_model()
    path = [0, 3, 1, 2, 0, 0, 3, 2, 1, 0, 3, 3, 2]
    rng = random.Random(3)
    colors = [rng.randrange(4) for _ in path]
    for position, label in enumerate(path):
        flags = {"first": position == 0, "last": position == len(path) - 1}
        index = (0xFFFA + position) & 0xFFFF
        model.feed(pulse(label, index, color=colors[position], well=33, **flags))
    expected = []
    for position in reversed(range(len(path))):
        expected.append(call_word(33, (0xFFFA + position) & 0xFFFF, path[position], colors[position]))
    assert model.words == expected
    assert model.errors["gap"] == 0


def test_overlap_limits_calls():
    model = forced_model()
    path = [0, 1, 2, 3, 0, 1]
    for position, label in enumerate(path):
        flags = {"first": position == 0, "last": position == 5, "overlap": position in (3, 4)}
        model.feed(pulse(label, position, **flags))
    assert labels_of(model.words) == [2, 1, 0]
    assert 1 in model.snapshots

    # Overlap on the first pulse gives no calls
    model.feed(pulse(0, 0, well=2, first=True, overlap=True))
    model.feed(pulse(1, 1, well=2, last=True))
    assert len(model.words) == 3


# Snapshots

def varied_model(seed):
    model = BaseCaller()
    rng = random.Random(seed)
    for wa in range(16):
        emission(model, wa, [rng.randrange(60) for _ in range(4)], ipd=wa, ipd_costs=[rng.randrange(30) for _ in range(4)])
    for offset in range(20):
        model.feed(write_record(P1 + offset, pack_costs([rng.randrange(40) for _ in range(4)])))
    return model, rng


def test_resume_equals_uninterrupted_decode():
    model, rng = varied_model(5)
    stream = [(rng.randrange(16), rng.randrange(4)) for _ in range(120)]

    def record(position, well, **flags):
        wa, color = stream[position]
        return pulse(wa, 1000 + position, color=color, well=well, ipd=wa, **flags)

    def calls_since(mark):
        return [word & ~(0x3F << 24) for word in model.words[mark:]]

    # Decode in one burst on well 4
    for position in range(120):
        model.feed(record(position, 4, first=position == 0, last=position == 119))
    whole = calls_since(0)

    # Split at overlap 48 on well 5, with well 6 decoded in between
    for position in range(80):
        model.feed(record(position, 5, first=position == 0, overlap=position == 48, last=position == 79))
    for position in range(30):
        model.feed(record(position + 50, 6, first=position == 0, fresh=position == 0, last=position == 29))
    mark = len(model.words)
    for position in range(48, 120):
        model.feed(record(position, 5, first=position == 48, last=position == 119))
    assert calls_since(mark) == whole[:72]


def test_fresh_and_unsaved_wells_have_no_history():
    model, rng = varied_model(6)
    stream = [(rng.randrange(16), rng.randrange(4)) for _ in range(40)]

    def run(well, start, **flags):
        mark = len(model.words)
        for position in range(start, 40):
            wa, color = stream[position]
            model.feed(pulse(wa, position, color=color, well=well, ipd=wa,
                             first=position == start, overlap=position == 20 and start == 0,
                             last=position == 39, **(flags if position == start else {})))
            if position == start:
                history = list(model.burst.history)
        return labels_of(model.words[mark:]), history

    run(7, 0)
    fresh, fresh_history = run(7, 20, fresh=True)
    unsaved, unsaved_history = run(8, 20)
    _, resumed_history = run(7, 20)
    assert fresh == unsaved
    assert fresh_history == unsaved_history == [stream[20][1], None]
    assert resumed_history == [stream[20][1], stream[19][1]]


def test_reset_removes_snapshots_and_keeps_tables():
    model = forced_model()
    model.feed(write_record(P3, pack_costs((1, 2, 3, 4))))
    model.feed(pulse(0, 0, first=True, overlap=True, last=True))
    assert 1 in model.snapshots
    model.reset()
    assert model.snapshots == {}
    assert len(model.output) == 2
    for address in (P3, CONTROL, STATUS, ERROR_COUNTERS):
        model.feed(read_record(address))
    model.feed(read_record(E_WA + 2))
    data = [(model.words[i] & 0xFFFF) << 16 | model.words[i + 1] & 0xFFFF for i in range(0, 10, 2)]
    assert data == [0, 1, 0, 0, pack_costs((100, 100, 0, 100))]


# Errors

def test_error_counts():
    model = forced_model()
    for position in range(300):
        model.feed(pulse(position % 4, position, first=position == 0))
    assert model.errors["overrun"] == 1
    assert model.errors["orphan"] == 300 - BURST_LIMIT
    assert len(model.words) == BURST_LIMIT

    model.feed(pulse(0, 500, first=True))
    model.feed(pulse(0, 501))
    model.feed(pulse(0, 503))
    model.feed(pulse(0, 504))
    model.feed(pulse(0, 9, well=2))
    model.feed(pulse(0, 0, well=2, first=True))
    model.feed(pulse(0, 1, well=2, last=True))
    model.feed(pulse(0, 2, well=2))
    model.feed(reserved_record(12345))
    model.feed(write_record(STATUS, 1))
    model.feed(write_record(0x240, 1))
    model.feed(read_record(0x214))
    assert model.errors == {"gap": 1, "overrun": 1, "unclosed": 1, "orphan": 46, "type": 1, "address": 3}
    assert model.words[-2:] == response_words(0x214, 0)

    # Clear with control bit 1
    model.feed(write_record(CONTROL, 3))
    assert set(model.errors.values()) == {0}
    model.feed(read_record(CONTROL))
    assert model.words[-2:] == response_words(CONTROL, 1)


def test_gap_call_carries_position_index():
    model = forced_model()
    for index in (500, 501, 503):
        model.feed(pulse(1, index, first=index == 500, last=index == 503))
    assert [decode_call(word)["index"] for word in model.words] == [502, 501, 500]
    assert model.errors["gap"] == 1


# Configuration

def test_response_words_and_status():
    model = forced_model()
    model.feed(write_record(P2 + 5, 0xDEADBEEF))
    model.feed(read_record(P2 + 5))
    assert model.words == [0x4000_0000 | 0x20D << 18 | 0xDEAD, 0x8000_0000 | 0x20D << 18 | 0xBEEF]
    for position in range(3):
        model.feed(pulse(0, position, well=42, first=position == 0))
    model.feed(read_record(STATUS))
    assert model.words[-2:] == response_words(STATUS, 1 | 42 << 8 | 3 << 16)
    model.feed(write_record(CONTROL, 0xFFFFFFFC))
    model.feed(read_record(CONTROL))
    assert model.words[-2:] == response_words(CONTROL, 0)


def test_penalty_write_acts_in_stream_order():
    model = forced_model()
    model.feed(pulse(2, 0, first=True))
    model.feed(write_record(P3 + 0, pack_costs((0, 0, 250, 0))))
    model.feed(pulse(2, 1))
    decisions = model.burst.decisions
    assert decisions[0] == [0] * 64
    assert decisions[1][40] == 1
    assert model.burst.metrics[40] == 0


def test_unwritten_entry_is_refused():
    model = BaseCaller()
    model.feed(write_record(E_WA + 3, ZERO))
    with pytest.raises(UnwrittenEntry):
        model.feed(pulse(3, 0, ipd=4, first=True))
    with pytest.raises(UnwrittenEntry):
        model.feed(read_record(E_IPD + 200))
