#!/usr/bin/env python3
"""Farrow interpolation error against exact cubic Lagrange interpolation."""
import itertools
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.farrow import farrow_component  # noqa: E402

LIMIT_Y = Fraction(51, 100)
LIMIT_DY = Fraction(52, 100)
RANDOM_COUNT = 150000


def exact(samples, mu):
    m = Fraction(mu, 4096)
    weights = [-m * (m - 1) * (m - 2) / 6, (m + 1) * (m - 1) * (m - 2) / 2,
               -(m + 1) * m * (m - 2) / 2, (m + 1) * m * (m - 1) / 6]
    slopes = [-(3 * m * m - 6 * m + 2) / 6, (3 * m * m - 4 * m - 1) / 2,
              -(3 * m * m - 2 * m - 2) / 2, (3 * m * m - 1) / 6]
    y = sum(w * x for w, x in zip(weights, samples))
    dy = sum(s * x for s, x in zip(slopes, samples))
    return y, dy


def main():
    limit_y = Fraction(sys.argv[1]) if len(sys.argv) > 1 else LIMIT_Y
    rng = random.Random(7)
    worst = [Fraction(0), Fraction(0)]
    squares = [Fraction(0), Fraction(0)]
    counted = [0, 0]

    # Build the input set
    cases = [(corner, mu) for corner in itertools.product([-32768, 32767], repeat=4)
             for mu in range(0, 4096, 3)]
    cases += [([rng.randrange(-32768, 32768) for _ in range(4)], rng.randrange(4096))
              for _ in range(RANDOM_COUNT)]
    print(f"farrow_error: {len(cases)} inputs, full-scale corners first")

    # Compare outputs that need no saturation
    for number, (samples, mu) in enumerate(cases):
        results = farrow_component(*samples, mu)
        for k, ideal in enumerate(exact(samples, mu)):
            if -32768 <= ideal <= 32767:
                error = abs(results[k] - ideal)
                worst[k] = max(worst[k], error)
                squares[k] += error * error
                counted[k] += 1
        if number % 50000 == 49999:
            print(f"farrow_error: {number + 1} inputs done")

    failed = False
    for k, (name, limit) in enumerate((("y", limit_y), ("dy", LIMIT_DY))):
        rms = float(squares[k] / counted[k]) ** 0.5
        print(f"farrow_error: {name} max {float(worst[k]):.4f} LSB, rms {rms:.4f} LSB "
              f"over {counted[k]} outputs, limit {float(limit):.4f}")
        if counted[k] < 100000 or worst[k] > limit:
            failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
