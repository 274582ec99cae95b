"""Estimator test signals."""

import math
import random

from model import estimator
from model.fixed import sat

AMPLITUDE = 8192
GRAM_SHIFT = 36
DEFAULT_B_SHIFT = GRAM_SHIFT - estimator.TAP_FRACTION


def qpsk_pilot(rng, amplitude=AMPLITUDE, bits=128):
    """Random QPSK symbol per bit, two samples per bit."""
    samples = []
    for _ in range(bits):
        symbol = (rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))
        samples += [symbol, symbol]
    return samples


def random_channel(rng, scale=0.5, centre=None):
    """Eight complex taps with a decaying profile, as floats."""
    taps = []
    for k in range(estimator.TAPS):
        weight = scale * math.exp(-0.5 * k) if centre is None else (scale if k == centre else 0.0)
        taps.append(complex(rng.gauss(0, weight), rng.gauss(0, weight)) if centre is None
                    else complex(weight, 0.0))
    return taps


def fractional_delay(reference, delay, length):
    """Reference delayed by a real number of samples, windowed sinc interpolation."""
    out = []
    half = 16
    for n in range(length):
        position = n - delay
        total = 0j
        base = math.floor(position)
        for m in range(base - half, base + half + 1):
            if 0 <= m < len(reference):
                t = position - m
                sinc = 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
                window = 0.5 + 0.5 * math.cos(math.pi * t / (half + 1))
                total += complex(*reference[m]) * sinc * window
        out.append(total)
    return out


def received_window(rng, pilot_a, pilot_b, taps_a, taps_b, delay, start, noise, length=512):
    """Captured window: pilot at `start`, both antennas through their channels, complex noise."""
    span = estimator.GN_LENGTH
    delayed_b = fractional_delay(pilot_b, delay, span)
    window = []
    for n in range(length):
        j = n - start
        value = 0j
        if 0 <= j < span:
            for k in range(estimator.TAPS):
                if 0 <= j - k < len(pilot_a):
                    value += taps_a[k] * complex(*pilot_a[j - k])
                if 0 <= j - k:
                    value += taps_b[k] * delayed_b[j - k]
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        window.append((sat(round(value.real), 16), sat(round(value.imag), 16)))
    return window


def columns(pilot_a, pilot_b, delay):
    """The 16 shifted references as float columns over the 263 model samples."""
    delayed, _ = estimator.delayed_reference(pilot_b, delay)
    result = []
    for reference in (pilot_a, delayed):
        for k in range(estimator.TAPS):
            column = []
            for n in range(estimator.GN_LENGTH):
                m = n - k
                column.append(complex(*reference[m]) if 0 <= m < estimator.PILOT_LENGTH else 0j)
            result.append(column)
    return result


def gram_matrix(pilot_a, pilot_b, delay, shift=GRAM_SHIFT):
    """Q1.15 Gram matrix, G[k][l] = sum conj(P[n][k]) P[n][l] * 2^(15 - shift)."""
    cols = columns(pilot_a, pilot_b, delay)
    scale = 2.0 ** (15 - shift)
    gram = []
    for k in range(estimator.UNKNOWNS):
        row = []
        for l in range(estimator.UNKNOWNS):
            value = sum(a.conjugate() * b for a, b in zip(cols[k], cols[l])) * scale
            row.append((sat(round(value.real), 16), sat(round(value.imag), 16)))
        gram.append(row)
    return gram


def solve_complex(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    a = [list(row) + [vector[i]] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(a[r][col]))
        a[col], a[pivot] = a[pivot], a[col]
        for r in range(size):
            if r != col and a[r][col] != 0:
                factor = a[r][col] / a[col][col]
                for c in range(col, size + 1):
                    a[r][c] -= factor * a[col][c]
    return [a[i][size] / a[i][i] for i in range(size)]


def least_squares(window, start, pilot_a, pilot_b, delay):
    """Float least-squares taps for the hypothesis delay, in tap units."""
    cols = columns(pilot_a, pilot_b, delay)
    y = [complex(*window[(start + n) % estimator.WINDOW]) for n in range(estimator.GN_LENGTH)]
    normal = [[sum(a.conjugate() * b for a, b in zip(cols[k], cols[l])) for l in range(16)]
              for k in range(16)]
    right = [sum(a.conjugate() * v for a, v in zip(cols[k], y)) for k in range(16)]
    return solve_complex(normal, right)


def default_regs(**changes):
    regs = {"PILOT_START": 16, "THRESH": 1, "MAX_ITER": 16, "B_SHIFT": DEFAULT_B_SHIFT,
            "GN_STEPS": 2, "GN_FLOOR": 1, "GRID_STEP": 0x0800, "CAPTURE_LEN": 320}
    regs.update(changes)
    return regs


def to_float_taps(taps):
    scale = 2.0 ** -estimator.TAP_FRACTION
    return [complex(i, q) * scale for i, q in taps]
