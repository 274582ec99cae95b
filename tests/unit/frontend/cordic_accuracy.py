#!/usr/bin/env python3
"""Derotator model against the exact rotation: largest error in LSB over a sweep."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))

from model.frontend import derotate, ideal  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--count', type=int, default=200000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--limit', type=float, default=0.55, help='largest error allowed, LSB')
    args = parser.parse_args()

    random.seed(args.seed)
    worst = 0.0
    worst_case = None
    total = [0.0, 0.0]
    for index in range(args.count):
        if index % 4 == 0:
            sample = (random.choice((-32768, 32767)), random.choice((-32768, 32767)))
        else:
            sample = (random.randint(-32768, 32767), random.randint(-32768, 32767))
        phase = random.randrange(1 << 24)
        result = derotate(sample, phase)
        exact = [max(-32768.0, min(32767.0, value)) for value in ideal(sample, phase)]
        error = max(abs(result[0] - exact[0]), abs(result[1] - exact[1]))
        total[0] += result[0] - exact[0]
        total[1] += result[1] - exact[1]
        if error > worst:
            worst = error
            worst_case = (sample, phase, result)
        if (index + 1) % 50000 == 0:
            print('cordic_accuracy: %d samples, largest error %.4f LSB' % (index + 1, worst), flush=True)
    print('cordic_accuracy: mean error I %.4f Q %.4f LSB' % (total[0] / args.count, total[1] / args.count))
    print('cordic_accuracy: largest error %.4f LSB at sample %s phase 0x%06x' % (worst, worst_case[0], worst_case[1]))
    if worst > args.limit:
        print('FAIL above the limit of %.3f LSB' % args.limit)
        return 1
    print('PASS within %.3f LSB' % args.limit)
    return 0


if __name__ == '__main__':
    sys.exit(main())
