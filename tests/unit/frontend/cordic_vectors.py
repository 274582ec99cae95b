#!/usr/bin/env python3
"""CORDIC derotator test vectors from the front-end model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))

from model.fixed import pack_iq  # noqa: E402
from model.frontend import derotate  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--count', type=int, default=20000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', type=int, default=-1,
                        help='flip bit 0 of this vector to show the bench can fail')
    parser.add_argument('output')
    args = parser.parse_args()

    random.seed(args.seed)
    edges = [-32768, -32767, -1, 0, 1, 32767]
    boundaries = []
    for octant in range(8):
        for delta in (-1, 0, 1):
            boundaries.append(((octant << 21) + delta) & 0xFFFFFF)

    vectors = []
    for sample_i in edges:
        for sample_q in edges:
            for phase in boundaries:
                vectors.append(((sample_i, sample_q), phase))
    while len(vectors) < args.count:
        sample = (random.randint(-32768, 32767), random.randint(-32768, 32767))
        vectors.append((sample, random.randrange(1 << 24)))

    with open(args.output, 'w') as handle:
        for index, (sample, phase) in enumerate(vectors):
            expected = pack_iq(*derotate(sample, phase))
            if index == args.corrupt:
                expected ^= 1
            handle.write('1%08x%06x%08x\n' % (pack_iq(*sample), phase, expected))
    print('wrote %d vectors to %s' % (len(vectors), args.output))


if __name__ == '__main__':
    main()
