import random
import sys
from fractions import Fraction
from pathlib import Path

LATENCY = 4
MASK32 = (1 << 32) - 1
EFFECT_DELAY = 128


class SymbolLock:
    """Symbol lock and re-binner mapping as the specification states them, element by element."""

    def __init__(self, hypotheses, window_log, lock_thresh, slot_thresh):
        self.h = hypotheses
        self.window_log = max(window_log, 8)
        self.lock_thresh = lock_thresh
        self.slot_thresh = slot_thresh
        self.index = 0
        self.counts = [0] * hypotheses
        self.previous_counts = None
        self.previous_decision = None     # (h*, g*)
        self.error_sum = 0
        self.lock_slot = 0
        self.locked = 0
        self.lock_hyp = 0
        self.status_hyp = 0
        self.pending = None               # (effect index, locked, h_lock, status hyp)
        self.decisions = []               # (effect index, locked) for the summary

    def position(self, slot, frac):
        return ((slot << 16) + (frac >> 16)) * self.h // (20 << 16)

    def symbol_and_slot(self, position, hyp):
        v = (position - hyp) % (256 * self.h)
        return (v // self.h) % 256, (v % self.h) * 20 // self.h

    def bound(self, position):
        v = (position - Fraction(self.h, 10) - self.lock_hyp) % (256 * self.h)
        return int(v // self.h) % 256

    def decide(self, window):
        best = min(self.counts)
        best_hyp = self.counts.index(best)
        if not self.locked:
            previous = self.previous_decision
            lock = (best <= self.lock_thresh and previous is not None
                    and previous[0] == best_hyp and previous[1] <= self.lock_thresh)
            next_locked = 1 if lock else 0
            next_hyp = best_hyp if lock else self.lock_hyp
        else:
            lost = (self.counts[self.lock_hyp] > self.lock_thresh
                    and self.previous_counts[self.lock_hyp] > self.lock_thresh)
            next_locked = 0 if lost else 1
            next_hyp = self.lock_hyp
        status = next_hyp if next_locked else best_hyp
        effect = (window + 1) * (1 << self.window_log) + EFFECT_DELAY
        self.pending = (effect, next_locked, next_hyp, status)
        self.previous_decision = (best_hyp, best)
        self.previous_counts = list(self.counts)

    def element(self, token, slot, frac, error):
        """Return the output record and the status after this element."""
        position = self.position(slot, frac)
        start = end = count = 0
        if not token:
            if self.pending is not None and self.pending[0] == self.index:
                _, next_locked, next_hyp, status = self.pending
                start = int(next_locked and not self.locked)
                end = int(self.locked and not next_locked)
                if start:
                    self.lock_hyp = next_hyp
                if start or end:
                    self.decisions.append((self.index, next_locked))
                self.locked = next_locked
                self.status_hyp = status
                self.pending = None
        symbol, data_slot = self.symbol_and_slot(position, self.lock_hyp)
        bound_valid = self.locked
        bound = self.bound(position) if bound_valid else 0
        if not token:
            count = int(self.locked and data_slot < 16)
            for hyp in range(self.h):
                if (position - hyp) % self.h >= 4 * self.h // 5:
                    self.counts[hyp] = min(self.counts[hyp] + 1, 0xFFFF)
            signed_error = error - (1 << 32) if error & (1 << 31) else error
            self.error_sum += abs(signed_error) >> 20
            size = 1 << self.window_log
            if self.index % size == size - 1:
                self.decide(self.index // size)
                self.lock_slot = int((self.error_sum >> self.window_log) < self.slot_thresh)
                self.counts = [0] * self.h
                self.error_sum = 0
            self.index += 1
        record = (int(not token), count, symbol, data_slot & 15, bound_valid, bound, start, end)
        status = (self.locked, self.lock_slot, self.status_hyp)
        return record, status


class Stimulus:
    def __init__(self):
        self.cycles = []          # (restart, valid, token, slot, frac, error, window_log, lock_thresh, slot_thresh)
        self.config = (8, 32, 512)

    def idle(self, count):
        for _ in range(count):
            self.cycles.append((0, 0, 0, 0, 0, 0) + self.config)

    def restart(self, window_log, lock_thresh, slot_thresh):
        self.idle(6)
        self.config = (window_log, lock_thresh, slot_thresh)
        self.cycles.append((1, 0, 0, 0, 0, 0) + self.config)

    def element(self, token, position, error):
        slot = int(position) % 5120
        frac = int((position - int(position)) * (1 << 32)) & MASK32
        self.cycles.append((0, 1, token, slot, frac, error & MASK32) + self.config)


def traffic(stimulus, rng, symbols, boundary, signal, noise, phase_noise, gap_chance, token_chance, start_symbol,
            data_slots=16):
    """PPM symbols whose slot 0 starts `boundary` slots into the position frame, plus uniform dark events."""
    for k in range(symbols):
        base = (start_symbol + k) * 20 + boundary
        positions = []
        if rng.random() < signal:
            positions.append(base + rng.randrange(data_slots) + 0.5 + rng.uniform(-phase_noise, phase_noise))
        while rng.random() < noise:
            positions.append(base + rng.uniform(0, 20))
        for position in sorted(positions):
            while rng.random() < gap_chance:
                stimulus.idle(1)
            if rng.random() < token_chance:
                stimulus.element(1, (position - rng.uniform(0, 0.5)) % 5120, 0)
            error = int((position % 1 - 0.5) * (1 << 32))
            stimulus.element(0, position % 5120, error)
    return start_symbol + symbols


def build(rng):
    stimulus = Stimulus()
    stimulus.idle(3)

    # ACQUISITION, DENSE: BOUNDARY 7.3 SLOTS, SMALL PHASE ERROR, SO BOTH LOCKS SET
    symbol = traffic(stimulus, rng, 900, 7.3, 0.9, 0.05, 0.05, 0.0, 0.0, 0)

    # LOSS AND REACQUISITION: THE BOUNDARY MOVES BY 9 SLOTS, SPARSE WITH TOKENS
    symbol = traffic(stimulus, rng, 2500, 16.3, 0.9, 0.05, 0.05, 0.4, 0.3, symbol)

    # UNIFORM PHASE, LARGER WINDOW AND A STRICT THRESHOLD
    stimulus.restart(9, 20, 512)
    symbol = traffic(stimulus, rng, 1800, 3.85, 0.8, 0.1, 0.5, 0.1, 0.2, 5)

    # WINDOW BELOW 8 ACTS AS 8, BOUNDARY WRAPS THE 5120-SLOT FRAME
    stimulus.restart(3, 64, 512)
    symbol = traffic(stimulus, rng, 1200, 11.0, 0.9, 0.02, 0.02, 0.0, 0.1, 240)

    # TIES: SIGNAL IN EIGHT SLOTS ONLY AND NO DARK EVENTS, SO MANY HYPOTHESES SEE NO GUARD HIT
    stimulus.restart(8, 32, 512)
    traffic(stimulus, rng, 800, 5.6, 0.9, 0.0, 0.02, 0.0, 0.1, 17, data_slots=8)

    # RESTART IN MID-TRAFFIC
    stimulus.cycles.append((1, 1, 0, 17, 0, 0) + stimulus.config)
    traffic(stimulus, rng, 700, 0.2, 0.9, 0.05, 0.05, 0.2, 0.2, 3)
    stimulus.idle(8)
    return stimulus


def expected_outputs(stimulus, hypotheses):
    restart_cycles = [c for c, line in enumerate(stimulus.cycles) if line[0]]
    lost = {c - k for c in restart_cycles for k in (0, 1, 2, 3)}
    model = SymbolLock(hypotheses, *stimulus.cycles[0][6:])
    outputs = []
    segments = []
    for cycle, line in enumerate(stimulus.cycles):
        restart, valid, token, slot, frac, error, window_log, lock_thresh, slot_thresh = line
        if restart:
            segments.append(model.decisions)
            model = SymbolLock(hypotheses, window_log, lock_thresh, slot_thresh)
        if not valid or cycle in lost:
            continue
        record, status = model.element(token, slot, frac, error)
        outputs.append((cycle + LATENCY,) + record + status)
    segments.append(model.decisions)
    return outputs, segments


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: symbol_lock_ref.py OUTPUT_DIR HYPOTHESES (writes stimulus.hex and expected.hex)")
    out_dir = Path(sys.argv[1])
    hypotheses = int(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    stimulus = build(random.Random(7000 + hypotheses))
    outputs, segments = expected_outputs(stimulus, hypotheses)

    # The reference must lock, lose the lock and lock again in the first segment, or the test covers too little.
    first = segments[0]
    assert [locked for _, locked in first][:3] == [1, 0, 1], f"first segment lock changes: {first}"
    assert any(o[7] for o in outputs) and any(o[8] for o in outputs)
    assert any(o[10] for o in outputs) and not all(o[10] for o in outputs)

    with open(out_dir / "stimulus.hex", "w") as handle:
        for restart, valid, token, slot, frac, error, window_log, lock_thresh, slot_thresh in stimulus.cycles:
            handle.write(f"{restart:x} {valid:x} {token:x} {slot:04x} {frac:08x} {error:08x} "
                         f"{window_log:x} {lock_thresh:04x} {slot_thresh:04x}\n")
    with open(out_dir / "expected.hex", "w") as handle:
        for output in outputs:
            handle.write(" ".join(f"{value:x}" for value in output) + "\n")
    changes = "; ".join(", ".join(f"{'lock' if locked else 'loss'} at event {index}" for index, locked in segment)
                        for segment in segments)
    print(f"symbol_lock_ref H={hypotheses}: {len(stimulus.cycles)} cycles, {len(outputs)} outputs; {changes}")


if __name__ == "__main__":
    main()
