"""Gauss-Newton delay step against floating point, with the taps held and with a joint step."""

import random
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import signals  # noqa: E402
from model import estimator  # noqa: E402

failures = []


def check(name, condition, detail):
    print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}")
    if not condition:
        failures.append(name)


def float_model(pilot_a, pilot_b, delay):
    """Columns P and the delay derivative columns dP/dtau in floating point, from the model's Farrow."""
    columns = numpy.array(signals.columns(pilot_a, pilot_b, delay)).T
    _, slope = estimator.delayed_reference(pilot_b, delay)
    derivative = numpy.zeros((estimator.GN_LENGTH, estimator.TAPS), complex)
    for k in range(estimator.TAPS):
        for n in range(estimator.GN_LENGTH):
            m = n - k
            if 0 <= m < estimator.PILOT_LENGTH:
                derivative[n, k] = -complex(*slope[m])
    return columns, derivative


def steps(window, pilot_a, pilot_b, delay, taps, start=16):
    """Held-taps step and joint step, both in samples."""
    columns, derivative = float_model(pilot_a, pilot_b, delay)
    y = numpy.array([complex(*window[(start + n) % 512]) for n in range(estimator.GN_LENGTH)])
    x = numpy.array(taps)
    error = y - columns @ x
    slope = derivative @ x[estimator.TAPS:]
    held = (numpy.vdot(slope, error).real / numpy.vdot(slope, slope).real)
    weights = numpy.linalg.lstsq(columns, slope, rcond=None)[0]
    remainder = slope - columns @ weights
    joint = (numpy.vdot(remainder, error).real / numpy.vdot(remainder, remainder).real)
    return held, joint


def case(true_delay, seed):
    """Antenna B only, one tap of 0.8 at tap 3, delayed through the model's own Farrow, no noise.

    The Farrow delay keeps the least-squares optimum at the true delay; a windowed-sinc delay
    would move it, because the cubic interpolator is not flat near the Nyquist frequency.
    """
    rng = random.Random(seed)
    pilot_a = signals.qpsk_pilot(rng)
    pilot_b = signals.qpsk_pilot(rng)
    delayed, _ = estimator.delayed_reference(pilot_b, round(true_delay * 4096))
    window = [(0, 0)] * 512
    for n in range(estimator.GN_LENGTH):
        if 0 <= n - 3 < estimator.PILOT_LENGTH:
            value = 0.8 * complex(*delayed[n - 3])
            window[16 + n] = (round(value.real), round(value.imag))
    return pilot_a, pilot_b, window


print("checking the Gauss-Newton step: antenna B only, one tap, delay off the grid point")
for true_delay in (0.2, -0.2):
    pilot_a, pilot_b, window = case(true_delay, 11)
    gram = {0: signals.gram_matrix(pilot_a, pilot_b, 0)}
    regs = signals.default_regs(GN_STEPS=1)
    trace = []
    result = estimator.estimate(window, {"A": pilot_a, "B": pilot_b}, gram, 1, [(0, 0)], regs, trace)
    fixed_step = result["delay"] / 4096
    taps = [complex(*value) * 2.0 ** -estimator.TAP_FRACTION for value in result["taps"]]
    held, joint = steps(window, pilot_a, pilot_b, 0, taps)
    check(f"held-taps step, true delay {true_delay}", abs(fixed_step - held) < 2 / 4096,
          f"fixed point {fixed_step:+.5f}, floating point {held:+.5f} samples")

    # Joint steps in floating point, re-solving the taps at each new delay
    delay = 0.0
    for _ in range(2):
        taps = signals.least_squares(window, 16, pilot_a, pilot_b, round(delay * 4096))
        _, joint = steps(window, pilot_a, pilot_b, round(delay * 4096), taps)
        delay += max(-0.25, min(0.25, joint))
    print(f"  true delay {true_delay:+.3f}: the plan's step reaches {fixed_step:+.5f}, "
          f"two joint steps reach {delay:+.5f}")

if failures:
    print(f"GAUSS-NEWTON CHECKS FAIL: {', '.join(failures)}")
    sys.exit(1)
print("GAUSS-NEWTON CHECKS PASS")
