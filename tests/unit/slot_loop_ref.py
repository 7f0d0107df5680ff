import random
import sys
from pathlib import Path

LATENCY = 5
FREQ_DELAY = 5               # the product of event n uses F of event n-5
MASK32 = (1 << 32) - 1
FREQ_MIN = 1 << 25
FREQ_MAX = 1 << 26
CONVERGED = 1 << 28          # |e| bound checked once a train has settled (1/16 slot)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def saturate(value, low, high):
    return max(low, min(high, value))


class SlotLoop:
    """The loop of the specification, event by event, with tokens placed but not committed."""

    def __init__(self, freq_init, kp, ki):
        self.freq_init = freq_init
        self.kp = kp
        self.ki = ki
        self.started = False
        self.slot = 0
        self.frac = 1 << 31
        self.error = 0
        self.last_time = 0
        self.freq = []          # F_0, F_1, ... of this start

    def freq_of(self, index):
        return self.freq_init if index <= 0 else self.freq[index]

    def place(self, time, token):
        """Return (S, f) for an event at `time`, or for the position T - 31 of a token."""
        if not self.started:
            return 0, 1 << 31
        offset = 31 if token else 0
        difference = saturate(signed32(time - offset - self.last_time), -(1 << 23), (1 << 23) - 1)
        index = len(self.freq)                      # index n of the next event
        product = difference * self.freq_of(index - FREQ_DELAY)
        whole = product >> 32
        fraction = product & MASK32
        correction = -(self.error >> self.kp)
        total = self.frac + fraction + correction
        frac = total & MASK32
        slot = (self.slot + whole + (total >> 32)) % 5120
        return slot, frac

    def event(self, time):
        if not self.started:
            self.started = True
            self.slot, self.frac, self.error = 0, 1 << 31, 0
            self.last_time = time
            self.freq = [self.freq_init]
            return self.slot, self.frac
        slot, frac = self.place(time, False)
        self.slot, self.frac = slot, frac
        self.error = frac - (1 << 31)
        self.last_time = time
        self.freq.append(saturate(self.freq[-1] - (self.error >> self.ki), FREQ_MIN, FREQ_MAX))
        return slot, frac

    def token(self, safe_time):
        return self.place(safe_time, True)


def slot_train(rng, count, period, start, jitter, occupancy):
    """Event times of a PPM-like train: some slots hold a photon, times rounded to whole TU."""
    times = []
    slot = 0
    while len(times) < count:
        if rng.random() < occupancy:
            centre = start + (slot + 0.5) * period
            times.append(int(round(centre + rng.uniform(-jitter, jitter))))
        slot += 1
    times.sort()
    # Merged streams may be out of order by up to 31 TU; swap a few neighbours within that.
    for i in range(1, len(times)):
        if rng.random() < 0.05 and times[i] - times[i - 1] <= 31:
            times[i], times[i - 1] = times[i - 1], times[i]
    return [t & MASK32 for t in times]


class Stimulus:
    def __init__(self):
        self.cycles = []        # (restart, valid, token, time, kp, ki, freq_init, check)
        self.kp = 3
        self.ki = 16
        self.freq_init = FREQ_MAX

    def idle(self, count):
        for _ in range(count):
            self.cycles.append((0, 0, 0, 0, self.kp, self.ki, self.freq_init, 0))

    def restart(self, kp, ki, freq_init):
        self.idle(8)
        self.kp, self.ki, self.freq_init = kp, ki, freq_init
        self.cycles.append((1, 0, 0, 0, kp, ki, freq_init, 0))

    def element(self, token, time, check=0):
        self.cycles.append((0, 1, token, time & MASK32, self.kp, self.ki, self.freq_init, check))


def add_train(stimulus, rng, times, gap_chance, token_chance, settle):
    """Send a train: gaps and tokens between events by chance; events from `settle` on get the |e| check."""
    for index, time in enumerate(times):
        while rng.random() < gap_chance:
            stimulus.idle(1)
        while rng.random() < token_chance:
            stimulus.element(1, time - rng.randint(0, 40))
        stimulus.element(0, time, 1 if index >= settle else 0)


def build(rng):
    stimulus = Stimulus()
    stimulus.idle(3)

    # TOKENS BEFORE THE FIRST EVENT, THEN A 4 NS TRAIN 200 PPM SLOW, DENSE
    stimulus.element(1, 1000)
    stimulus.element(1, 1010)
    train_4ns = slot_train(rng, 3000, 64 * (1 + 200e-6), 5000, 0.5, 0.4)
    add_train(stimulus, rng, train_4ns, 0.0, 0.0, 1500)

    # SAME TRAIN SPARSE WITH TOKENS
    stimulus.restart(3, 16, FREQ_MAX)
    add_train(stimulus, rng, train_4ns, 0.6, 0.3, 1500)

    # 8 NS TRAIN 150 PPM FAST, MIXED SPACING
    stimulus.restart(3, 16, FREQ_MIN)
    train_8ns = slot_train(rng, 3000, 128 * (1 - 150e-6), 77, 1.0, 0.3)
    add_train(stimulus, rng, train_8ns, 0.3, 0.2, 1500)

    # STRONG PROPORTIONAL GAIN, BACK TO BACK, START NEAR THE TIME WRAP
    stimulus.restart(0, 9, FREQ_MAX)
    train_wrap = slot_train(rng, 400, 64.3, (1 << 32) - 9000, 4.0, 0.5)
    add_train(stimulus, rng, train_wrap, 0.0, 0.0, 10**9)

    # CLAMPS: FREQUENCY FAR OFF WITH A LARGE INTEGRAL GAIN, THEN F0 ABOVE THE RANGE
    stimulus.restart(2, 2, FREQ_MAX)
    train_off = slot_train(rng, 300, 90.0, 123456, 3.0, 0.7)
    add_train(stimulus, rng, train_off, 0.2, 0.1, 10**9)
    stimulus.restart(5, 0, (1 << 27) - 5)
    add_train(stimulus, rng, slot_train(rng, 200, 61.0, 999, 20.0, 0.6), 0.1, 0.1, 10**9)

    # DIFFERENCE SATURATION: GAPS BEYOND 2^23 TU BOTH WAYS
    stimulus.restart(4, 12, FREQ_MAX)
    for time in [100, 200, 100 + (1 << 23) + 5000, 300, 400 + (1 << 24), 410, 410 - (1 << 25), 420]:
        stimulus.element(0, time)
        stimulus.element(1, time + 50)

    # RESTART IN MID-TRAFFIC, EVENTS IN FLIGHT ARE LOST
    stimulus.restart(3, 16, FREQ_MAX)
    burst = slot_train(rng, 60, 64.0, 40000, 2.0, 0.5)
    for index, time in enumerate(burst):
        stimulus.element(index % 3 == 0, time)
    stimulus.cycles.append((1, 1, 0, burst[-1] + 70, 3, 16, FREQ_MAX, 0))
    add_train(stimulus, rng, slot_train(rng, 50, 64.0, burst[-1] + 100, 2.0, 0.5), 0.0, 0.2, 10**9)
    stimulus.idle(8)
    return stimulus


def expected_outputs(stimulus):
    restart_cycles = [c for c, line in enumerate(stimulus.cycles) if line[0]]
    lost = {c - k for c in restart_cycles for k in range(1, LATENCY)}
    loop = SlotLoop(FREQ_MAX, 3, 16)
    outputs = []
    settled_errors = []
    for cycle, (restart, valid, token, time, kp, ki, freq_init, check) in enumerate(stimulus.cycles):
        if restart:
            loop = SlotLoop(freq_init, kp, ki)
        if not valid or cycle in lost:
            continue
        if token:
            slot, frac = loop.token(time)
        else:
            slot, frac = loop.event(time)
        error = frac - (1 << 31)
        if check and not token:
            settled_errors.append(abs(error))
        outputs.append((cycle + LATENCY, token, slot, frac, error & MASK32, check and not token))
    return outputs, settled_errors


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slot_loop_ref.py OUTPUT_DIR (writes stimulus.hex and expected.hex)")
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    stimulus = build(random.Random(20240611))
    outputs, settled_errors = expected_outputs(stimulus)

    # The reference itself must settle, or the comparison proves nothing about the loop.
    worst = max(settled_errors)
    assert worst < CONVERGED, f"reference loop did not settle: |e| up to {worst}"

    with open(out_dir / "stimulus.hex", "w") as handle:
        for restart, valid, token, time, kp, ki, freq_init, check in stimulus.cycles:
            handle.write(f"{restart:x} {valid:x} {token:x} {time:08x} {kp:x} {ki:02x} {freq_init:07x}\n")
    with open(out_dir / "expected.hex", "w") as handle:
        for cycle, token, slot, frac, error, check in outputs:
            handle.write(f"{cycle:08x} {token:x} {slot:04x} {frac:08x} {error:08x} {int(check):x}\n")
    print(f"slot_loop_ref: {len(stimulus.cycles)} cycles, {len(outputs)} outputs, "
          f"settled |e| max {worst / 2**32:.5f} slot over {len(settled_errors)} events")


if __name__ == "__main__":
    main()
