#!/usr/bin/env python3
"""Host helper checks."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import host  # noqa: E402
from model.fixed import round_shift, unpack_iq  # noqa: E402

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print(f"host_check: FAILED {text}")


def main():
    wrong = "--wrong" in sys.argv

    # Pilot signal
    print("host_check: pilot signal")
    pilot_a = host.pilot_signal(1)
    pilot_b = host.pilot_signal(2)
    check(len(pilot_a) == 256, "pilot length")
    check(pilot_a == host.pilot_signal(1), "pilot repeats from its seed")
    check(pilot_a != pilot_b, "seeds give different pilots")
    check(all(abs(i * i + q * q - 16384 ** 2) < 2 * 16384 * 2 for i, q in pilot_a), "constant envelope")

    # Farrow delay of whole samples
    print("host_check: delayed reference")
    delayed = host.delayed_reference(pilot_b, 4096)
    check(delayed[0] == (0, 0) and delayed[1:] == pilot_b[:-1], "delay of one sample")
    delayed = host.delayed_reference(pilot_b, -2 * 4096)
    check(delayed[:-2] == pilot_b[2:] and delayed[-2:] == [(0, 0), (0, 0)], "advance of two samples")

    # Gram matrix against direct sums
    print("host_check: Gram matrix at delay 0.3 samples")
    delay = round(0.3 * 4096)
    matrix, shift = host.gram_matrix(pilot_a, pilot_b, delay)
    exact = host.gram_exact(pilot_a, pilot_b, delay)
    energy_a = sum(i * i + q * q for i, q in pilot_a)
    check(exact[0][0] == (energy_a, 0), "G[0][0] is the energy of A")
    check(exact[3][3] == (energy_a, 0), "G[3][3] is the energy of A, the sum covers every lag")
    cross = [0, 0]
    b_delayed = host.delayed_reference(pilot_b, delay)
    for n in range(263):
        if 0 <= n - 2 < 256 and 0 <= n - 5 < 256:
            a_i, a_q = pilot_a[n - 2]
            b_i, b_q = b_delayed[n - 5]
            cross[0] += a_i * b_i + a_q * b_q
            cross[1] += a_i * b_q - a_q * b_i
    check(exact[2][13] == tuple(cross), "G[2][13] against a direct sum")
    check(exact[1][6] == exact[0][5], "G[k][l] depends only on l - k within one antenna")
    check(all(exact[k][l] == (exact[l][k][0], -exact[l][k][1]) for k in range(16) for l in range(16)),
          "Hermitian")

    # Gram against the estimator's correlation
    print("host_check: Gram against the estimator model's correlation")
    from model import estimator
    small_a = host.pilot_signal(3, amplitude=8000)
    small_b = host.pilot_signal(4, amplitude=8000)
    delay = -round(1.7 * 4096)
    small_gram = host.gram_exact(small_a, small_b, delay)
    references = host.shifted_references(small_a, small_b, delay)
    start = 40
    window = [(0, 0)] * 512
    for n in range(263):
        a_i, a_q = references[0][n]
        b_i, b_q = references[9][n]
        window[start + n] = (a_i - b_q, a_q + b_i)
    delayed_b, _ = estimator.delayed_reference(small_b, delay)
    measured = estimator.correlate(window, start, small_a) + estimator.correlate(window, start, delayed_b)
    for k in range(16):
        expected = (small_gram[k][0][0] - small_gram[k][9][1], small_gram[k][0][1] + small_gram[k][9][0])
        check(tuple(measured[k]) == expected, f"correlation of tap {k} equals G h")

    # Scale rule
    print(f"host_check: scale shift {shift}")
    largest = max(max(abs(i), abs(q)) for row in matrix for i, q in row)
    check(16384 <= largest <= 32767, "largest scaled component between 16384 and 32767")
    check(matrix[0][0] == (round_shift(energy_a, shift), 0), "G[0][0] rounded by the shift")
    check(max(abs(round_shift(v, shift - 1)) for row in exact for pair in row for v in pair) > 32767,
          "one shift less would overflow")

    # Gram packet order
    print("host_check: packets")
    words = host.gram_packet(5, matrix)
    check(len(words) == 257 and words[0] == 0x30000005, "Gram header")
    for index in (0, 1, 2, 7, 8, 127, 128, 200, 255):
        j = (index & 1) ^ 1 if wrong else index & 1
        row = 8 * (index >> 7) + 2 * ((index >> 1) & 3) + j
        column = (index >> 3) & 15
        check(unpack_iq(words[1 + index]) == matrix[row][column], f"Gram word {index}")
    typed = host.with_types(words)
    check(typed[0][0] == 2 and typed[-1][0] == 3 and sum(t == 3 for t, _ in typed) == 1, "packet types")

    # Other packets
    words = host.pilot_packet("B", pilot_b)
    check(words[0] == 0x20010000 and unpack_iq(words[1]) == pilot_b[0], "pilot packet")
    check(host.control_packet(3, [7, 8]) == [0x10000003, 7, 8], "control packet")
    check(host.hypothesis_packet([(2, -4096), (7, 100)]) == [0x40000002, 0x2F000, 0x70064],
          "hypothesis packet")
    for bad in (lambda: host.control_packet(15, [1, 2]), lambda: host.hypothesis_packet([]),
                lambda: host.gram_packet(8, matrix)):
        try:
            bad()
            check(False, "an invalid packet was built")
        except ValueError:
            pass

    if failures:
        print(f"host_check: FAIL, {len(failures)} checks failed")
        return 1
    print("host_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
