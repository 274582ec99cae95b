"""Host-side configuration and test signal helpers."""

import math
import random

from model.farrow import farrow
from model.fixed import pack_iq, round_shift, sat

PILOT_LENGTH = 256
TAPS = 8
UNKNOWNS = 2 * TAPS
SPAN = PILOT_LENGTH + TAPS - 1

KIND_CONTROL = 1
KIND_PILOT = 2
KIND_GRAM = 3
KIND_HYPOTHESES = 4

TYPE_WORD = 2
TYPE_LAST = 3


def delayed_reference(pilot, delay):
    """Return the reference delayed by `delay` samples (signed, 12 fraction bits) through the Farrow."""
    shift = -delay
    whole = shift >> 12
    mu = shift & 0xFFF

    def sample(index):
        if 0 <= index < len(pilot):
            return pilot[index]
        return (0, 0)

    delayed = []
    for m in range(len(pilot)):
        n = m + whole
        y, _ = farrow(sample(n - 1), sample(n), sample(n + 1), sample(n + 2), mu)
        delayed.append(y)
    return delayed


def shifted_references(pilot_a, pilot_b, delay):
    """Return r_k[n] for k = 0 to 15 and n = 0 to 262, every n where some r_k can be nonzero."""
    delayed_b = delayed_reference(pilot_b, delay)
    references = []
    for k in range(UNKNOWNS):
        source = pilot_a if k < TAPS else delayed_b
        lag = k % TAPS
        references.append([source[n - lag] if 0 <= n - lag < PILOT_LENGTH else (0, 0)
                           for n in range(SPAN)])
    return references


def gram_exact(pilot_a, pilot_b, delay):
    """Return the unscaled Gram matrix G[k][l] = sum over n of conj(r_k[n]) r_l[n]."""
    references = shifted_references(pilot_a, pilot_b, delay)
    matrix = [[None] * UNKNOWNS for _ in range(UNKNOWNS)]
    for k in range(UNKNOWNS):
        for l in range(k, UNKNOWNS):
            real = 0
            imaginary = 0
            for (a_i, a_q), (b_i, b_q) in zip(references[k], references[l]):
                real += a_i * b_i + a_q * b_q
                imaginary += a_i * b_q - a_q * b_i
            matrix[k][l] = (real, imaginary)
            matrix[l][k] = (real, -imaginary)
    return matrix


def gram_shift(matrix):
    """Return the smallest shift that brings every component into 16 bits after rounding."""
    largest = max(max(abs(i), abs(q)) for row in matrix for i, q in row)
    if largest == 0:
        return 0
    shift = largest.bit_length() - 15
    while max(abs(round_shift(i, shift)) for row in matrix for i, _ in row) > 32767 or \
            max(abs(round_shift(q, shift)) for row in matrix for _, q in row) > 32767:
        shift += 1
    return shift


def gram_matrix(pilot_a, pilot_b, delay):
    """Return (G, shift): the Gram matrix in Q1.15 and its scale.

    Entry G[k][l] = (i, q) holds the exact sum divided by 2^shift, rounded half away from
    zero, so the exact sum is G[k][l] * 2^shift and the Q1.15 value is the sum / 2^(shift + 15).
    The shift is the smallest that keeps every component within 16 bits, so the largest
    component (a diagonal entry) lies between 16384 and 32767.
    """
    exact = gram_exact(pilot_a, pilot_b, delay)
    shift = gram_shift(exact)
    scaled = [[(sat(round_shift(i, shift), 16), sat(round_shift(q, shift), 16)) for i, q in row]
              for row in exact]
    return scaled, shift


def with_types(words):
    """Pair packet words with their in_type: 2 for every word and 3 for the last."""
    return [(TYPE_LAST if n == len(words) - 1 else TYPE_WORD, word) for n, word in enumerate(words)]


def gram_packet(grid, matrix):
    """Return the in_data words of a Gram packet for one grid point."""
    if not 0 <= grid < 8:
        raise ValueError("grid point must be 0 to 7")
    words = [(KIND_GRAM << 28) | grid]
    for index in range(256):
        j = index & 1
        bank = (index >> 1) & 3
        column = (index >> 3) & 15
        half = index >> 7
        words.append(pack_iq(*matrix[8 * half + 2 * bank + j][column]))
    return words


def pilot_packet(antenna, samples):
    """Return the in_data words of a pilot packet; antenna is 0 or 'A', 1 or 'B'."""
    number = {"A": 0, "B": 1}.get(antenna, antenna)
    if number not in (0, 1):
        raise ValueError("antenna must be A or B")
    if len(samples) != PILOT_LENGTH:
        raise ValueError("a pilot holds 256 samples")
    return [(KIND_PILOT << 28) | (number << 16)] + [pack_iq(i, q) for i, q in samples]


def control_packet(start, values):
    """Return the in_data words of a control packet that writes registers from `start` on."""
    if not 1 <= len(values) <= 16 or start < 0 or start + len(values) - 1 > 15:
        raise ValueError("registers must lie within addresses 0 to 15")
    return [(KIND_CONTROL << 28) | start] + [value & 0xFFFFFFFF for value in values]


def hypothesis_packet(entries):
    """Return the in_data words of a hypothesis packet from (grid, delay) pairs."""
    if not 1 <= len(entries) <= 12:
        raise ValueError("a table holds 1 to 12 hypotheses")
    words = [(KIND_HYPOTHESES << 28) | len(entries)]
    for grid, delay in entries:
        if not 0 <= grid < 8:
            raise ValueError("grid point must be 0 to 7")
        words.append((grid << 16) | (delay & 0xFFFF))
    return words


def pilot_signal(seed, amplitude=16384, bits=128):
    """Return a pseudo-random constant-envelope pilot at two samples per bit.

    Each bit turns the phase by a quarter turn, plus or minus, in two equal steps, which gives
    a QPSK-like trajectory. The same seed gives the same samples.
    """
    generator = random.Random(seed)
    phase = 0.0
    samples = []
    for _ in range(bits):
        step = math.pi / 4 if generator.getrandbits(1) else -math.pi / 4
        for _ in range(2):
            phase += step
            samples.append((sat(_round(amplitude * math.cos(phase)), 16),
                            sat(_round(amplitude * math.sin(phase)), 16)))
    return samples


def _round(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)
