"""Joint Gauss-Newton step of the fixed-point model against floating point.

Both start from the fixed-point solve's taps, so the comparison covers the three passes and the
solve of G z = c, not the accuracy of the hypothesis solve.
"""

import argparse
import random
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import signals  # noqa: E402
from model import estimator  # noqa: E402

# Fixed point against floating point: 8 delay LSBs, and a tap within 0.01
# The tap bound allows for the solve of G z = c at a half-sample grid point, where 16 fixed-point
# iterations leave the same error in z as in the hypothesis taps.
STEP_TOLERANCE = 8 / 4096
TAP_TOLERANCE = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--wrong", action="store_true", help="flip the sign of the floating-point tap update")
args = parser.parse_args()

failures = []


def check(name, condition, detail):
    print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}")
    if not condition:
        failures.append(name)


def float_step(window, pilot_a, pilot_b, delay, x, start=16):
    """One exact joint step from taps `x` at `delay` (12 fraction bits)."""
    columns = numpy.array(signals.columns(pilot_a, pilot_b, delay)).T
    _, slope = estimator.delayed_reference(pilot_b, delay)

    # D = dm/dtau; the Farrow slope is a time derivative, so the delay derivative is its negative
    derivative = numpy.zeros((estimator.GN_LENGTH, estimator.TAPS), complex)
    for k in range(estimator.TAPS):
        for n in range(estimator.GN_LENGTH):
            if 0 <= n - k < estimator.PILOT_LENGTH:
                derivative[n, k] = -complex(*slope[n - k])

    y = numpy.array([complex(*window[(start + n) % 512]) for n in range(estimator.GN_LENGTH)])
    x = numpy.array(x)
    error = y - columns @ x
    d = derivative @ x[estimator.TAPS:]
    z = numpy.linalg.lstsq(columns, d, rcond=None)[0]
    remainder = d - columns @ z
    step = numpy.vdot(remainder, error).real / numpy.vdot(remainder, remainder).real
    sign = 1 if args.wrong else -1
    return step, x + sign * z * step


def residual(window, pilot_a, pilot_b, delay, taps, start=16):
    """Window residual energy of the model at `delay` with the given float taps."""
    columns = numpy.array(signals.columns(pilot_a, pilot_b, delay)).T
    y = numpy.array([complex(*window[(start + n) % 512]) for n in range(estimator.GN_LENGTH)])
    error = y - columns @ numpy.array(taps)
    return numpy.vdot(error, error).real


def case(true_delay, seed, gain=0.8, tap=3):
    """Antenna B only, one tap, delayed through the model's own Farrow, no noise."""
    rng = random.Random(seed)
    pilot_a = signals.qpsk_pilot(rng)
    pilot_b = signals.qpsk_pilot(rng)
    delayed, _ = estimator.delayed_reference(pilot_b, round(true_delay * 4096))
    window = [(0, 0)] * 512
    for n in range(estimator.GN_LENGTH):
        if 0 <= n - tap < estimator.PILOT_LENGTH:
            value = gain * complex(*delayed[n - tap])
            window[16 + n] = (round(value.real), round(value.imag))
    return pilot_a, pilot_b, window


print("checking the joint Gauss-Newton step: antenna B only, one tap of 0.8 at tap 3, no noise")
for grid_delay in (0, 2048):
    for true_delay in (0.05, -0.05, 0.1, -0.1, 0.2, -0.2):
        pilot_a, pilot_b, window = case(true_delay + grid_delay / 4096, 11)
        gram = {0: signals.gram_matrix(pilot_a, pilot_b, grid_delay)}
        regs = signals.default_regs(GN_STEPS=1)
        trace = []
        result = estimator.estimate(window, {"A": pilot_a, "B": pilot_b}, gram, 1, [(0, grid_delay)], regs, trace)
        start_taps = signals.to_float_taps(trace[0]["result"]["x"])
        fixed_step = (estimator.signed(result["delay"], 16) - grid_delay) / 4096
        fixed_taps = signals.to_float_taps(result["taps"])
        step, float_taps = float_step(window, pilot_a, pilot_b, grid_delay, start_taps)
        tap_error = max(abs(a - b) for a, b in zip(fixed_taps, float_taps))
        name = f"grid {grid_delay / 4096:.1f}, true delay {true_delay:+.2f} off"
        check(f"{name}, step", abs(fixed_step - step) <= STEP_TOLERANCE,
              f"fixed point {fixed_step:+.5f}, floating point {step:+.5f} samples")
        check(f"{name}, taps", tap_error <= TAP_TOLERANCE,
              f"largest difference {tap_error:.5f}, tap 3 of antenna B {fixed_taps[11].real:.4f} "
              f"(floating point {float_taps[11].real:.4f}, true 0.8)")

        # Window residual after the step, fixed point against floating point
        before = residual(window, pilot_a, pilot_b, grid_delay, start_taps)
        fixed_after = residual(window, pilot_a, pilot_b, result["delay"], fixed_taps)
        float_after = residual(window, pilot_a, pilot_b, grid_delay + round(step * 4096), float_taps)
        check(f"{name}, residual", 0.5 * float_after <= fixed_after <= 2 * float_after + 1000,
              f"{before:.4g} before the step, {fixed_after:.4g} after it, floating point {float_after:.4g}")

if failures:
    print(f"GAUSS-NEWTON CHECKS FAIL: {', '.join(failures)}")
    sys.exit(1)
print("GAUSS-NEWTON CHECKS PASS")
