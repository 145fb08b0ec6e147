#!/usr/bin/env python3
"""Residual error of one victim's adaptation loop against the step exponent.

Integer model of the update and of the 10-symbol adaptation delay at full
rate, three aggressors of TAPS taps each, decisions all correct. Prints the
mean square error per tenth of the run, in dB of LSB squared.
"""
import sys

import numpy as np

TAPS = 24
DELAY = 10
NOISE_LSB = 2.0


def run(step, symbols, seed=1):
    rng = np.random.default_rng(seed)
    total = 3 * TAPS

    # Crosstalk of the three aggressors, decaying over the taps
    k = np.arange(TAPS)
    channel = np.concatenate([0.04 * np.exp(-k / 4.0) * rng.choice([-1, 1], TAPS) for _ in range(3)])
    levels = 2 * rng.integers(0, 16, size=(symbols + total, 4)) - 15

    acc = np.zeros(total, dtype=np.int64)
    pending = []
    errors = np.zeros(symbols)
    for m in range(symbols):
        line = np.concatenate([levels[m + TAPS - 1 - k, p] for p in (1, 2, 3)])
        victim = 64 * levels[m + total, 0]
        x = victim + np.round(np.dot(channel, 64 * line) + rng.normal(0, NOISE_LSB))
        x = int(np.clip(x, -2048, 2047))

        estimate = int(np.dot(acc >> 16, line))
        residual = (x << 9) - estimate
        e = max(-2048, min(2047, ((residual + 256) >> 9) - victim))
        errors[m] = e

        # The update lands DELAY symbols later
        pending.append(e * line * (1 << (16 - step)))
        if len(pending) > DELAY:
            acc = np.clip(acc + pending.pop(0), -2**31, 2**31 - 1)
    return errors


def main():
    steps = [int(a) for a in sys.argv[1:]] or list(range(0, 9))
    print("s    mean square error per tenth of the run (dB)")
    for step in steps:
        errors = run(step, 20000 if step < 6 else 60000)
        tenth = len(errors) // 10
        powers = [np.mean(errors[i * tenth:(i + 1) * tenth] ** 2) for i in range(10)]
        print("%-4d %s" % (step, " ".join("%5.1f" % (10 * np.log10(max(p, 1e-3))) for p in powers)), flush=True)


if __name__ == "__main__":
    main()
