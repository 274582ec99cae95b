"""Two's-complement fixed-point helpers."""


def round_shift(value, shift):
    """Shift right by `shift` bits, rounding half away from zero."""
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, bits):
    """Saturate to a signed `bits`-bit range."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturates(value, bits):
    """Whether saturating to a signed `bits`-bit range changes the value."""
    return sat(value, bits) != value


def at_bound(value, bits):
    """Whether the value stands at either end of the signed `bits`-bit range."""
    return value in (-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def narrow(value, shift, bits):
    """Round by `shift` bits, then saturate to `bits` bits."""
    return sat(round_shift(value, shift), bits)


def wrap(value, bits):
    """Reduce to a signed `bits`-bit value, as a register of that width holds it."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_iq(i, q, bits=16):
    """Pack signed I and Q into one word, I in the upper half."""
    mask = (1 << bits) - 1
    return ((i & mask) << bits) | (q & mask)


def unpack_iq(word, bits=16):
    """Split a word into signed I (upper half) and Q (lower half)."""
    return wrap(word >> bits, bits), wrap(word, bits)
