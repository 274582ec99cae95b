"""Front-end derotator model, bit-exact with rtl/cordic_derot.sv."""

import math

from model.fixed import sat, wrap

# Datapath
SAMPLE_BITS = 16
FRACTION = 8
WIDTH = 25
PHASE_BITS = 24

# Angle in radians, 24 fraction bits
ANGLE_FRACTION = 24
OCTANT_BITS = 21
CONVERT_GUARD = 3
LOW_BITS = 17

# Scale of 2 pi for the octant offset, canonical signed digits (sign, power of two)
CONVERT_DIGITS = ((1, 3), (-1, 1), (1, -2), (1, -5), (1, -9), (-1, -16), (-1, -19))

# Gain correction 1/K, canonical signed digits
GAIN_DIGITS = ((1, 0), (-1, -3), (-1, -6), (-1, -10), (-1, -14), (1, -17), (1, -19))
GAIN_GUARD = 4

# Ones' complement rows are made exact by adding one for each negative digit
NEGATIVE_CONVERT = sum(1 for sign, _ in CONVERT_DIGITS if sign < 0)
NEGATIVE_GAIN = sum(1 for sign, _ in GAIN_DIGITS if sign < 0)

# The rotation rows truncate by half an LSB on average; this offsets the mean
GAIN_BIAS = 339


def _residual(power, extra):
    """Units of 2^-24 rad left over when 2^-power is built from arctangents."""
    value = 2.0 ** -power - math.atan(2.0 ** -power)
    for index in extra:
        value -= math.atan(2.0 ** -index)
    return round(value * (1 << ANGLE_FRACTION))


# High-part residuals: 2^-1 takes extra turns at 5 and 8, 2^-2 one at 8
RESIDUAL = {1: _residual(1, (5, 8)), 2: _residual(2, (8,))}
for _power in range(3, 9):
    RESIDUAL[_power] = _residual(_power, ())

# Low-part offset: -2^-8 of the high recoding, +2^-7 - 2^-24 of the low recoding
RESIDUAL_BASE = (RESIDUAL[1] - sum(RESIDUAL[p] for p in range(2, 9))
                 + (1 << 16) - 1)

# Phase of the pi/4 constant used by odd octants
ODD_OFFSET = round(2 * math.pi * (1 << CONVERT_GUARD))

# Rotation schedule: exact three-rotation stages, then two linear stages
EXACT_STAGES = 5
LINEAR_STAGES = ((12, 17), (18, 24))

LATENCY = 10


def _term(sign, value, shift):
    """Shifted operand, negated in ones' complement as the compressor rows are."""
    shifted = value >> shift
    return shifted if sign > 0 else ~shifted


def convert_angle(offset, odd):
    """Octant offset (21 bits) to the folded angle in units of 2^-24 rad."""
    folded = offset ^ ((1 << OCTANT_BITS) - 1) if odd else offset
    scaled = folded << CONVERT_GUARD
    total = NEGATIVE_CONVERT + (ODD_OFFSET if odd else 0)
    for sign, power in CONVERT_DIGITS:
        if power >= 0:
            total += (scaled << power) if sign > 0 else ~(scaled << power)
        else:
            total += _term(sign, scaled, -power)
    total &= (1 << (ANGLE_FRACTION + CONVERT_GUARD + 1)) - 1
    return total >> CONVERT_GUARD


def directions(angle):
    """Rotation list (shift, direction) for a folded angle."""
    high = [(angle >> (ANGLE_FRACTION - k)) & 1 for k in range(1, 8)]
    sign = [2 * bit - 1 for bit in high]
    low = angle & ((1 << LOW_BITS) - 1)
    recoded = low + RESIDUAL_BASE
    for k in range(1, 8):
        if high[k - 1]:
            recoded += 2 * RESIDUAL[k + 1]
    digit = {}
    for shift in range(8, 25):
        digit[shift] = 2 * ((recoded >> (25 - shift)) & 1) - 1
    stages = [
        ((1, 1), (2, sign[0]), (3, sign[1])),
        ((4, sign[2]), (5, sign[3]), (5, 1)),
        ((6, sign[4]), (7, sign[5]), (8, sign[6])),
        ((8, 1), (8, sign[0]), (8, digit[8])),
        ((9, digit[9]), (10, digit[10]), (11, digit[11])),
    ]
    for first, last in LINEAR_STAGES:
        stages.append(tuple((shift, digit[shift]) for shift in range(first, last + 1)))
    return stages, recoded


def _exact_stage(x, y, rotations):
    (a, sa), (b, sb), (c, sc) = rotations
    new_x = (x + _term(-sa, y, a) + _term(-sb, y, b) + _term(-sc, y, c)
             + _term(-sa * sb, x, a + b) + _term(-sa * sc, x, a + c)
             + _term(-sb * sc, x, b + c) + _term(sa * sb * sc, y, a + b + c))
    new_y = (y + _term(sa, x, a) + _term(sb, x, b) + _term(sc, x, c)
             + _term(-sa * sb, y, a + b) + _term(-sa * sc, y, a + c)
             + _term(-sb * sc, y, b + c) + _term(-sa * sb * sc, x, a + b + c))
    return wrap(new_x, WIDTH), wrap(new_y, WIDTH)


def _linear_stage(x, y, rotations):
    new_x = x
    new_y = y
    for shift, direction in rotations:
        new_x += _term(-direction, y, shift)
        new_y += _term(direction, x, shift)
    return wrap(new_x, WIDTH), wrap(new_y, WIDTH)


def _gain(value):
    scaled = value << GAIN_GUARD
    total = NEGATIVE_GAIN + GAIN_BIAS
    for sign, power in GAIN_DIGITS:
        total += _term(sign, scaled, -power)
    # Round half away from zero, the sign taken from the rotated value; the
    # two signs differ only where the result is 0 either way
    shift = FRACTION + GAIN_GUARD
    half = 1 << (shift - 1)
    rounded = (total + half - (1 if value < 0 else 0)) >> shift
    return sat(rounded, SAMPLE_BITS)


def derotate(sample, phase):
    """Derotate sample (i, q) by exp(-j 2 pi phase / 2^24); returns (i, q)."""
    i, q = sample
    phase &= (1 << PHASE_BITS) - 1
    octant = phase >> OCTANT_BITS
    offset = phase & ((1 << OCTANT_BITS) - 1)
    odd = octant & 1
    quarter = ((octant >> 1) + odd) & 3

    # Quarter turn, negation in ones' complement
    x = i << FRACTION
    y = q << FRACTION
    if quarter == 1:
        x, y = y, ~x
    elif quarter == 2:
        x, y = ~x, ~y
    elif quarter == 3:
        x, y = ~y, x

    # Fold and convert the angle
    angle = convert_angle(offset, odd)
    stages, _ = directions(angle)

    # Even octants turn by minus the angle, odd octants by plus
    flip = 1 if odd else -1
    for index, rotations in enumerate(stages):
        rotations = tuple((shift, flip * direction) for shift, direction in rotations)
        if index < EXACT_STAGES:
            x, y = _exact_stage(x, y, rotations)
        else:
            x, y = _linear_stage(x, y, rotations)

    return _gain(x), _gain(y)


def ideal(sample, phase):
    """Unrounded derotation, as floats."""
    i, q = sample
    angle = -2 * math.pi * phase / (1 << PHASE_BITS)
    return (i * math.cos(angle) - q * math.sin(angle),
            i * math.sin(angle) + q * math.cos(angle))


# Packet decoder, at the level of words

KIND_NOP = 0
KIND_CONTROL = 1
KIND_PILOT = 2
KIND_GRAM = 3
KIND_HYPOTHESIS = 4

REGISTER_WIDTHS = (24, 10, 9, 32, 5, 5, 2, 32, 16)
REGISTER_RESETS = (0, 320, 16, 1, 16, 16, 2, 1, 0x0800)


def reads_as(address, value):
    """Value a control register holds after its reads-as rule."""
    value &= (1 << REGISTER_WIDTHS[address]) - 1
    if address == 1 and (value == 0 or value > 512):
        return 512
    if address == 3 and value == 0:
        return 1
    if address == 4 and (value == 0 or value > 16):
        return 16
    if address == 6 and value == 3:
        return 2
    return value


class Decoder:
    """Configuration packets, control registers, memories and the derotated stream."""

    def __init__(self):
        self.pilot = [[[None] * 128 for _ in range(2)] for _ in range(2)]
        self.gram = [[None] * 256 for _ in range(4)]
        self.core_reset()

    def core_reset(self):
        self.registers = list(REGISTER_RESETS)
        self.hyp_count = 0
        self.hyp_entry = [None] * 12
        self.gram_valid = 0
        self.pilot_copy = [0, 0]
        self.pending_swap = [0, 0]
        self.bad_packet = 0
        self.freq_active = 0
        self.next_phase = 0
        self._abandon()

    def sample_reset(self):
        if self.in_packet:
            self.bad_packet = 1
        self.next_phase = 0
        self._abandon()

    def _abandon(self):
        self.in_packet = False
        self.discard = True
        self.header = 0
        self.data = []
        self.outputs = getattr(self, 'outputs', [])

    def est_start(self):
        for side in range(2):
            self.pilot_copy[side] ^= self.pending_swap[side]
            self.pending_swap[side] = 0
        self.bad_packet = 0

    def ctrl_reg(self, address):
        return self.registers[address] if address < len(self.registers) else 0

    def word(self, word_type, data):
        """One accepted input word."""
        if word_type < 2:
            self._sample(word_type == 1, data)
            return
        if self.discard:
            if word_type == 3:
                self.discard = False
            return
        if not self.in_packet:
            self.header = data
            self.data = []
            if word_type == 3:
                self._finish()
            else:
                self.in_packet = True
            return
        self._data_word(data)
        if word_type == 3:
            self.in_packet = False
            self._finish()

    def _sample(self, frame, data):
        self.discard = False
        if self.in_packet:
            self.bad_packet = 1
            self.in_packet = False
        if frame:
            phase = 0
            self.freq_active = self.registers[0]
        else:
            phase = self.next_phase
        self.next_phase = (phase + self.freq_active) & ((1 << PHASE_BITS) - 1)
        i, q = derotate(unpack(data), phase)
        self.outputs.append((int(frame), i, q))

    def _kind(self):
        return self.header >> 28

    def _data_word(self, data):
        kind = self._kind()
        index = len(self.data)
        self.data.append(data)
        if kind == KIND_PILOT or kind == KIND_GRAM:
            if index == 0 and kind == KIND_PILOT:
                self.pending_swap[(self.header >> 16) & 1] = 0
            if index == 0 and kind == KIND_GRAM:
                self.gram_valid &= ~(1 << (self.header & 7))
            if index % 2 == 1 and index < 256:
                word = (data << 32) | self.data[index - 1]
                if kind == KIND_PILOT:
                    antenna = (self.header >> 16) & 1
                    self.pilot[antenna][1 - self.pilot_copy[antenna]][index >> 1] = word
                else:
                    address = (self.header & 7) * 32 + (index >> 7) * 16 + ((index >> 3) & 15)
                    self.gram[(index >> 1) & 3][address] = word

    def _finish(self):
        kind = self._kind()
        count = len(self.data)
        start = self.header & 0xFF
        number = self.header & 0xF
        if kind == KIND_NOP:
            good = True
        elif kind == KIND_CONTROL:
            good = 1 <= count <= 16 and start + count <= 16
        elif kind in (KIND_PILOT, KIND_GRAM):
            good = count == 256
        elif kind == KIND_HYPOTHESIS:
            good = 1 <= number <= 12 and count == number
        else:
            good = False
        if not good:
            self.bad_packet = 1
            return
        if kind == KIND_CONTROL:
            for offset, value in enumerate(self.data):
                if start + offset < len(self.registers):
                    self.registers[start + offset] = reads_as(start + offset, value)
        elif kind == KIND_PILOT:
            self.pending_swap[(self.header >> 16) & 1] = 1
        elif kind == KIND_GRAM:
            self.gram_valid |= 1 << (self.header & 7)
        elif kind == KIND_HYPOTHESIS:
            for index in range(number):
                self.hyp_entry[index] = self.data[index] & 0x7FFFF
            self.hyp_count = number


def unpack(word):
    """Sample word to (i, q)."""
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - (1 << 16) if i >> 15 else i, q - (1 << 16) if q >> 15 else q)
