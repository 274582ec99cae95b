"""Result packet."""

WORDS = 19
NO_HYPOTHESIS = 1 << 7


def _field(value, bits):
    return value & ((1 << bits) - 1)


def _iteration_word(iter_counts):
    if isinstance(iter_counts, int):
        return _field(iter_counts, 60)
    word = 0
    for hypothesis, count in enumerate(iter_counts):
        word |= _field(count, 5) << (5 * hypothesis)
    return word


def pack(fields, taps):
    """Return the 19 words of a result packet.

    `fields` holds seq, skipped, best_hyp, hyp_count, delay, flags, best_iters, gn_steps, cost and
    iter_counts (a list of up to 12 counts, or the packed 60-bit value). `taps` holds 16 (i, q)
    pairs of 18-bit values. When the no_hypothesis flag is set, taps, cost and delay are sent as 0.
    """
    flags = _field(fields["flags"], 16)
    empty = bool(flags & NO_HYPOTHESIS)
    delay = 0 if empty else fields["delay"]
    cost = 0 if empty else fields["cost"]

    # Header words
    words = [
        (_field(fields["seq"], 16) << 48)
        | (_field(fields["skipped"], 8) << 40)
        | (_field(fields["best_hyp"], 4) << 36)
        | (_field(fields["hyp_count"], 4) << 32)
        | (_field(delay, 16) << 16)
        | flags,
        (_field(fields["best_iters"], 5) << 59)
        | (_field(fields["gn_steps"], 2) << 57)
        | _field(cost, 40),
        _iteration_word(fields["iter_counts"]),
    ]

    # Tap words, sign-extended from 18 bits
    for i, q in taps:
        if empty:
            i = q = 0
        i = _field(i, 18) - ((i & (1 << 17)) << 1)
        q = _field(q, 18) - ((q & (1 << 17)) << 1)
        words.append((_field(i, 32) << 32) | _field(q, 32))

    if len(words) != WORDS:
        raise ValueError("a result packet needs 16 taps")
    return words
