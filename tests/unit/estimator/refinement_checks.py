"""Joint delay refinement checks."""

import argparse
import inspect
import random
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import joint_step_study as study  # noqa: E402
import signals  # noqa: E402
from model import estimator  # noqa: E402

UNIT = 1 << estimator.DELAY_FRACTION

# Hypothesis off the Farrow's whole-sample knots
HYPOTHESIS = 0.1
INSIDE = 0.025

# One step from within 0.025 sample lands within 0.0025 in floating point
DELAY_TOLERANCE = 0.004
TAP_TOLERANCE = 0.01

# Noise 200 moves the least-squares delay by up to 0.012 sample
NOISY_OFFSET = 0.03
NOISY_DELAY_TOLERANCE = 0.02

failures = []
checked = []


def check(name, condition, detail):
    print(f"{'PASS' if condition else 'FAIL'} {name}: {detail}", flush=True)
    checked.append(name)
    if not condition:
        failures.append(name)


def flip_tap_sign():
    """Replace the model's tap correction by one with the sign of z dtau reversed."""
    source = inspect.getsource(estimator.correct_taps)
    flipped = source.replace("- z[part] * change", "+ z[part] * change")
    if flipped == source:
        raise SystemExit("refinement checks: the tap correction to flip was not found in the model")
    exec(compile(flipped, "<flipped tap correction>", "exec"), estimator.__dict__)
    print("tap correction sign flipped: x' = x + z dtau")


def run(case, hypothesis, steps=1, **registers):
    """Estimate from one hypothesis on grid point 0, its Gram taken at the hypothesis delay."""
    pilot_a, pilot_b, window, _ = case
    delay = round(hypothesis * UNIT)
    gram = {0: signals.gram_matrix(pilot_a, pilot_b, delay)}
    regs = signals.default_regs(GN_STEPS=steps, **registers)
    trace = []
    result = estimator.estimate(window, {"A": pilot_a, "B": pilot_b}, gram, 1,
                                [(0, delay & 0xFFFF)], regs, trace)
    steps_trace = next(entry["gauss_newton"] for entry in trace if "gauss_newton" in entry)
    return result, steps_trace


def taps_of(result):
    return numpy.array(signals.to_float_taps(result["taps"]))


def residual(case, result):
    """Window energy of y - S x at the result's delay and taps, in LSB^2."""
    pilot_a, pilot_b, window, _ = case
    columns, _ = study.model_columns(pilot_a, pilot_b, estimator.signed(result["delay"], 16))
    error = study.observation(window) - columns @ taps_of(result)
    return numpy.vdot(error, error).real


def step_flags(result):
    names = []
    if result["flags"] & estimator.GN_SKIPPED:
        names.append("skipped")
    if result["flags"] & estimator.GN_CLAMPED:
        names.append("clamped")
    return ", ".join(names) or "none"


# Cases

def single_tap(true_delay, tap=0.8):
    rng = random.Random(11)
    pilot_a = signals.qpsk_pilot(rng)
    pilot_b = signals.qpsk_pilot(rng)
    truth = numpy.zeros(estimator.UNKNOWNS, complex)
    truth[estimator.TAPS + 3] = tap
    return pilot_a, pilot_b, study.single_tap_window(pilot_b, true_delay, tap), truth


def inside_range(offset):
    """Antenna B alone, one tap of 0.8, true delay `offset` from the hypothesis."""
    true_delay = HYPOTHESIS + offset
    name = f"one tap, start {offset:+.3f} from the true delay {true_delay:+.3f}"
    case = single_tap(true_delay)
    before, _ = run(case, HYPOTHESIS, steps=0)
    after, _ = run(case, HYPOTHESIS)
    refined = estimator.signed(after["delay"], 16) / UNIT
    check(f"{name}: delay", abs(refined - true_delay) <= DELAY_TOLERANCE and after["gn_steps"] == 1,
          f"refined {refined:+.5f}, error {refined - true_delay:+.5f} sample, "
          f"{after['gn_steps']} step, flags {step_flags(after)}")

    taps = taps_of(after)
    tap_error = numpy.abs(taps - case[3])
    start_error = numpy.abs(taps_of(before) - case[3])
    check(f"{name}: taps", tap_error.max() <= TAP_TOLERANCE,
          f"tap B3 {taps[estimator.TAPS + 3].real:+.4f}{taps[estimator.TAPS + 3].imag:+.4f}j, "
          f"largest tap error {tap_error.max():.4f} after the step, {start_error.max():.4f} before")

    energy_before = residual(case, before)
    energy_after = residual(case, after)
    check(f"{name}: residual", energy_after < energy_before,
          f"window residual {energy_before:.4g} before the step, {energy_after:.4g} after")


def noisy_two_antennas(offset, seed=29, noise=200):
    """Both antennas on 8-tap channels, noise 200, true delay `offset` from the hypothesis."""
    true_delay = HYPOTHESIS + offset
    name = (f"two antennas, seed {seed}, noise {noise}, start {offset:+.3f} from the true delay "
            f"{true_delay:+.3f}")
    case = study.channel_case(seed, true_delay, noise)
    before, _ = run(case, HYPOTHESIS, steps=0)
    after, _ = run(case, HYPOTHESIS)
    refined = estimator.signed(after["delay"], 16) / UNIT
    check(f"{name}: delay", abs(refined - true_delay) <= NOISY_DELAY_TOLERANCE and after["gn_steps"] == 1,
          f"refined {refined:+.5f}, error {refined - true_delay:+.5f} sample, "
          f"{after['gn_steps']} step, flags {step_flags(after)}")

    error_before = numpy.linalg.norm(taps_of(before) - case[3])
    error_after = numpy.linalg.norm(taps_of(after) - case[3])
    check(f"{name}: taps", error_after < error_before,
          f"tap error norm {error_before:.4f} before the step, {error_after:.4f} after")

    energy_before = residual(case, before)
    energy_after = residual(case, after)
    check(f"{name}: residual", energy_after < energy_before,
          f"window residual {energy_before:.4g} before the step, {energy_after:.4g} after")


def clamped(offset, grid_step=0x0080):
    """A step longer than half the grid step stops at exactly half of it."""
    true_delay = HYPOTHESIS + offset
    name = f"clamp, start {offset:+.3f} from the true delay, grid step {grid_step / UNIT:.4f}"
    case = single_tap(true_delay)
    result, _ = run(case, HYPOTHESIS, GRID_STEP=grid_step)
    start = round(HYPOTHESIS * UNIT)
    expected = start + (grid_step // 2 if offset > 0 else -(grid_step // 2))
    delay = estimator.signed(result["delay"], 16)
    check(name, delay == expected and result["flags"] & estimator.GN_CLAMPED
          and not result["flags"] & estimator.GN_SKIPPED,
          f"delay {delay} against {expected} (1/{UNIT} sample), flags {step_flags(result)}")


def floored(name, case, **registers):
    """A skipped step leaves the hypothesis's delay and taps as they were."""
    before, _ = run(case, HYPOTHESIS, steps=0)
    after, steps_trace = run(case, HYPOTHESIS, **registers)
    record = steps_trace[0]
    unchanged = after["delay"] == before["delay"] and after["taps"] == before["taps"]
    check(name, bool(after["flags"] & estimator.GN_SKIPPED) and after["gn_steps"] == 0 and unchanged
          and record["remaining"] <= record["floor"],
          f"E' {record['remaining']} against floor {record['floor']}, E {record['energy']}, "
          f"flags {step_flags(after)}, {after['gn_steps']} steps, "
          f"delay and taps {'unchanged' if unchanged else 'CHANGED'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flip-tap-sign", action="store_true",
                        help="run the checks on a model whose tap correction has the wrong sign")
    arguments = parser.parse_args()
    if arguments.flip_tap_sign:
        flip_tap_sign()

    # Inside the capture range
    print(f"checking the joint delay step inside the capture range, hypothesis at {HYPOTHESIS} sample")
    for offset in (INSIDE, -INSIDE, INSIDE / 2, -INSIDE / 2):
        inside_range(offset)

    # Noisy two-antenna case
    print("checking the joint delay step with both antennas and noise")
    for seed in (23, 29):
        for offset in (NOISY_OFFSET, -NOISY_OFFSET):
            noisy_two_antennas(offset, seed)

    # Clamp
    print("checking the clamp to half a grid step")
    for offset in (0.05, -0.05):
        clamped(offset)

    # Floor
    print("checking the floor on E'")
    floored("floor from GN_FLOOR, one tap of 0.2", single_tap(HYPOTHESIS + INSIDE, 0.2),
            GN_FLOOR=0xFFFFFFFF)
    shift = estimator.FLOOR_SHIFT
    estimator.FLOOR_SHIFT = 0
    floored("floor from E with the shift set to 0, one tap of 0.8", single_tap(HYPOTHESIS + INSIDE))
    estimator.FLOOR_SHIFT = shift

    if failures:
        print(f"REFINEMENT CHECKS FAIL: {len(failures)} of {len(checked)} failed: {'; '.join(failures)}")
        sys.exit(1)
    print(f"REFINEMENT CHECKS PASS: {len(checked)} checks")


if __name__ == "__main__":
    main()
