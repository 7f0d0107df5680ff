#!/usr/bin/env python3

import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pcr_model as model  # noqa: E402

VECTORS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "vectors")
RUNS = sorted({name.split(".")[0] for name in os.listdir(VECTORS) if name.endswith(".exp.hex")}) \
    if os.path.isdir(VECTORS) else []


def word(pixel, time):
    return (pixel << 12) | (time & 0xFFF)


# EVENT PORT

def test_stamps_follow_tdc_time():
    times = [100000, 100100, 101500, 102000, 102010]
    edges = [313, 316, 320, 322, 323]
    events, errors = model.stamp_port(0, [(edge, word(1, time)) for edge, time in zip(edges, times)])
    assert [event.stamp for event in events] == times
    assert errors == 0


def test_epoch_error_counts_word_outside_window():
    words = [(313, word(0, 100000)), (400, word(0, 128000 - 1800))]
    events, errors = model.stamp_port(0, words)
    assert errors == 1
    assert events[1].stamp == 128000 - 1800


# CALIBRATION

def test_correction_saturates():
    table = {(2 << 6) | coarse: value & 0xFFFF for coarse, value in enumerate((40, -300, 0x7FFF, -32768, 5, -16))}
    events, _ = model.stamp_port(0, [(10 + index, word(2, 64 * index + 3)) for index in range(6)])
    model.calibrate(events, table)
    assert [event.time - event.stamp for event in events] == [15, -16, 15, -16, 5, -16]


def test_unloaded_table_word_is_an_error():
    events, _ = model.stamp_port(0, [(10, word(4, 3000))])
    try:
        model.calibrate(events, {})
    except KeyError:
        return
    raise AssertionError("an unloaded table word was accepted")


# MERGE

def stream(port, times):
    return [model.PortEvent(port, index, index, 0, 0, time, time & model.MASK32) for index, time in enumerate(times)]


def test_merge_ties_to_port0_and_keeps_port_order():
    merged = model.merge(stream(0, [10, 40, 12, 50]), stream(1, [10, 30, 45]))
    assert [(event.port, event.time) for event in merged] == [
        (0, 10), (1, 10), (1, 30), (0, 40), (0, 12), (1, 45), (0, 50)]


def test_merge_compares_across_wrap():
    merged = model.merge(stream(0, [(1 << 32) - 5]), stream(1, [3]))
    assert [event.port for event in merged] == [0, 1]


# SLOT LOOP

def test_loop_on_slot_centres_keeps_zero_error():
    loop = model.SlotLoop(1 << 26, 3, 16)
    time = 5000
    total = 0
    for step in (0, 3, 1, 20, 7, 5000, 2, 40):
        time += 64 * step
        total += step
        loop.event(time)
        assert loop.error == 0
        assert loop.frac == 1 << 31
        assert loop.slot == total % model.SLOT_RING
        assert loop.freq == 1 << 26


def test_loop_step_by_hand():
    loop = model.SlotLoop(1 << 26, 3, 16)
    loop.event(0)
    loop.event(400)
    assert (loop.slot, loop.frac, loop.error) == (6, 3 << 30, 1 << 30)
    assert loop.freq == (1 << 26) - (1 << 14)
    loop.event(464)
    assert loop.slot == 7
    assert loop.frac == (3 << 30) - (1 << 27)
    assert loop.freq == (1 << 26) - (1 << 14) - (((1 << 30) - (1 << 27)) >> 16)
    loop.event(100)
    assert (loop.slot, loop.frac) == (2, 1 << 24)


def test_product_uses_frequency_three_events_back():
    loop = model.SlotLoop(1 << 26, 15, 0)
    loop.event(0)
    for time in (96, 160, 224, 288):
        loop.event(time)
    second = loop.freqs[2]
    before = (loop.slot_total, loop.frac, loop.error, loop.time)
    loop.event(288 + 1000)
    product = 1000 * second
    step = -(before[2] >> 15)
    total = before[1] + (product & model.MASK32) + step
    assert loop.frac == total & model.MASK32
    assert loop.slot_total == before[0] + (product >> 32) + (total >> 32)


def test_frequency_clamps_and_difference_saturates():
    loop = model.SlotLoop(1 << 26, 0, 0)
    loop.event(0)
    loop.event(10)
    assert loop.freq == 1 << 25
    loop = model.SlotLoop(1 << 25, 0, 0)
    loop.event(0)
    loop.event(1 << 24)
    expected = ((1 << 23) - 1) * (1 << 25)
    assert loop.slot_total == (expected + (1 << 31)) >> 32


# SYMBOL LOCK

def test_position_in_hypothesis_units():
    assert model.hypothesis_position(0, 1 << 31, 40) == 1
    assert model.hypothesis_position(0, 1 << 31, 25) == 0
    assert model.hypothesis_position(5119, 0xFFFFFFFF, 40) == 256 * 40 - 1


def test_guard_hits_per_hypothesis():
    lock = model.SymbolLock(40, 8, 64, 512)
    lock.event(1, 0)
    assert [h for h, count in enumerate(lock.counts) if count] == list(range(2, 10))


def symbol_positions(boundary, count, slots=range(16), start_symbol=0):
    positions = []
    symbol = start_symbol
    while len(positions) < count:
        for slot in slots:
            positions.append(boundary + 40 * symbol + 2 * slot + 1)
        symbol += 1
    return positions[:count]


def test_lock_takes_effect_128_events_after_second_window():
    lock = model.SymbolLock(40, 8, 10, 512)
    changes = [lock.event(position, 0) for position in symbol_positions(6, 1024)]
    assert changes.index("start") == 2 * 256 + 128
    assert lock.locked and lock.h_lock == 6 and lock.lock_hyp == 6
    assert lock.decisions[0].best == 6 and lock.decisions[0].count == 0


def test_lock_lost_after_two_windows_over_threshold():
    lock = model.SymbolLock(40, 8, 10, 512)
    for position in symbol_positions(6, 1024):
        lock.event(position, 0)
    guard = symbol_positions(6, 1024, slots=range(16, 20), start_symbol=100)
    changes = [lock.event(position, 0) for position in guard]
    assert changes.index("end") == 2 * 256 + 128
    assert changes.index("start") == 3 * 256 + 128
    assert lock.h_lock == 14


def test_lock_lost_set_by_a_loss_and_held_across_a_relock():
    lock = model.SymbolLock(40, 8, 10, 512)
    for position in symbol_positions(6, 1024):
        lock.event(position, 0)
    assert lock.locked and not lock.lost
    guard = symbol_positions(6, 1024, slots=range(16, 20), start_symbol=100)
    changes = []
    lost = []
    for position in guard:
        changes.append(lock.event(position, 0))
        lost.append(lock.lost)
    end = changes.index("end")
    assert not any(lost[:end]) and all(lost[end:])
    assert changes.index("start") > end and lock.locked and lock.lost


def test_lock_lost_stays_clear_without_a_lock():
    lock = model.SymbolLock(40, 8, 10, 512)
    for n in range(4096):
        lock.event((n * 13) % (256 * 40), 0)
    assert not any(decision.lock for decision in lock.decisions) and not lock.locked and not lock.lost


def test_lock_slot_from_mean_error():
    lock = model.SymbolLock(40, 8, 10, 512)
    for _ in range(256):
        lock.event(1, 511 << 20)
    assert lock.lock_slot == 1
    for _ in range(256):
        lock.event(1, -(512 << 20))
    assert lock.lock_slot == 0


# RE-BINNER

def test_records_saturate_and_pack_slot0_low():
    rebinner = model.Rebinner(40)
    rebinner.start(5)
    for _ in range(9):
        rebinner.count(5, 3)
    rebinner.count(5, 0)
    rebinner.count(5, 15)
    rebinner.count(7, 2)
    rebinner.drain(8 * 40 + 3)
    assert rebinner.records == [(7 << 9) | 1 | (1 << 45), 0]
    rebinner.drain(8 * 40 + 4)
    assert rebinner.records[-1] == 1 << 6


def test_drained_entry_sends_zero_after_256_symbols():
    rebinner = model.Rebinner(40)
    rebinner.start(0)
    rebinner.count(3, 1)
    rebinner.drain(300 * 40)
    assert rebinner.records[3] == 1 << 3
    assert rebinner.records[259] == 0
    assert rebinner.late == 0


def test_event_far_behind_the_drain_is_late():
    rebinner = model.Rebinner(40)
    rebinner.start(10)
    rebinner.count(9, 0)
    rebinner.count(10 + 127, 0)
    assert rebinner.late == 1


# WHOLE RUNS

def test_committed_vectors_match_the_model():
    assert RUNS, "no vectors in tests/cases/vectors"
    for name in RUNS:
        _, problems = model.check_files(os.path.join(VECTORS, name))
        assert not problems, f"{name}: {problems}"


def test_check_fails_on_a_changed_record():
    name = "dr1" if "dr1" in RUNS else RUNS[0]
    with tempfile.TemporaryDirectory() as scratch:
        for suffix in ("cfg", "ev0", "ev1", "rec", "exp"):
            shutil.copy(os.path.join(VECTORS, f"{name}.{suffix}.hex"), scratch)
        path = os.path.join(scratch, f"{name}.rec.hex")
        lines = open(path).read().splitlines()
        lines[5] = f"1{int(lines[5][1:], 16) ^ 1:012X}"
        open(path, "w").write("\n".join(lines) + "\n")
        _, problems = model.check_files(os.path.join(scratch, name))
    assert problems


def test_smaller_drain_margin_is_caught():
    name = "dr1" if "dr1" in RUNS else RUNS[0]
    saved = model.DRAIN_MARGIN_SLOTS
    try:
        model.DRAIN_MARGIN_SLOTS = -5
        result = model.run_files(os.path.join(VECTORS, name))
    finally:
        model.DRAIN_MARGIN_SLOTS = saved
    assert result.margin_faults + result.behind > 0


def test_other_hypothesis_counts_run():
    name = "epoch" if "epoch" in RUNS else RUNS[0]
    for hypotheses in (20, 25, 80):
        result = model.run_files(os.path.join(VECTORS, name), hypotheses)
        assert result.lock_sym == 1
        assert 0 <= result.lock_hyp < hypotheses


def main():
    failed = 0
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
        except Exception as error:  # report every failing check, then fail
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
