#!/usr/bin/env python3

import argparse
import sys
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
L_MAX = 1600
CYCLE_TU = 320
SLOT_RING = 5120
SYMBOL_SLOTS = 20
DATA_SLOTS = 16
ENTRIES = 256
F_LOW = 1 << 25
F_HIGH = 1 << 26
D_LIMIT = 1 << 23
FREQ_DELAY = 5
CORRECTION_LOW = -16
CORRECTION_HIGH = 15
SEARCH_EVENTS = 128
DRAIN_MARGIN_SLOTS = 2
COUNT_MAX = 7
GUARD_COUNT_MAX = 0xFFFF

# REGISTER ADDRESSES
CONTROL = 0x01
FREQ_LO = 0x04
FREQ_HI = 0x05
LOOP_GAIN = 0x06
LOCK_WINDOW = 0x07
LOCK_THRESH = 0x08
SLOT_THRESH = 0x09
TABLE_ADDR = 0x20
TABLE_DATA = 0x21


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sext12(value):
    return signed(value, 12)


def saturate(value, low, high):
    return max(low, min(high, value))


# SETTINGS

@dataclass
class Settings:
    control: int = 0x0003
    freq: int = 1 << 26
    kp: int = 3
    ki: int = 16
    lock_window: int = 10
    lock_thresh: int = 0x40
    slot_thresh: int = 0x200
    tables: tuple = field(default_factory=lambda: ({}, {}))
    table_addr: int = 0

    @property
    def lw(self):
        return max(8, self.lock_window)

    @property
    def port_enable(self):
        return (self.control & 1, (self.control >> 1) & 1)

    def write(self, addr, data):
        data &= 0xFFFF
        if addr == CONTROL:
            self.control = data & 3
        elif addr == FREQ_LO:
            self.freq = (self.freq & ~0xFFFF) | data
        elif addr == FREQ_HI:
            self.freq = ((data & 0x7FF) << 16) | (self.freq & 0xFFFF)
        elif addr == LOOP_GAIN:
            self.kp = data & 0xF
            self.ki = (data >> 4) & 0x1F
        elif addr == LOCK_WINDOW:
            self.lock_window = data & 0xF
        elif addr == LOCK_THRESH:
            self.lock_thresh = data
        elif addr == SLOT_THRESH:
            self.slot_thresh = data
        elif addr == TABLE_ADDR:
            self.table_addr = data & 0x7FF
        elif addr == TABLE_DATA:
            port = (self.table_addr >> 10) & 1
            self.tables[port][self.table_addr & 0x3FF] = data
            self.table_addr = (self.table_addr & 0x400) | ((self.table_addr + 1) & 0x3FF)

    @classmethod
    def from_writes(cls, writes):
        settings = cls()
        for addr, data in writes:
            settings.write(addr, data)
        return settings


# EVENT PORT

@dataclass
class PortEvent:
    port: int
    index: int
    edge: int
    pixel: int
    tag: int
    stamp: int
    time: int = 0


def stamp_port(port, words):
    """Stamps of one port's words; P at edge k is taken as 320 k, as the TDC's tag counter."""
    events = []
    epoch_errors = 0
    offset = None
    last_edge = 0
    for index, (edge, word) in enumerate(words):
        if edge <= last_edge:
            raise ValueError(f"port {port}: edge {edge} not after {last_edge}")
        last_edge = edge
        pixel = (word >> 12) & 0xF
        tag = word & 0xFFF
        port_time = (CYCLE_TU * edge) & MASK32
        if offset is None:
            offset = sext12(tag - port_time)
        aligned = (port_time + offset) & MASK32
        delta = sext12(tag - aligned)
        if abs(delta) > L_MAX:
            epoch_errors += 1
        events.append(PortEvent(port, index, edge, pixel, tag, (aligned + delta) & MASK32))
    return events, epoch_errors


# CALIBRATION

def calibrate(events, table):
    for event in events:
        address = (event.pixel << 6) | (event.tag >> 6)
        if address not in table:
            raise KeyError(f"port {event.port} word {event.index}: table word {address:#05x} not loaded")
        correction = saturate(signed(table[address], 16), CORRECTION_LOW, CORRECTION_HIGH)
        event.time = (event.stamp + correction) & MASK32
    return events


# MERGE

def merge(stream0, stream1):
    """Ordinary two-way merge by signed time difference, ties to port 0."""
    merged = []
    i = 0
    j = 0
    while i < len(stream0) and j < len(stream1):
        if signed(stream0[i].time - stream1[j].time, 32) <= 0:
            merged.append(stream0[i])
            i += 1
        else:
            merged.append(stream1[j])
            j += 1
    merged.extend(stream0[i:])
    merged.extend(stream1[j:])
    return merged


# SLOT LOOP

class SlotLoop:
    def __init__(self, freq, kp, ki):
        self.freq_init = freq
        self.kp = kp
        self.ki = ki
        self.n = -1
        self.freqs = []
        self.time = 0
        self.slot = 0           # S, modulo 5120
        self.slot_total = 0     # S without the modulo, for record counting
        self.frac = 0
        self.error = 0

    def freq_of(self, k):
        return self.freq_init if k <= 0 else self.freqs[k]

    def advance(self, time, freq):
        """Position of a time from the last event's state, without changing it."""
        d = saturate(signed(time - self.time, 32), -D_LIMIT, D_LIMIT - 1)
        product = d * freq
        whole = product >> 32
        part = product & MASK32
        step = -(self.error >> self.kp)
        total = self.frac + part + step
        slot_total = self.slot_total + whole + (total >> 32)
        return slot_total, total & MASK32

    def event(self, time):
        self.n += 1
        if self.n == 0:
            self.time = time
            self.slot = 0
            self.slot_total = 0
            self.frac = 1 << 31
            self.error = 0
            self.freqs = [self.freq_init]
            return
        slot_total, frac = self.advance(time, self.freq_of(self.n - FREQ_DELAY))
        self.time = time
        self.slot_total = slot_total
        self.slot = slot_total % SLOT_RING
        self.frac = frac
        self.error = frac - (1 << 31)
        freq = self.freqs[-1] - (self.error >> self.ki)
        self.freqs.append(saturate(freq, F_LOW, F_HIGH))

    @property
    def freq(self):
        return self.freqs[-1]


def hypothesis_position(slot_total, frac, hypotheses):
    """G from an unwrapped slot count: G modulo 256 H is the specification's G_n."""
    return ((slot_total << 16) + (frac >> 16)) * hypotheses // (SYMBOL_SLOTS << 16)


# SYMBOL LOCK

@dataclass
class Decision:
    window: int
    best: int
    count: int
    effect: int
    lock: bool
    unlock: bool


class SymbolLock:
    def __init__(self, hypotheses, lw, lock_thresh, slot_thresh):
        if hypotheses % 5 or not 20 <= hypotheses <= 80:
            raise ValueError("HYPOTHESES must be a multiple of 5 from 20 to 80")
        self.hypotheses = hypotheses
        self.lw = lw
        self.window_events = 1 << lw
        self.lock_thresh = lock_thresh
        self.slot_thresh = slot_thresh
        self.guard_start = 4 * hypotheses // 5
        self.counts = [0] * hypotheses
        self.previous_counts = [0] * hypotheses
        self.error_sum = 0
        self.n = -1
        self.locked = False
        self.lost = False
        self.h_lock = 0
        self.last_best = 0
        self.previous = None
        self.pending = None
        self.lock_slot = 0
        self.decisions = []

    def event(self, position, error):
        """Returns 'start', 'end' or None for the event just taken."""
        self.n += 1
        change = None
        if self.pending is not None and self.n == self.pending.effect:
            if self.pending.lock:
                self.locked = True
                self.h_lock = self.pending.best
                change = "start"
            elif self.pending.unlock:
                self.locked = False
                self.lost = True
                change = "end"
            self.pending = None

        h = self.hypotheses
        for r in range(self.guard_start, h):
            index = (position - r) % h
            self.counts[index] = min(GUARD_COUNT_MAX, self.counts[index] + 1)
        self.error_sum += abs(error) >> 20

        if (self.n + 1) % self.window_events == 0:
            self.decide()
        return change

    def decide(self):
        window = self.n >> self.lw
        count = min(self.counts)
        best = self.counts.index(count)
        lock = False
        unlock = False
        if not self.locked:
            previous = self.previous
            lock = (count <= self.lock_thresh and previous is not None
                    and previous.best == best and previous.count <= self.lock_thresh)
        else:
            unlock = (self.counts[self.h_lock] > self.lock_thresh
                      and self.previous_counts[self.h_lock] > self.lock_thresh)
        decision = Decision(window, best, count, (window + 1) * self.window_events + SEARCH_EVENTS,
                            lock, unlock)
        self.decisions.append(decision)
        self.previous = decision
        self.last_best = best
        if lock or unlock:
            self.pending = decision
        self.lock_slot = int((self.error_sum >> self.lw) < self.slot_thresh)
        self.error_sum = 0
        self.previous_counts = self.counts
        self.counts = [0] * self.hypotheses

    @property
    def lock_hyp(self):
        return self.h_lock if self.locked else self.last_best


# RE-BINNER

def pack_record(counts):
    record = 0
    for slot, count in enumerate(counts):
        record |= count << (3 * slot)
    return record


class Rebinner:
    def __init__(self, hypotheses):
        self.hypotheses = hypotheses
        self.entries = [[0] * DATA_SLOTS for _ in range(ENTRIES)]
        self.marked = [True] * ENTRIES
        self.active = False
        self.next_symbol = 0
        self.records = []
        self.late = 0
        self.behind = 0

    def start(self, symbol):
        self.marked = [True] * ENTRIES
        self.active = True
        self.next_symbol = symbol

    def emit(self, symbol):
        entry = symbol % ENTRIES
        counts = [0] * DATA_SLOTS if self.marked[entry] else self.entries[entry]
        self.records.append(pack_record(counts))
        self.marked[entry] = True

    def count(self, symbol, slot):
        if (symbol - self.next_symbol) % ENTRIES >= ENTRIES // 2:
            self.late += 1
            return
        if symbol < self.next_symbol:
            self.behind += 1
        entry = symbol % ENTRIES
        if self.marked[entry]:
            self.entries[entry] = [0] * DATA_SLOTS
            self.marked[entry] = False
        counts = self.entries[entry]
        counts[slot] = min(COUNT_MAX, counts[slot] + 1)

    def drain(self, offset):
        """Sends every symbol that ends 2 slots or more before offset (hypothesis units from h_lock)."""
        h = self.hypotheses
        while SYMBOL_SLOTS * (offset - (self.next_symbol + 1) * h) >= DRAIN_MARGIN_SLOTS * h:
            self.emit(self.next_symbol)
            self.next_symbol += 1

    def end(self, symbol):
        while self.next_symbol < symbol:
            self.emit(self.next_symbol)
            self.next_symbol += 1
        self.active = False


# RECEIVER

@dataclass
class Trace:
    port: int
    index: int
    time: int
    slot: int
    slot_total: int
    frac: int
    error: int
    freq: int
    position: int
    locked: bool
    symbol: int = -1
    data_slot: int = -1
    records: int = 0


@dataclass
class Lock:
    first: int
    symbol: int
    h_lock: int
    last: int = None
    end: int = None


@dataclass
class Result:
    records: list
    merged: int
    late: int
    rec_drop: int
    lock_sym: int
    lock_lost: int
    lock_hyp: int
    lock_slot: int
    drop: tuple
    epoch_errors: tuple
    words: tuple
    locks: list
    decisions: list
    trace: list
    behind: int
    margin_faults: int
    freq: int


def run(settings, words0, words1, hypotheses=40, tail_symbols=4):
    """Models one run from the ports' words; tail_symbols zero-or-partial records follow the last event."""
    streams = []
    epoch_errors = []
    for port, words in enumerate((words0, words1)):
        events, errors = stamp_port(port, words)
        if words and not settings.port_enable[port]:
            raise ValueError(f"port {port} is disabled but has words; the model needs both streams merged")
        streams.append(calibrate(events, settings.tables[port]))
        epoch_errors.append(errors)
    merged = merge(*streams)

    loop = SlotLoop(settings.freq, settings.kp, settings.ki)
    lock = SymbolLock(hypotheses, settings.lw, settings.lock_thresh, settings.slot_thresh)
    rebinner = Rebinner(hypotheses)
    h = hypotheses
    trace = []
    locks = []
    for event in merged:
        loop.event(event.time)
        position = hypothesis_position(loop.slot_total, loop.frac, h)
        change = lock.event(position, loop.error)
        step = Trace(event.port, event.index, event.time, loop.slot, loop.slot_total, loop.frac, loop.error,
                     loop.freq, position, lock.locked)
        offset = position - lock.h_lock
        symbol = offset // h
        if change == "start":
            rebinner.start(symbol)
            locks.append(Lock(loop.n, symbol, lock.h_lock))
        elif change == "end":
            rebinner.end(symbol)
            locks[-1].last = loop.n
            locks[-1].end = symbol
        if lock.locked:
            step.symbol = symbol

            # The chip's time tokens have drained up to the event's place before it arrives, so after a pause of
            # 128 symbols or more the event is not taken for a late one.
            rebinner.drain(offset)
            slot = (offset % h) * SYMBOL_SLOTS // h
            if slot < DATA_SLOTS:
                step.data_slot = slot
                rebinner.count(symbol, slot)
        step.records = len(rebinner.records)
        trace.append(step)

    if lock.locked:
        last = max(step.position for step in trace[locks[-1].first:])
        final = (last - lock.h_lock) // h + tail_symbols
        rebinner.drain((final + 1) * h + h)

    return Result(
        records=rebinner.records,
        merged=len(merged),
        late=rebinner.late,
        rec_drop=0,
        lock_sym=int(lock.locked),
        lock_lost=int(lock.lost),
        lock_hyp=lock.lock_hyp,
        lock_slot=lock.lock_slot,
        drop=(0, 0),
        epoch_errors=tuple(epoch_errors),
        words=(len(words0), len(words1)),
        locks=locks,
        decisions=lock.decisions,
        trace=trace,
        behind=rebinner.behind,
        margin_faults=margin_faults(trace, loop, settings, h, locks),
        freq=loop.freq if loop.freqs else settings.freq,
    )


def margin_faults(trace, loop, settings, hypotheses, locks):
    """Counted events of a symbol that the latest possible time token before them would have sent.

    A token carries T - 31, never above a later event's time, and may meet any of
    the last FREQ_DELAY frequency words, so the check takes the furthest of them.
    """
    h = hypotheses
    faults = 0
    probe = SlotLoop(settings.freq, settings.kp, settings.ki)
    least_times = [0] * len(trace)
    least_time = None
    for n in range(len(trace) - 1, -1, -1):
        if least_time is None or signed(trace[n].time - least_time, 32) < 0:
            least_time = trace[n].time
        least_times[n] = least_time
    for entry in locks:
        last = len(trace) if entry.last is None else entry.last
        least_symbol = None
        for n in range(last - 1, entry.first, -1):
            step = trace[n]
            if step.data_slot >= 0 and (least_symbol is None or step.symbol < least_symbol):
                least_symbol = step.symbol
            if least_symbol is None:
                continue
            before = trace[n - 1]
            probe.time = before.time
            probe.error = before.error
            probe.frac = before.frac
            probe.slot_total = before.slot_total
            furthest = None
            for k in range(n - FREQ_DELAY, n):
                slot_total, frac = probe.advance(least_times[n], loop.freq_of(k))
                offset = hypothesis_position(slot_total, frac, h) - entry.h_lock
                if furthest is None or offset > furthest:
                    furthest = offset
            if least_symbol < (SYMBOL_SLOTS * furthest - DRAIN_MARGIN_SLOTS * h) // (SYMBOL_SLOTS * h):
                faults += 1
    return faults


# FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(line)
    return values


def read_writes(path):
    writes = []
    for value in read_hex(path):
        word = int(value, 16)
        if word == 0xFFFFFF:
            break
        writes.append(((word >> 16) & 0x7F, word & 0xFFFF))
    return writes


def read_words(path):
    words = []
    for value in read_hex(path):
        word = int(value, 16)
        if word == 0xFFFFFFFFFFFF:
            break
        words.append((word >> 16, word & 0xFFFF))
    return words


def read_records(path):
    records = []
    for value in read_hex(path):
        word = int(value, 16)
        if not word >> 48:
            break
        records.append(word & ((1 << 48) - 1))
    return records


def read_expected(path):
    return [int(value, 16) for value in read_hex(path)]


EXPECTED_NAMES = ("merged", "late", "lock_sym", "lock_hyp", "drop0", "drop1", "epoch_err0", "epoch_err1",
                  "flags", "start", "ev0_period_ps", "ev1_period_ps", "core_period_ps", "sm_period_ps",
                  "words0", "words1", "end_ns", "lock_lost")


def expected_values(result):
    """The model's part of an expected-values file, by field name."""
    return {
        "merged": result.merged,
        "late": result.late,
        "lock_sym": result.lock_sym,
        "lock_hyp": result.lock_hyp,
        "drop0": result.drop[0],
        "drop1": result.drop[1],
        "epoch_err0": result.epoch_errors[0],
        "epoch_err1": result.epoch_errors[1],
        "words0": result.words[0],
        "words1": result.words[1],
        "lock_lost": result.lock_lost,
    }


def run_files(prefix, hypotheses=40):
    settings = Settings.from_writes(read_writes(prefix + ".cfg.hex"))
    return run(settings, read_words(prefix + ".ev0.hex"), read_words(prefix + ".ev1.hex"), hypotheses)


def check_files(prefix, hypotheses=40):
    """Differences between the model and a run's expected files, as text lines."""
    result = run_files(prefix, hypotheses)
    problems = []
    records = read_records(prefix + ".rec.hex")
    if len(records) > len(result.records):
        problems.append(f"{len(records)} expected records, model has {len(result.records)}")
    for number, (want, got) in enumerate(zip(records, result.records)):
        if want != got:
            problems.append(f"record {number}: file {want:012x}, model {got:012x}")
            break
    expected = read_expected(prefix + ".exp.hex")
    if len(expected) != len(EXPECTED_NAMES):
        problems.append(f"{len(expected)} expected values, format has {len(EXPECTED_NAMES)}")
    for name, value in expected_values(result).items():
        index = EXPECTED_NAMES.index(name)
        if index < len(expected) and expected[index] != value:
            problems.append(f"{name}: file {expected[index]}, model {value}")
    return result, problems


def summary(result):
    lines = [
        f"merged {result.merged}  words {result.words[0]} {result.words[1]}  late {result.late}",
        f"lock_sym {result.lock_sym}  lock_lost {result.lock_lost}  lock_hyp {result.lock_hyp}"
        f"  lock_slot {result.lock_slot}  F {result.freq}",
        f"epoch errors {result.epoch_errors[0]} {result.epoch_errors[1]}  records {len(result.records)}",
        f"events behind the drain {result.behind}  token margin faults {result.margin_faults}",
    ]
    for entry in result.locks:
        end = "held at the end" if entry.last is None else f"to event {entry.last} (symbol {entry.end})"
        lines.append(f"lock at h {entry.h_lock} from event {entry.first} (symbol {entry.symbol}) {end}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bunting-PCR reference model")
    parser.add_argument("command", choices=("run", "check"))
    parser.add_argument("prefix", help="path and run name, for example tests/cases/vectors/workload")
    parser.add_argument("--hypotheses", type=int, default=40)
    parser.add_argument("--records", action="store_true", help="print the records")
    parser.add_argument("--trace", action="store_true", help="print the loop and lock state of every event")
    args = parser.parse_args(argv)

    if args.command == "check":
        result, problems = check_files(args.prefix, args.hypotheses)
    else:
        result, problems = run_files(args.prefix, args.hypotheses), []
    print(summary(result))
    if args.trace:
        for n, step in enumerate(result.trace):
            print(f"{n} p{step.port} t={step.time} S={step.slot} f={step.frac:08x} e={step.error} "
                  f"F={step.freq} G={step.position} locked={int(step.locked)} m={step.symbol} s={step.data_slot}")
    if args.records:
        for record in result.records:
            print(f"{record:012x}")
    for problem in problems:
        print("MISMATCH " + problem)
    if args.command == "check":
        print("check " + ("failed" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
