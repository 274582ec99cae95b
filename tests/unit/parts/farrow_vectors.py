#!/usr/bin/env python3
"""Farrow interpolator test vectors."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.farrow import farrow  # noqa: E402
from model.fixed import pack_iq  # noqa: E402

COUNT = 20000
FULL_SCALE = (-32768, 32767)


def random_sample(rng, kind):
    if kind == 0:
        return rng.choice(FULL_SCALE), rng.choice(FULL_SCALE)
    if kind == 1:
        return rng.randrange(-512, 512), rng.randrange(-512, 512)
    return rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)


def random_mu(rng):
    if rng.randrange(4) == 0:
        return rng.choice([0, 1, 2047, 2048, 4094, 4095])
    return rng.randrange(4096)


def main():
    output = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    lines = []
    for number in range(COUNT):
        kind = number % 4
        samples = [random_sample(rng, kind) for _ in range(4)]
        mu = random_mu(rng)
        y, dy = farrow(*samples, mu)
        words = [pack_iq(*sample) for sample in samples] + [mu, pack_iq(*y), pack_iq(*dy)]
        lines.append(" ".join(f"{word:08x}" for word in words))
    output.write_text("\n".join(lines) + "\n")
    print(f"farrow_vectors: {COUNT} vectors written to {output}")


if __name__ == "__main__":
    main()
