"""Refined delay against the true delay, antenna B only, delay off the grid point."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import signals  # noqa: E402
from model import estimator  # noqa: E402

# A refinement that works lands well inside a tenth of the 0.2-sample offset
TOLERANCE = 0.02

failures = []
print("checking delay refinement: antenna B only, one tap of 0.8, no noise, one joint step")
for true_delay in (0.2, -0.2):

    # Build the window through the model's own Farrow
    rng = random.Random(11)
    pilot_a = signals.qpsk_pilot(rng)
    pilot_b = signals.qpsk_pilot(rng)
    delayed, _ = estimator.delayed_reference(pilot_b, round(true_delay * 4096))
    window = [(0, 0)] * 512
    for n in range(estimator.GN_LENGTH):
        if 0 <= n - 3 < estimator.PILOT_LENGTH:
            value = 0.8 * complex(*delayed[n - 3])
            window[16 + n] = (round(value.real), round(value.imag))

    # Estimate from the grid point at zero delay
    gram = {0: signals.gram_matrix(pilot_a, pilot_b, 0)}
    regs = signals.default_regs(GN_STEPS=1)
    result = estimator.estimate(window, {"A": pilot_a, "B": pilot_b}, gram, 1, [(0, 0)], regs, [])
    refined = result["delay"] / 4096
    error = refined - true_delay
    passed = abs(error) <= TOLERANCE
    print(f"{'PASS' if passed else 'FAIL'} true delay {true_delay:+.3f}: refined {refined:+.5f}, "
          f"error {error:+.5f} samples, {result['gn_steps']} steps")
    if not passed:
        failures.append(f"{true_delay:+.3f}")

if failures:
    print(f"DELAY REFINEMENT FAIL: {', '.join(failures)}")
    sys.exit(1)
print("DELAY REFINEMENT PASS")
