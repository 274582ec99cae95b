#!/usr/bin/env python3
"""Result packer test vectors."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.result import pack  # noqa: E402

PACKETS = 200
ROWS = 39


def random_tap(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return (1 << 17) - 1
    if choice == 1:
        return -(1 << 17)
    return rng.randrange(-(1 << 17), 1 << 17)


def random_fields(rng, number):
    flags = rng.getrandbits(16)
    if number % 7 != 3:
        flags &= ~(1 << 7)
    return {
        "seq": number,
        "skipped": rng.getrandbits(8),
        "best_hyp": rng.randrange(12),
        "hyp_count": rng.randrange(13),
        "delay": rng.randrange(-(1 << 15), 1 << 15),
        "flags": flags,
        "best_iters": rng.randrange(17),
        "gn_steps": rng.randrange(3),
        "cost": rng.getrandbits(40),
        "iter_counts": [rng.randrange(17) for _ in range(12)],
    }


def port_rows(fields, taps):
    iterations = 0
    for hypothesis, count in enumerate(fields["iter_counts"]):
        iterations |= count << (5 * hypothesis)
    rows = [
        (fields["seq"] << 48) | (fields["skipped"] << 40) | (fields["best_hyp"] << 36)
        | (fields["hyp_count"] << 32) | ((fields["delay"] & 0xFFFF) << 16) | fields["flags"],
        (fields["best_iters"] << 2) | fields["gn_steps"],
        fields["cost"],
        iterations,
    ]
    rows += [((i & 0x3FFFF) << 18) | (q & 0x3FFFF) for i, q in taps]
    return rows


def main():
    output = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    lines = []
    for number in range(PACKETS):
        fields = random_fields(rng, number)
        taps = [(random_tap(rng), random_tap(rng)) for _ in range(16)]
        rows = port_rows(fields, taps) + pack(fields, taps)
        assert len(rows) == ROWS
        lines += [f"{row:032x}" for row in rows]
    output.write_text("\n".join(lines) + "\n")
    print(f"result_vectors: {PACKETS} packets written to {output}")


if __name__ == "__main__":
    main()
