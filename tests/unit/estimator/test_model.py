"""Estimator model checks against floating point."""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import signals  # noqa: E402
from model import estimator  # noqa: E402

failures = []


def check(name, condition, detail):
    print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}")
    if not condition:
        failures.append(name)


# Reciprocal accuracy
def reciprocal_error():
    rng = random.Random(5)
    worst = 0.0
    values = [1, 2, 3, 32767, 32768, 65535, 65536, (1 << 46) - 1]
    values += [rng.randrange(1, 1 << rng.randrange(1, 47)) for _ in range(20000)]
    for value in values:
        recip, exponent = estimator.reciprocal(value)
        approx = recip * 2.0 ** -(16 + exponent)
        worst = max(worst, abs(approx * value - 1.0))
    return worst


print("checking the reciprocal")
worst = reciprocal_error()
check("reciprocal", worst < 2 ** -13, f"largest relative error {worst:.2e} (bound 2^-13 = {2 ** -13:.2e})")
zero = estimator.reciprocal(0)
check("reciprocal of zero", zero == ((1 << 17) - 1, 0), f"gives {zero}")


# Solve against least squares
def realistic(seed, noise):
    rng = random.Random(seed)
    pilot_a = signals.qpsk_pilot(rng)
    pilot_b = signals.qpsk_pilot(rng)
    taps_a = signals.random_channel(rng)
    taps_b = signals.random_channel(rng)
    window = signals.received_window(rng, pilot_a, pilot_b, taps_a, taps_b, 0.3, 16, noise)
    regs = signals.default_regs(GN_STEPS=0)
    gram = {0: signals.gram_matrix(pilot_a, pilot_b, 0)}
    result = estimator.estimate(window, {"A": pilot_a, "B": pilot_b}, gram, 1, [(0, 0)], regs)
    exact = signals.least_squares(window, 16, pilot_a, pilot_b, 0)
    taps = signals.to_float_taps(result["taps"])
    error = max(abs(a - b) for a, b in zip(taps, exact))
    largest = max(abs(v) for v in exact)

    # Cost against x.b in floating point
    columns = signals.columns(pilot_a, pilot_b, 0)
    y = [complex(*window[(16 + n) % 512]) for n in range(estimator.GN_LENGTH)]
    right = [sum(a.conjugate() * v for a, v in zip(column, y)) for column in columns]
    cost_float = sum((t.conjugate() * v).real for t, v in zip(exact, right))
    cost_float *= 2.0 ** (estimator.TAP_FRACTION - regs["B_SHIFT"])
    return error, largest, result, cost_float


print("checking the solve against floating-point least squares")
for seed, noise in ((1, 200), (2, 200), (3, 200), (4, 50), (5, 800)):
    error, largest, result, cost_float = realistic(seed, noise)
    cost_error = abs(result["cost"] - cost_float) / cost_float
    check(f"solve seed {seed} noise {noise}", error < 0.01,
          f"largest tap error {error:.5f} for taps up to {largest:.3f}, "
          f"{result['best_iters']} iterations, cost {result['cost']} against {cost_float:.0f} "
          f"({cost_error:.2e})")
    check(f"cost seed {seed}", cost_error < 0.01, f"relative cost error {cost_error:.2e}")

if failures:
    print(f"MODEL CHECKS FAIL: {', '.join(failures)}")
    sys.exit(1)
print("MODEL CHECKS PASS")
