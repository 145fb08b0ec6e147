#!/usr/bin/env python3
"""Integer model of one victim's adaptation loop against the step exponent."""
import sys
from collections import deque
from multiprocessing import Pool

import numpy as np

TAPS = 20
AGGRESSORS = 3
LOOP_DELAY = 10
DECODER_LATENCY = 16
NOISE_LSB = 2.0
SYMBOLS = 40000
CASES = ("uniform", "outer", "forced", "held")


def decisions(case, symbols, rng):
    index = rng.integers(0, 16, size=(symbols, 4))
    outer = 15 * rng.integers(0, 2, size=(symbols, 4))
    if case == "outer":
        index = outer
    elif case == "forced":
        index = np.where(rng.random((symbols, 4)) < 0.1, outer, index)
    elif case == "held":
        index[:, 1:] = 15
    return 2 * index - 15


def run(case, step, seed=1):
    rng = np.random.default_rng(seed)
    k = np.arange(TAPS)

    # Crosstalk of each aggressor, decaying over the taps
    channel = np.concatenate([0.04 * np.exp(-k / 4.0) * rng.choice([-1, 1], TAPS) for _ in range(AGGRESSORS)])
    levels = decisions(case, SYMBOLS + TAPS, rng)
    noise = rng.normal(0, NOISE_LSB, SYMBOLS)

    # The final FIR of symbol n sees the updates of symbols up to n - 10, and
    # the tentative FIR, ahead of the decoder, only those up to n - 20 - D.
    acc = np.zeros(AGGRESSORS * TAPS, dtype=np.int64)
    pending = deque()
    history = deque(maxlen=20 + DECODER_LATENCY - LOOP_DELAY + 1)
    crosstalk = np.zeros(SYMBOLS)
    residual = np.zeros(SYMBOLS)
    for n in range(SYMBOLS):
        if len(pending) == LOOP_DELAY:
            acc = np.clip(acc + pending.popleft(), -2**31, 2**31 - 1)
        coef = acc >> 16
        history.append(coef)

        line = levels[n + TAPS - 1 - k, 1:].T.reshape(-1)
        victim = 64 * int(levels[n + TAPS - 1, 0])
        x = victim + round(float(np.dot(channel, 64 * line)) + noise[n])
        x = max(-2048, min(2047, x))
        crosstalk[n] = x - victim

        # Final path and update
        e = ((x << 9) - int(np.dot(coef, line)) + 256) >> 9
        e = max(-2048, min(2047, e - victim))
        pending.append(e * line * (1 << (16 - step)))

        # Cancelled sample
        cs = ((x << 9) - int(np.dot(history[0], line)) + 256) >> 9
        residual[n] = max(-2048, min(2047, cs)) - victim

    last = np.mean(residual[-SYMBOLS // 10:] ** 2)
    limits = int(np.sum((acc >> 16 == -32768) | (acc >> 16 == 32767)))
    power = np.mean(levels[:, 1:] ** 2)
    gain = AGGRESSORS * TAPS * power * 2.0 ** -(step + 9)
    return case, step, power, gain, np.mean(crosstalk ** 2), last, limits


def main():
    cases = [a for a in sys.argv[1:] if a in CASES] or list(CASES)
    steps = [int(a) for a in sys.argv[1:] if a.isdigit()] or list(range(0, 10))
    with Pool(4) as pool:
        results = pool.starmap(run, [(case, step) for case in cases for step in steps])

    print("%d taps, residual at cs_data in LSB^2" % TAPS)
    print("case     s  mean a^2   gain  uncancelled   last tenth  at limits  loop")
    for case, step, power, gain, uncancelled, last, limits in results:
        loop = "diverges" if limits or last > uncancelled else "converges"
        print("%-8s %-2d %8.0f %6.2f %12.1f %12.1f %10d  %s" % (case, step, power, gain, uncancelled, last, limits, loop))


if __name__ == "__main__":
    main()
