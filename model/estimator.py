"""Estimator core."""

from .fixed import at_bound, round_shift, sat, saturates

# Widths and fixed shifts
ACCUMULATOR_BITS = 40
ENTRY_BITS = 18
OPERAND_BITS = 16
NARROW_SHIFT = 2
GP_BITS = 23
GP_SHIFT = 13
Q_BITS = 19
MANTISSA_BITS = 16
RECIPROCAL_BITS = 17
SCALE_BITS = 17
SHIFT_LIMIT = 63
SEED_INDEX_BITS = 6
TAP_FRACTION = 16
MODEL_SHIFT = TAP_FRACTION - NARROW_SHIFT
DELAY_FRACTION = 12
DELAY_BITS = 16
PILOT_LENGTH = 256
TAPS = 8
UNKNOWNS = 16
GN_LENGTH = PILOT_LENGTH + TAPS - 1
WINDOW = 512
HYPOTHESES = 12
FLOOR_SHIFT = 16

# Flag bits
EARLY_END = 1 << 0
GRID_INVALID = 1 << 1
GN_SKIPPED = 1 << 3
GN_CLAMPED = 1 << 4
NO_HYPOTHESIS = 1 << 7
CONVERGED = 1 << 8
TAPS_SATURATED = 1 << 9


def sat_unsigned(value, bits):
    """Saturate to an unsigned `bits`-bit range."""
    return max(0, min((1 << bits) - 1, value))


def narrow(value):
    """Register-file entry to lane operand: drop two bits, round, saturate."""
    return sat(round_shift(value, NARROW_SHIFT), OPERAND_BITS)


def narrow_complex(value):
    return narrow(value[0]), narrow(value[1])


def complex_product(a, b, conjugate=False):
    """Lane product a * b, or a * conj(b)."""
    ai, aq = a
    bi, bq = b
    if conjugate:
        return ai * bi + aq * bq, aq * bi - ai * bq
    return ai * bi - aq * bq, ai * bq + aq * bi


def accumulate(accumulator, product):
    """Saturating 40-bit complex accumulate."""
    return (sat(accumulator[0] + product[0], ACCUMULATOR_BITS),
            sat(accumulator[1] + product[1], ACCUMULATOR_BITS))


def lane_sum(pairs, conjugate=False):
    """Accumulate a * b over pairs in order, as one lane does."""
    accumulator = (0, 0)
    for a, b in pairs:
        accumulator = accumulate(accumulator, complex_product(a, b, conjugate))
    return accumulator


# Reciprocal

def seed_table():
    """Reciprocal seeds at interval midpoints, 2^31 / m."""
    table = []
    step = 1 << (MANTISSA_BITS - 1 - SEED_INDEX_BITS)
    for index in range(1 << SEED_INDEX_BITS):
        middle = (1 << (MANTISSA_BITS - 1)) + index * step + step // 2
        table.append(((1 << 32) + middle) // (2 * middle))
    return table


SEEDS = seed_table()


def normalize(value):
    """Return (m, e) with value close to m * 2^(e - 15) and m in [2^15, 2^16).

    The mantissa is rounded half away from zero and saturated, and the truncated mantissa is
    returned as well because the reciprocal seed is indexed by it. Zero gives (0, 0, 0).
    """
    if value <= 0:
        return 0, 0, 0
    exponent = value.bit_length() - 1
    shift = exponent - (MANTISSA_BITS - 1)
    if shift >= 0:
        truncated = value >> shift
        mantissa = min(round_shift(value, shift), (1 << MANTISSA_BITS) - 1)
    else:
        truncated = value << -shift
        mantissa = truncated
    return mantissa, exponent, truncated


def reciprocal(value):
    """Return (r, e) with 1 / value close to r * 2^-(16 + e).

    A zero input gives the largest output, r = 2^17 - 1 with e = 0.
    """
    if value <= 0:
        return (1 << RECIPROCAL_BITS) - 1, 0
    mantissa, exponent, truncated = normalize(value)
    index = (truncated >> (MANTISSA_BITS - 1 - SEED_INDEX_BITS)) & ((1 << SEED_INDEX_BITS) - 1)
    seed = SEEDS[index]
    product = mantissa * seed
    correction = ((1 << 32) + (1 << 14) - product) >> 15
    result = round_shift(seed * correction, 16)
    return sat_unsigned(result, RECIPROCAL_BITS), exponent


def divide(numerator, denominator):
    """Return (m, s) with numerator / denominator close to m * 2^-s.

    The numerator must not be negative. m has 17 bits and s is limited to 0 to 63. A quotient
    too large for s = 0 gives the largest m.
    """
    mantissa, exponent, _ = normalize(numerator)
    recip, recip_exponent = reciprocal(denominator)
    scale = sat_unsigned(round_shift(mantissa * recip, 16), SCALE_BITS)
    shift = (MANTISSA_BITS - 1) + recip_exponent - exponent
    if shift < 0:
        return (1 << SCALE_BITS) - 1, 0
    return scale, min(shift, SHIFT_LIMIT)


def scaled(scale, shift, value):
    """value * scale * 2^-shift, rounded."""
    return round_shift(scale * value, shift)


def energy(vector):
    return sum(i * i + q * q for i, q in vector)


# Correlation

def delayed_reference(reference, delay):
    """Antenna B's reference delayed by `delay` samples (12 fraction bits) and its derivative."""
    from .farrow import farrow

    offset = -delay
    whole = offset >> DELAY_FRACTION
    fraction = offset & ((1 << DELAY_FRACTION) - 1)

    def sample(index):
        if 0 <= index < PILOT_LENGTH:
            return reference[index]
        return (0, 0)

    values = []
    slopes = []
    for m in range(PILOT_LENGTH):
        n = m + whole
        value, slope = farrow(sample(n - 1), sample(n), sample(n + 1), sample(n + 2), fraction)
        values.append(value)
        slopes.append(slope)
    return values, slopes


def correlate(window, start, reference):
    """Raw 40-bit correlation of each lane, b[k] = sum conj(ref[m]) y[start + m + k]."""
    result = []
    for k in range(TAPS):
        pairs = [(window[(start + m + k) % WINDOW], reference[m]) for m in range(PILOT_LENGTH)]
        result.append(lane_sum(pairs, conjugate=True))
    return result


def to_entry(accumulator, shift):
    return (sat(round_shift(accumulator[0], shift), ENTRY_BITS),
            sat(round_shift(accumulator[1], shift), ENTRY_BITS))


# Narrowings to 18 bits that taps_saturated reads: b in to_entry, x in solve and the tap correction
# in correct_taps. A narrowed value counts when it stands at a bound of the range, whether it
# saturated or was rounded exactly onto it. Saturations are counted beside, for the test cases.

def narrowing_counts(sums):
    """[real, imaginary] counts of the values at a bound and of those saturated, from the sums before
    the saturation."""
    return {"bound": [sum(1 for value in sums if at_bound(sat(value[part], ENTRY_BITS), ENTRY_BITS)) for part in range(2)],
            "saturated": [sum(1 for value in sums if saturates(value[part], ENTRY_BITS)) for part in range(2)]}


def add_counts(total, counts):
    for kind in ("bound", "saturated"):
        for part in range(2):
            total[kind][part] += counts[kind][part]


def load_counts(raw, shift):
    """Counts of b (or c) in to_entry."""
    return narrowing_counts([(round_shift(value[0], shift), round_shift(value[1], shift)) for value in raw])


# Conjugate gradient

def gram_product(gram, direction):
    """Gp in entry units: lanes take p narrowed to 16 bits, columns 0 to 15 in order."""
    operand = [narrow_complex(value) for value in direction]
    result = []
    for row in range(UNKNOWNS):
        accumulator = lane_sum([(gram[row][column], operand[column]) for column in range(UNKNOWNS)])
        result.append((sat(round_shift(accumulator[0], GP_SHIFT), GP_BITS),
                       sat(round_shift(accumulator[1], GP_SHIFT), GP_BITS)))
    return result


def solve(gram, b, threshold, max_iterations, trace=None):
    """Conjugate gradient from x = 0, in the order and rounding of the update unit."""
    x = [(0, 0)] * UNKNOWNS
    r = list(b)
    p = list(b)
    rr = energy(r)
    cost = 0
    iterations = 0
    early_end = False
    converged = False
    x_counts = {"bound": [0, 0], "saturated": [0, 0]}

    while True:
        # Stop tests
        if rr <= threshold:
            converged = True
            break
        if iterations == max_iterations:
            break

        # Scalars of the old residual
        rr_recip, rr_exponent = reciprocal(rr)

        # Gram product and curvature
        gp = gram_product(gram, p)
        pgp = sum(p[k][0] * gp[k][0] + p[k][1] * gp[k][1] for k in range(UNKNOWNS))
        if pgp <= 0:
            early_end = True
            break

        # Step length and cost
        alpha, alpha_shift = divide(rr, pgp)
        cost = sat_unsigned(cost + sat_unsigned(scaled(alpha, alpha_shift, rr), ACCUMULATOR_BITS),
                            ACCUMULATOR_BITS)

        # Residual update
        r_new = [(sat(r[k][0] - scaled(alpha, alpha_shift, gp[k][0]), ENTRY_BITS),
                  sat(r[k][1] - scaled(alpha, alpha_shift, gp[k][1]), ENTRY_BITS))
                 for k in range(UNKNOWNS)]
        rr_new = energy(r_new)

        # Solution and direction from one read of the old p
        x_new = []
        x_sums = []
        p_new = []
        for c in range(UNKNOWNS):
            q = (sat(round_shift(p[c][0] * rr_recip, 16), Q_BITS),
                 sat(round_shift(p[c][1] * rr_recip, 16), Q_BITS))
            x_sums.append((x[c][0] + scaled(alpha, alpha_shift, p[c][0]), x[c][1] + scaled(alpha, alpha_shift, p[c][1])))
            x_new.append((sat(x_sums[c][0], ENTRY_BITS), sat(x_sums[c][1], ENTRY_BITS)))
            p_new.append((sat(r_new[c][0] + round_shift(rr_new * q[0], rr_exponent), ENTRY_BITS),
                          sat(r_new[c][1] + round_shift(rr_new * q[1], rr_exponent), ENTRY_BITS)))

        x_step_counts = narrowing_counts(x_sums)
        add_counts(x_counts, x_step_counts)
        if trace is not None:
            trace.append({"rr": rr, "gp": gp, "pgp": pgp, "alpha": (alpha, alpha_shift),
                          "rr_recip": (rr_recip, rr_exponent), "r": r_new, "rr_new": rr_new,
                          "x": x_new, "x_sums": x_sums, "x_counts": x_step_counts, "p": p_new, "cost": cost})
        x, r, p, rr = x_new, r_new, p_new, rr_new
        iterations += 1

    return {"x": x, "cost": cost, "iterations": iterations, "early_end": early_end,
            "converged": converged, "rr": rr, "x_counts": x_counts}


# Gauss-Newton

def stream(values, index):
    """Sample `index` of a 256-sample stream, 0 outside it."""
    if 0 <= index < PILOT_LENGTH:
        return values[index]
    return (0, 0)


def derivative_pass(reference_a, delayed, slope, taps, b_shift):
    """Pass 1: the delay derivative D over the 263 model samples, its energy and c = S^H D.

    The Farrow slope is a time derivative, so D[n] = -(slope conv antenna B's taps)[n]. D is
    narrowed to a 16-bit lane operand, and c is correlated like b and rounded by B_SHIFT.
    """
    taps_b = [narrow_complex(value) for value in taps[TAPS:]]
    derivative = [(0, 0)] * WINDOW
    total_energy = 0
    for n in range(GN_LENGTH):
        total = [0, 0]
        for tap in range(TAPS):
            product = complex_product(stream(slope, n - tap), taps_b[tap])
            total[0] += product[0]
            total[1] += product[1]
        value = tuple(sat(-sat(round_shift(part, MODEL_SHIFT), ENTRY_BITS), OPERAND_BITS) for part in total)
        derivative[n] = value
        total_energy += value[0] * value[0] + value[1] * value[1]
    raw = correlate(derivative, 0, reference_a) + correlate(derivative, 0, delayed)
    c = [to_entry(value, b_shift) for value in raw]
    return derivative[:GN_LENGTH], total_energy, raw, c


def residual_pass(window, start, reference_a, delayed, slope, taps, correction):
    """Pass 3: N = Re(w.e) and E' = |w|^2 with e = y - S x and w = -(D - S z).

    Each lane accumulates model products in its first accumulator and slope and S z products
    in its second, so w is rounded once, from the sum of both.
    """
    taps_a = [narrow_complex(value) for value in taps[:TAPS]]
    taps_b = [narrow_complex(value) for value in taps[TAPS:]]
    solution_a = [narrow_complex(value) for value in correction[:TAPS]]
    solution_b = [narrow_complex(value) for value in correction[TAPS:]]

    numerator = 0
    remaining = 0
    for j in range(GN_LENGTH):
        model = [0, 0]
        remainder = [0, 0]
        for lane in range(TAPS):
            tap = TAPS - 1 - lane
            first = complex_product(stream(reference_a, j - tap), taps_a[tap])
            first = accumulate(first, complex_product(stream(delayed, j - tap), taps_b[tap]))
            second = complex_product(stream(slope, j - tap), taps_b[tap])
            second = accumulate(second, complex_product(stream(reference_a, j - tap), solution_a[tap]))
            second = accumulate(second, complex_product(stream(delayed, j - tap), solution_b[tap]))
            for part in range(2):
                model[part] += first[part]
                remainder[part] += second[part]
        model = [sat(round_shift(value, MODEL_SHIFT), ENTRY_BITS) for value in model]
        remainder = [sat(round_shift(value, MODEL_SHIFT), ENTRY_BITS) for value in remainder]
        sample = window[(start + j) % WINDOW]
        error = (sample[0] - model[0], sample[1] - model[1])
        numerator += remainder[0] * error[0] + remainder[1] * error[1]
        remaining += remainder[0] * remainder[0] + remainder[1] * remainder[1]
    return numerator, remaining


def gauss_newton_step(numerator, denominator, grid_step):
    """Delay change (12 fraction bits) and whether it was clamped.

    The sums use w = -(D - S z), so the step is -numerator / denominator.
    """
    magnitude_scale, shift = divide(abs(numerator), denominator)
    if shift >= DELAY_FRACTION:
        magnitude = round_shift(magnitude_scale, shift - DELAY_FRACTION)
    else:
        magnitude = magnitude_scale << (DELAY_FRACTION - shift)
    limit = round_shift(grid_step, 1)
    clamped = magnitude > limit
    if clamped:
        magnitude = limit
    return (magnitude if numerator < 0 else -magnitude), clamped


def energy_floor(gn_floor, derivative_energy):
    """Floor of E': the register, E scaled down, and at least 1."""
    return max(gn_floor, derivative_energy >> FLOOR_SHIFT, 1)


def corrected_sums(taps, correction, change):
    """x - z dtau of each tap, rounded once, before it is saturated."""
    return [tuple(round_shift(x[part] * (1 << DELAY_FRACTION) - z[part] * change, DELAY_FRACTION) for part in range(2))
            for x, z in zip(taps, correction)]


def correct_taps(taps, correction, change):
    """x' = x - z dtau with dtau in 12 fraction bits, rounded once and saturated to 18 bits."""
    return [tuple(sat(part, ENTRY_BITS) for part in value) for value in corrected_sums(taps, correction, change)]


def joint_step(window, start, reference_a, reference_b, gram, taps, delay, regs, trace=None):
    """One joint Gauss-Newton step in taps and delay; returns (delay, taps, flags)."""
    delayed, slope = delayed_reference(reference_b, delay)

    # Pass 1: D and c
    derivative, derivative_energy, raw, c = derivative_pass(reference_a, delayed, slope, taps, regs["B_SHIFT"])

    # Pass 2: G z = c
    solve_trace = [] if trace is not None else None
    solution = solve(gram, c, regs["THRESH"], regs["MAX_ITER"], solve_trace)
    correction = solution["x"]

    # Pass 3: N and E'
    numerator, remaining = residual_pass(window, start, reference_a, delayed, slope, taps, correction)
    floor = energy_floor(regs["GN_FLOOR"], derivative_energy)
    record = {"derivative": derivative, "energy": derivative_energy, "raw": raw, "c": c,
              "iterations": solve_trace, "solution": solution, "numerator": numerator,
              "remaining": remaining, "floor": floor, "c_counts": load_counts(raw, regs["B_SHIFT"]),
              "z_counts": solution["x_counts"], "correction_counts": None}
    if trace is not None:
        trace.append(record)

    # Step, clamp and tap correction
    if remaining <= floor:
        record["skipped"] = True
        return delay, taps, GN_SKIPPED
    change, clamped = gauss_newton_step(numerator, remaining, regs["GRID_STEP"])
    refined = sat(delay + change, DELAY_BITS)
    sums = corrected_sums(taps, correction, refined - delay)
    corrected = correct_taps(taps, correction, refined - delay)
    counts = narrowing_counts(sums)
    record.update({"skipped": False, "change": change, "clamped": clamped, "delay": refined, "taps": corrected,
                   "correction_sums": sums, "correction_counts": counts})
    return refined, corrected, (GN_CLAMPED if clamped else 0) | (TAPS_SATURATED if any(counts["bound"]) else 0)


def refine(window, start, reference_a, reference_b, gram, taps, delay, regs, trace=None):
    """GN_STEPS joint steps from the best hypothesis; returns (delay, taps, steps, flags)."""
    flags = 0
    steps = 0
    for _ in range(regs["GN_STEPS"]):
        delay, taps, step_flags = joint_step(window, start, reference_a, reference_b, gram, taps, delay, regs,
                                             trace)
        flags |= step_flags
        if step_flags & GN_SKIPPED:
            break
        steps += 1
    return delay, taps, steps, flags


# Estimate

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def estimate(window, pilots, gram, gram_valid, hypotheses, regs, trace=None):
    """Run one estimate; `trace`, when a list, receives each hypothesis and Gauss-Newton step."""
    start = regs["PILOT_START"]
    flags = 0
    iteration_counts = [0] * HYPOTHESES
    best = None
    best_index = 0

    for index, (grid, delay) in enumerate(hypotheses[:HYPOTHESES]):
        delay = signed(delay, DELAY_BITS)
        if not (gram_valid >> grid) & 1:
            flags |= GRID_INVALID
            continue

        # Correlation
        delayed, _ = delayed_reference(pilots["B"], delay)
        raw = correlate(window, start, pilots["A"]) + correlate(window, start, delayed)
        b = [to_entry(value, regs["B_SHIFT"]) for value in raw]
        counts = {"b": load_counts(raw, regs["B_SHIFT"])}

        # Solve
        solve_trace = [] if trace is not None else None
        result = solve(gram[grid], b, regs["THRESH"], regs["MAX_ITER"], solve_trace)
        counts["x"] = result["x_counts"]
        iteration_counts[index] = result["iterations"]
        if result["early_end"]:
            flags |= EARLY_END
        if trace is not None:
            trace.append({"hypothesis": index, "delay": delay, "b": b, "raw": raw, "iterations": solve_trace,
                          "result": result, "counts": counts})

        # Best so far, with the counts of its load and solve
        if best is None or result["cost"] > best["cost"]:
            best = dict(result, delay=delay, grid=grid, counts=counts)
            best_index = index

    if best is None:
        return {"best_hyp": 0, "delay": 0, "flags": flags | NO_HYPOTHESIS, "best_iters": 0,
                "gn_steps": 0, "cost": 0, "iter_counts": iteration_counts,
                "taps": [(0, 0)] * UNKNOWNS}

    if best["converged"]:
        flags |= CONVERGED
    if any(best["counts"]["b"]["bound"] + best["counts"]["x"]["bound"]):
        flags |= TAPS_SATURATED

    # Delay refinement
    gn_trace = [] if trace is not None else None
    delay, taps, steps, gn_flags = refine(window, start, pilots["A"], pilots["B"], gram[best["grid"]], best["x"],
                                          best["delay"], regs, gn_trace)
    if trace is not None:
        trace.append({"gauss_newton": gn_trace})

    return {"best_hyp": best_index, "delay": delay, "flags": flags | gn_flags,
            "best_iters": best["iterations"], "gn_steps": steps, "cost": best["cost"],
            "iter_counts": iteration_counts, "taps": taps}
