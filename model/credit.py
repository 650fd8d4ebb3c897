#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# credit.py
# Word arrival credit of line-rate frames per frame size
# -----------------------------------------------------------------------------
import math
import random

RX_PERIOD = 1.28
CORE_PERIOD = 1.0
FRAMES = 3000
PHASES = 7
SEEDS = 5

# Model credit in fifths of a word
EARN = 4
SPEND = 5


def beat_cycles(sizes, phase, jitter, seed):
    generator = random.Random(seed)

    # Word visible to the packer, one more cycle when the synchronizer resolves late
    visible = []
    last = 0
    start = 0.0
    for frame in range(FRAMES):
        size = generator.choice(sizes)
        words = math.ceil(size / 32)
        frame_start = start
        start += max((size + 20) * 8 / 200, words * RX_PERIOD) / RX_PERIOD
        for word in range(words):
            cycle = math.ceil(((math.ceil(frame_start - 1e-9) + word) * RX_PERIOD + phase) / CORE_PERIOD)
            if jitter and generator.random() < 0.5:
                cycle += 1
            cycle = max(cycle, last)
            last = cycle
            visible.append((cycle, word == words - 1))

    # Packer reads one word per cycle and sends a beat of two words or an odd last word
    beats = []
    cycle = -1
    taken = 0
    for ready, end in visible:
        cycle = max(ready, cycle + 1)
        taken += 1
        if taken == 2 or end:
            beats.append((cycle, taken))
            taken = 0
    return beats


def needed(beats):
    arrivals = dict(beats)
    for limit in range(SPEND * 2, 100):
        credit = limit
        conforming = True
        for cycle in range(beats[0][0], beats[-1][0] + 1):
            size = arrivals.get(cycle, 0)
            if credit < SPEND * size:
                conforming = False
                break
            credit = min(limit, credit + EARN - SPEND * size)
        if conforming:
            return limit
    return None


print(f"{'bytes':>12} {'credit':>7} {'credit, late sync':>18}")
for sizes in ((64,), (65,), (80,), (96,), (97,), (112,), (128,), (1518,), (64, 65, 80, 96, 97, 128)):
    steady = [needed(beat_cycles(sizes, phase / PHASES, False, seed))
              for phase in range(PHASES) for seed in range(SEEDS)]
    late = [needed(beat_cycles(sizes, phase / PHASES, True, seed))
            for phase in range(PHASES) for seed in range(SEEDS)]
    name = str(sizes[0]) if len(sizes) == 1 else "64 to 128"
    print(f"{name:>12} {max(steady):>7} {max(late):>18}")
