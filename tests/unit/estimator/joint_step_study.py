"""Joint delay step in floating point."""

import argparse
import multiprocessing
import random
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import signals  # noqa: E402
from model import estimator  # noqa: E402

UNIT = 1 << estimator.DELAY_FRACTION
GRAM_SCALE = 2.0 ** (signals.GRAM_SHIFT - 15)


def to_units(delay):
    return round(delay * UNIT)


def model_columns(pilot_a, pilot_b, delay):
    """S and the delay derivative of antenna B's columns at `delay` (units of 1/4096 sample)."""
    columns = numpy.array(signals.columns(pilot_a, pilot_b, delay)).T
    _, slope = estimator.delayed_reference(pilot_b, delay)
    slope = numpy.array([complex(*value) for value in slope])
    derivative = numpy.zeros((estimator.GN_LENGTH, estimator.TAPS), complex)
    for k in range(estimator.TAPS):

        # Negate the Farrow slope, which is the derivative in time
        derivative[k:k + estimator.PILOT_LENGTH, k] = -slope
    return columns, derivative


GRAMS = {}


def gram(pilot_a, pilot_b, delay, rounded):
    """Gram matrix at `delay`, exact or as the Gram store's 16-bit entries."""
    key = (tuple(pilot_a), tuple(pilot_b), delay, rounded)
    if key not in GRAMS:
        GRAMS[key] = gram_entries(pilot_a, pilot_b, delay, rounded)
    return GRAMS[key]


def gram_entries(pilot_a, pilot_b, delay, rounded):
    if rounded:
        entries = signals.gram_matrix(pilot_a, pilot_b, delay)
        return numpy.array([[complex(*value) for value in row] for row in entries]) * GRAM_SCALE
    columns, _ = model_columns(pilot_a, pilot_b, delay)
    return columns.conj().T @ columns


def conjugate_gradient(matrix, right, iterations):
    """CG from zero, as many iterations as the solver runs."""
    x = numpy.zeros_like(right)
    r = right.copy()
    p = r.copy()
    rr = numpy.vdot(r, r).real
    for _ in range(iterations):
        if rr == 0:
            break
        gp = matrix @ p
        alpha = rr / numpy.vdot(p, gp).real
        x = x + alpha * p
        r = r - alpha * gp
        rr_new = numpy.vdot(r, r).real
        p = r + (rr_new / rr) * p
        rr = rr_new
    return x


def solver(matrix, iterations):
    if iterations is None:
        return lambda right: numpy.linalg.solve(matrix, right)
    return lambda right: conjugate_gradient(matrix, right, iterations)


def observation(window, start=16):
    return numpy.array([complex(*window[(start + n) % estimator.WINDOW])
                        for n in range(estimator.GN_LENGTH)])


def hypothesis(y, pilot_a, pilot_b, delay, matrix, iterations=None):
    """Taps and cost x.b of one hypothesis, solved with `matrix`."""
    columns, _ = model_columns(pilot_a, pilot_b, delay)
    right = columns.conj().T @ y
    x = solver(matrix, iterations)(right)
    return x, numpy.vdot(x, right).real


def joint_step(y, pilot_a, pilot_b, delay, x, matrix, iterations=None, half_grid=None):
    """One joint Gauss-Newton step from `delay` with taps `x`; the new delay in samples and more."""
    columns, derivative = model_columns(pilot_a, pilot_b, delay)
    error = y - columns @ x
    slope = derivative @ x[estimator.TAPS:]
    z = solver(matrix, iterations)(columns.conj().T @ slope)
    remainder = slope - columns @ z
    energy = numpy.vdot(slope, slope).real
    remaining = numpy.vdot(remainder, remainder).real
    change = numpy.vdot(remainder, error).real / remaining
    clamped = half_grid is not None and abs(change) > half_grid
    if clamped:
        change = half_grid if change > 0 else -half_grid
    taps = x - z * change
    residual_before = numpy.vdot(error, error).real
    columns_new, _ = model_columns(pilot_a, pilot_b, delay + to_units(change))
    error_after = y - columns_new @ taps
    return {"delay": delay / UNIT + change, "taps": taps, "energy": energy, "remaining": remaining,
            "clamped": clamped, "residual_before": residual_before,
            "residual_after": numpy.vdot(error_after, error_after).real}


# Test windows

def single_tap_window(pilot_b, true_delay, tap=0.8, position=3):
    """Antenna B alone, one tap, delayed through the model's own Farrow."""
    delayed, _ = estimator.delayed_reference(pilot_b, to_units(true_delay))
    window = [(0, 0)] * estimator.WINDOW
    for n in range(estimator.GN_LENGTH):
        if 0 <= n - position < estimator.PILOT_LENGTH:
            value = tap * complex(*delayed[n - position])
            window[16 + n] = (round(value.real), round(value.imag))
    return window


def channel_window(rng, pilot_a, pilot_b, true_delay, taps, noise):
    """Both antennas through 8-tap channels and the model's Farrow, complex noise added."""
    columns, _ = model_columns(pilot_a, pilot_b, to_units(true_delay))
    clean = columns @ numpy.array(taps)
    window = [(0, 0)] * estimator.WINDOW
    for n, value in enumerate(clean):
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        window[16 + n] = (estimator.sat(round(value.real), 16), estimator.sat(round(value.imag), 16))
    return window


def single_tap_case(seed, true_delay):
    rng = random.Random(seed)
    pilot_a = signals.qpsk_pilot(rng)
    pilot_b = signals.qpsk_pilot(rng)
    truth = numpy.zeros(estimator.UNKNOWNS, complex)
    truth[estimator.TAPS + 3] = 0.8
    return pilot_a, pilot_b, single_tap_window(pilot_b, true_delay), truth


def channel_case(seed, true_delay, noise):
    rng = random.Random(seed)
    pilot_a = signals.qpsk_pilot(rng)
    pilot_b = signals.qpsk_pilot(rng)
    truth = signals.random_channel(rng) + signals.random_channel(rng)
    window = channel_window(rng, pilot_a, pilot_b, true_delay, truth, noise)
    return pilot_a, pilot_b, window, numpy.array(truth)


def optimum(case, true_delay):
    """Delay of the least residual with the taps re-solved, searched near the true delay."""
    pilot_a, pilot_b, window, _ = case
    y = observation(window)

    def cost(delay):
        columns, _ = model_columns(pilot_a, pilot_b, delay)
        x = numpy.linalg.lstsq(columns, y, rcond=None)[0]
        return numpy.vdot(x, columns.conj().T @ y).real

    # Search coarse, then to one unit
    centre = to_units(true_delay)
    for span, step in ((0.15 * UNIT, 41), (48, 8), (8, 1)):
        candidates = range(int(centre - span), int(centre + span) + 1, step)
        centre = max(candidates, key=cost)
    return centre / UNIT


def landing(case, true_delay, start, rounded=False, iterations=None):
    """Start a hypothesis at `start` and take one joint step; return the step's result."""
    pilot_a, pilot_b, window, _ = case
    y = observation(window)
    delay = to_units(start)
    matrix = gram(pilot_a, pilot_b, delay, rounded)
    x, _ = hypothesis(y, pilot_a, pilot_b, delay, matrix, iterations)
    return joint_step(y, pilot_a, pilot_b, delay, x, matrix, iterations)


# Study parts

def sweep(name, make_case, true_delays, offsets, rounded, iterations=None):
    print(f"landing point against start offset, {name}, "
          f"{'16-bit' if rounded else 'exact'} G, "
          f"{'exact solve' if iterations is None else f'{iterations} CG iterations'}")
    print("  true    optimum   start offset   landing error   from optimum   E/E'")
    rows = []
    for true_delay in true_delays:
        case = make_case(true_delay)
        best = optimum(case, true_delay)
        for offset in offsets:
            result = landing(case, true_delay, best + offset, rounded, iterations)
            error = result["delay"] - true_delay
            ratio = result["energy"] / result["remaining"]
            rows.append((true_delay, offset, result["delay"] - best, ratio,
                         straddles(best + offset, best)))
            print(f"  {true_delay:+.3f}  {best:+.4f}   {offset:+.3f}         {error:+.5f}       "
                  f"{result['delay'] - best:+.5f}     {ratio:9.1f}", flush=True)
    return rows


def straddles(start, end):
    """Whether a whole-sample delay lies between two delays, as the Farrow's sections divide them.

    A delay of exactly n samples belongs to the section below it.
    """
    return numpy.ceil(to_units(start) / UNIT) != numpy.ceil(to_units(end) / UNIT)


def capture_range(rows, tolerance, straddling=False):
    """Widest symmetric start offset from which every step lands within `tolerance`."""
    rows = [row for row in rows if straddling or not row[4]]
    offsets = sorted({abs(row[1]) for row in rows})
    reach = 0.0
    for limit in offsets:
        if accuracy(rows, limit) > tolerance:
            break
        reach = limit
    return reach


def accuracy(rows, limit, straddling=None):
    errors = [abs(row[2]) for row in rows
              if abs(row[1]) <= limit + 1e-9 and (straddling is None or row[4] == straddling)]
    return max(errors) if errors else float("nan")


def best_hypothesis(case, true_delay, delays, rounded, half_grid, grid=None):
    """Best hypothesis by cost x.b among `delays`; its start offset and landing error.

    With `grid`, each hypothesis uses the Gram matrix of the nearest multiple of it.
    """
    pilot_a, pilot_b, window, _ = case
    y = observation(window)
    best = None
    for delay in delays:
        point = delay if grid is None else round(delay / grid) * grid
        delay = to_units(delay)
        matrix = gram(pilot_a, pilot_b, to_units(point), rounded)
        x, cost = hypothesis(y, pilot_a, pilot_b, delay, matrix)
        if best is None or cost > best[0]:
            best = (cost, delay, x, matrix)
    _, delay, x, matrix = best
    result = joint_step(y, pilot_a, pilot_b, delay, x, matrix, half_grid=half_grid)
    return delay / UNIT - true_delay, result["delay"] - true_delay


def spacing_study(name, make_case, true_delays, spacings, rounded, half_grid=0.25, grid=None):
    """Hypotheses at whole multiples of the spacing, 12 at most, against true delays between them."""
    print(f"best hypothesis and its landing, {name}, {'16-bit' if rounded else 'exact'} G"
          f"{'' if grid is None else f' of grid points every {grid} sample'}, "
          f"step clamped to {half_grid} sample")
    print("  spacing  largest start offset  best is nearest  largest landing error  "
          "landing error 95th percentile")
    summary = {}
    for spacing in spacings:
        delays = [spacing * index for index in range(-(estimator.HYPOTHESES // 2),
                                                       estimator.HYPOTHESES - estimator.HYPOTHESES // 2)
                  if abs(spacing * index) <= 0.6]
        starts = []
        landings = []
        nearest = 0
        for true_delay in true_delays:
            case = make_case(true_delay)
            start, land = best_hypothesis(case, true_delay, delays, rounded, half_grid, grid)
            starts.append(abs(start))
            landings.append(abs(land))
            nearest += abs(start) <= spacing / 2 + 1.5 / UNIT
        summary[spacing] = (max(starts), nearest, max(landings))
        print(f"  {spacing:.3f}    {max(starts):.4f}                {nearest:3d} of {len(true_delays):3d}"
              f"       {max(landings):.5f}                {numpy.percentile(landings, 95):.5f}",
              flush=True)
    return summary


def floor_study(name, make_case, true_delays, offsets):
    """E/E' over starts inside and outside the range, and how far 16-bit G moves E' and the step."""
    print(f"E, E' and the effect of 16-bit G, {name}")
    print("  true    offset   E/E' exact G   E/E' 16-bit G   E' change   step change (sample)")
    ratios = []
    for true_delay in true_delays:
        case = make_case(true_delay)
        for offset in offsets:
            exact = landing(case, true_delay, true_delay + offset, rounded=False)
            rounded = landing(case, true_delay, true_delay + offset, rounded=True)
            ratio = exact["energy"] / exact["remaining"]
            ratio_rounded = rounded["energy"] / rounded["remaining"]
            ratios += [ratio, ratio_rounded]
            print(f"  {true_delay:+.3f}  {offset:+.3f}   {ratio:10.1f}     {ratio_rounded:10.1f}     "
                  f"{rounded['remaining'] / exact['remaining'] - 1:+7.2%}    "
                  f"{rounded['delay'] - exact['delay']:+.5f}", flush=True)
    return ratios


def gram_mismatch(name, case, true_delay, offsets, mismatches):
    """One step with the Gram matrix taken at another delay than the hypothesis's."""
    print(f"Gram matrix of another delay, {name}, true delay {true_delay}")
    print("  start offset   Gram off by   landing error   residual before the step")
    pilot_a, pilot_b, window, _ = case
    y = observation(window)
    for offset in offsets:
        start = to_units(true_delay + offset)
        for mismatch in mismatches:
            matrix = gram(pilot_a, pilot_b, start + to_units(mismatch), True)
            x, _ = hypothesis(y, pilot_a, pilot_b, start, matrix)
            result = joint_step(y, pilot_a, pilot_b, start, x, matrix)
            print(f"  {offset:+.3f}         {mismatch:.3f}         {result['delay'] - true_delay:+.5f}"
                  f"        {result['residual_before']:.4g}", flush=True)


# Fixed-point model

ADVISED_DELAYS = tuple(round(0.05 * index - 0.175, 3) for index in range(8))


def fixed_point_estimate(window, pilot_a, pilot_b, delays):
    """The model's estimate, one grid point per delay with the Gram matrix of that delay, one step."""
    units = [to_units(delay) for delay in delays]
    grams = {point: signals.gram_matrix(pilot_a, pilot_b, unit) for point, unit in enumerate(units)}
    hypotheses = [(point, unit & 0xFFFF) for point, unit in enumerate(units)]
    regs = signals.default_regs(GN_STEPS=1)
    result = estimator.estimate(window, {"A": pilot_a, "B": pilot_b}, grams, (1 << len(units)) - 1,
                                hypotheses, regs)
    return delays[result["best_hyp"]], estimator.signed(result["delay"], estimator.DELAY_BITS) / UNIT


def spacing_trial(arguments):
    """Random pilots, channels, noise 200 and true delay; start and landing errors of the estimate."""
    seed, exact_delay = arguments
    rng = random.Random(seed)
    pilot_a = signals.qpsk_pilot(rng)
    pilot_b = signals.qpsk_pilot(rng)
    taps_a = signals.random_channel(rng)
    taps_b = signals.random_channel(rng)
    true_delay = to_units(rng.uniform(ADVISED_DELAYS[0], ADVISED_DELAYS[-1])) / UNIT
    if exact_delay:
        window = signals.received_window(rng, pilot_a, pilot_b, taps_a, taps_b, true_delay, 16, 200)
    else:
        window = channel_window(rng, pilot_a, pilot_b, true_delay, taps_a + taps_b, 200)
    start, refined = fixed_point_estimate(window, pilot_a, pilot_b, ADVISED_DELAYS)
    return start - true_delay, refined - true_delay


def spacing_landing(trials, workers, exact_delay):
    """Landing error by the best hypothesis's distance from the true delay, at a spacing of 0.05."""
    spacing = 0.05
    delay_kind = "exact fractional delay (windowed sinc)" if exact_delay else "delay through the model's Farrow"
    print(f"fixed-point model, eight hypotheses at {ADVISED_DELAYS[0]:+.3f} to {ADVISED_DELAYS[-1]:+.3f}, "
          f"both antennas, 8-tap channels, noise 200, {delay_kind}, {trials} trials", flush=True)
    results = []
    with multiprocessing.Pool(workers) as pool:
        for result in pool.imap(spacing_trial, [(seed, exact_delay) for seed in range(trials)], chunksize=8):
            results.append(result)
            if len(results) % 500 == 0:
                print(f"  {len(results)} trials", flush=True)

    # Group by start distance in spacings
    groups = (("within half a spacing", lambda distance: distance <= 0.5),
              ("half to 1.5 spacings", lambda distance: 0.5 < distance <= 1.5),
              ("over 1.5 spacings", lambda distance: distance > 1.5),
              ("all", lambda distance: True))
    print("  best hypothesis from true delay   trials   landing within 0.01  0.02    0.05    "
          "95th percentile  largest   farther than the start")
    for name, member in groups:
        chosen = [(abs(start), abs(land)) for start, land in results if member(abs(start) / spacing)]
        landings = numpy.array([land for _, land in chosen])
        farther = sum(land > start for start, land in chosen)
        if len(landings) == 0:
            print(f"  {name:32s}  {0:6d}")
            continue
        shares = [numpy.mean(landings <= limit) for limit in (0.01, 0.02, 0.05)]
        print(f"  {name:32s}  {len(landings):6d}   {shares[0]:6.1%}  {shares[1]:6.1%}  {shares[2]:6.1%}  "
              f"{numpy.percentile(landings, 95):.4f}           {landings.max():.4f}    {farther}", flush=True)
    largest_start = max(abs(start) for start, _ in results)
    print(f"  largest distance of the best hypothesis {largest_start:.4f}", flush=True)


def symbol_per_sample_pilot(rng, amplitude=signals.AMPLITUDE):
    """Random QPSK symbol in every sample, a pilot with more energy near the Nyquist frequency."""
    return [(rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))
            for _ in range(estimator.PILOT_LENGTH)]


def pilot_trial(arguments):
    """Antenna B alone, one tap of 0.8, hypothesis and Gram at 0, one step; the refined delay."""
    seed, true_delay, per_sample = arguments
    rng = random.Random(seed)
    make = symbol_per_sample_pilot if per_sample else signals.qpsk_pilot
    pilot_a = make(rng)
    pilot_b = make(rng)
    window = single_tap_window(pilot_b, true_delay)
    _, refined = fixed_point_estimate(window, pilot_a, pilot_b, (0.0,))
    return refined


def pilot_landing(pilots, workers, check_seed=11):
    """Refined delay from 0.2 sample off the grid point, for the check's pilot and for other pilots."""
    print("fixed-point model, antenna B alone, one tap of 0.8, grid point 0, one step", flush=True)
    seeds = [seed for seed in range(1, pilots + 2) if seed != check_seed][:pilots]
    for true_delay in (0.2, -0.2):
        check = pilot_trial((check_seed, true_delay, False))
        print(f"  true {true_delay:+.3f}: check's pilot (seed {check_seed}) {check:+.5f}, "
              f"error {check - true_delay:+.5f}", flush=True)
        for per_sample in (False, True):
            with multiprocessing.Pool(workers) as pool:
                refined = numpy.array(pool.map(pilot_trial, [(seed, true_delay, per_sample) for seed in seeds],
                                               chunksize=16))
            errors = refined - true_delay
            form = "a QPSK symbol every sample" if per_sample else "a QPSK symbol per bit, two samples per bit"
            print(f"    {pilots} pilots of {form}: {refined.min():+.4f} to {refined.max():+.4f}, "
                  f"median {numpy.median(refined):+.4f}, errors {errors.min():+.4f} to {errors.max():+.4f}",
                  flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="fewer offsets and delays")
    parser.add_argument("--fixed-point", action="store_true",
                        help="only the fixed-point landing at the advised spacing and from 0.2 sample")
    parser.add_argument("--trials", type=int, default=2000, help="random trials at the advised spacing")
    parser.add_argument("--pilots", type=int, default=1000, help="pilots other than the check's")
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()

    # Fixed-point landing
    if arguments.fixed_point:
        spacing_landing(arguments.trials, arguments.workers, exact_delay=False)
        spacing_landing(arguments.trials, arguments.workers, exact_delay=True)
        pilot_landing(arguments.pilots, arguments.workers)
        print("joint step study done")
        return

    step = 0.05 if arguments.quick else 0.025
    offsets = numpy.round(numpy.arange(-0.3, 0.3 + 1e-9, step), 4)
    true_delays = (0.0, 0.2) if arguments.quick else (-0.37, 0.0, 0.2, 0.45)
    tolerance = 0.01

    # Antenna B alone, one tap
    single = lambda delay: single_tap_case(11, delay)  # noqa: E731
    single_rows = sweep("antenna B alone, one tap of 0.8", single, true_delays, offsets, False)
    single_rounded = sweep("antenna B alone, one tap of 0.8", single, true_delays, offsets, True)
    single_cg = sweep("antenna B alone, one tap of 0.8", single, true_delays, offsets, True, 16)

    # Both antennas, 8-tap channels, noise
    noisy = {}
    for noise in (200, 1000):
        make = lambda delay, noise=noise: channel_case(23, delay, noise)  # noqa: E731
        noisy[noise] = sweep(f"two antennas, 8-tap channels, noise {noise}", make, true_delays,
                             offsets, True, 16)
        noisy[noise] += sweep(f"two antennas, 8-tap channels, noise {noise}, second seed",
                              lambda delay, noise=noise: channel_case(29, delay, noise),
                              true_delays, offsets, True, 16)

    # Capture range and accuracy
    print(f"capture range: widest start offset from the optimum from which one step lands within "
          f"{tolerance} sample of it, starts on the optimum's side of a whole-sample delay")
    ranges = {}
    for name, rows in (("one tap, exact G", single_rows), ("one tap, 16-bit G", single_rounded),
                       ("one tap, 16-bit G, 16 CG iterations", single_cg),
                       ("two antennas, noise 200", noisy[200]),
                       ("two antennas, noise 1000", noisy[1000])):
        reach = capture_range(rows, tolerance)
        ranges[name] = reach
        print(f"  {name}: +-{reach:.3f} sample, worst landing error "
              f"{accuracy(rows, reach, False):.5f} inside it; within +-0.05 {accuracy(rows, 0.05, False):.5f}, "
              f"within +-0.1 {accuracy(rows, 0.1, False):.5f}; "
              f"starts across a whole-sample delay within +-0.05 {accuracy(rows, 0.05, True):.5f}",
              flush=True)

    # Floor
    floor_offsets = (-0.3, -0.2, -0.1, -0.05, -0.01, 0.01, 0.05, 0.1, 0.2, 0.3)
    ratios = floor_study("antenna B alone, one tap", single, true_delays, floor_offsets)
    ratios += floor_study("two antennas, noise 200", lambda d: channel_case(23, d, 200),
                          true_delays, floor_offsets)
    largest = max(ratios)
    print(f"largest E/E' seen: {largest:.0f} (2^{numpy.log2(largest):.1f})")

    # Hypothesis spacing
    spacings = (0.05, 0.1, 0.125, 0.2, 0.25)
    count = 13 if arguments.quick else 41
    sweep_delays = numpy.round(numpy.linspace(-0.25, 0.25, count) + 0.0037, 4)
    spacing_study("antenna B alone, one tap", single, sweep_delays, spacings, True)
    spacing_study("two antennas, noise 200", lambda d: channel_case(23, d, 200), sweep_delays,
                  spacings, True)
    spacing_study("two antennas, noise 200", lambda d: channel_case(23, d, 200), sweep_delays,
                  (0.05, 0.1), False)

    # Hypotheses sharing a grid point's Gram matrix
    for name, case in (("antenna B alone, one tap", single_tap_case(11, 0.1)),
                       ("two antennas, noise 200", channel_case(29, 0.1, 200))):
        gram_mismatch(name, case, 0.1, (-0.025, 0.025), (0, 0.01, 0.025, 0.05))
    spacing_study("antenna B alone, one tap", single, sweep_delays, (0.05,), True, grid=0.1)
    spacing_study("two antennas, noise 200", lambda d: channel_case(23, d, 200), sweep_delays,
                  (0.05,), True, grid=0.1)
    print("joint step study done")


if __name__ == "__main__":
    main()
