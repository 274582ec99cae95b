"""Cubic Farrow interpolator."""

from model.fixed import round_shift, sat

LATENCY = 6
MU_BITS = 12
FRACTION = 8
SIXTH_SHIFT = 24
SIXTH = 2796203


def coefficients(xm1, x0, xp1, xp2):
    """Return c3, c1 (FRACTION fraction bits) and 2 c2 (integer) for one component."""
    c3 = round_shift((x0 - xp1) * (1 << (SIXTH_SHIFT - 1)) + (xp2 - xm1) * SIXTH,
                     SIXTH_SHIFT - FRACTION)
    c1 = round_shift(xp1 * (1 << SIXTH_SHIFT) - x0 * (1 << (SIXTH_SHIFT - 1))
                     - (2 * xm1 + xp2) * SIXTH, SIXTH_SHIFT - FRACTION)
    c2_twice = xm1 + xp1 - 2 * x0
    return c3, c1, c2_twice


def farrow_component(xm1, x0, xp1, xp2, mu):
    """Return (y, dy) for one real component."""
    c3, c1, c2_twice = coefficients(xm1, x0, xp1, xp2)

    # Cubic term
    cubic = round_shift(mu * c3, MU_BITS)
    s2 = c2_twice * (1 << (FRACTION - 1)) + cubic
    d2 = c2_twice * (1 << FRACTION) + 3 * cubic

    # Linear term
    s1 = c1 + round_shift(mu * s2, MU_BITS)
    d1 = c1 + round_shift(mu * d2, MU_BITS)

    # Output
    y = sat(round_shift(x0 * (1 << (FRACTION + MU_BITS)) + mu * s1, FRACTION + MU_BITS), 16)
    dy = sat(round_shift(d1, FRACTION), 16)
    return y, dy


def farrow(xm1, x0, xp1, xp2, mu):
    """Interpolate complex samples (i, q) at n + mu/4096; return (y, dy) as (i, q) pairs."""
    if not 0 <= mu < (1 << MU_BITS):
        raise ValueError("mu must be a 12-bit fraction")
    i = farrow_component(xm1[0], x0[0], xp1[0], xp2[0], mu)
    q = farrow_component(xm1[1], x0[1], xp1[1], xp2[1], mu)
    return (i[0], q[0]), (i[1], q[1])
