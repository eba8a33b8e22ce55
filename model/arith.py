"""Bit-exact arithmetic of the CORDICs, the correlator and the rotator."""

import math

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
CORDIC_GAIN = 1.64676
GAIN_COMP = 24167

COS_TABLE = [round(127 * math.cos(2 * math.pi * (i + 0.5) / 64)) for i in range(64)]
SIN_TABLE = [round(127 * math.sin(2 * math.pi * (i + 0.5) / 64)) for i in range(64)]


# Slope copies of the search in 2^-16 turn a carrier: copy 0 at zero slope, then each
# positive slope before its negative
COPY_SLOPES = [0, 1769, -1769]


def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_signed16(word):
    return wrap(word, 16)


def sat16(value):
    return max(-32768, min(32767, value))


def split_iq(word):
    return to_signed16(word >> 16), to_signed16(word)


def join_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def cordic_vector(i, q):
    """Magnitude K*|cell|/2 and phase in 2^-16 turn of one cell."""
    if i < 0:
        x, y, z = wrap(-4 * i, 20), wrap(-4 * q, 20), 0x8000
    else:
        x, y, z = wrap(4 * i, 20), wrap(4 * q, 20), 0

    for step in range(16):
        x_old = x
        if y >= 0:
            x = wrap(x + (y >> step), 20)
            y = wrap(y - (x_old >> step), 20)
            z = (z + ATAN[step]) & 0xFFFF
        else:
            x = wrap(x - (y >> step), 20)
            y = wrap(y + (x_old >> step), 20)
            z = (z - ATAN[step]) & 0xFFFF

    return min(x >> 3, 65535), z


def bank_entry(iq_word):
    magnitude, phase = cordic_vector(*split_iq(iq_word))
    return ((magnitude & 0xFFFF) << 16) | phase


def gain_compensate(magnitude):
    return (magnitude * GAIN_COMP) >> 15


def cordic_rotate(gain, angle):
    """I and Q of a cell of compensated magnitude gain at angle (2^-16 turn)."""
    x, y, z = wrap(4 * gain, 20), 0, angle & 0xFFFF
    if 0x4000 <= z < 0xC000:
        x = wrap(-4 * gain, 20)
        z = (z - 0x8000) & 0xFFFF
    z = wrap(z, 16)

    for step in range(16):
        x_old = x
        if z >= 0:
            x = wrap(x - (y >> step), 20)
            y = wrap(y + (x_old >> step), 20)
            z = wrap(z - ATAN[step], 16)
        else:
            x = wrap(x + (y >> step), 20)
            y = wrap(y - (x_old >> step), 20)
            z = wrap(z + ATAN[step], 16)

    return sat16(x >> 2), sat16(y >> 2)


def rotate_cell(entry, theta):
    """Corrected output word of a bank entry turned back by theta."""
    magnitude = entry >> 16
    phase = entry & 0xFFFF
    i, q = cordic_rotate(gain_compensate(magnitude), (phase - theta) & 0xFFFF)
    return join_iq(i, q)


def rotation_angles(rotation_phase, rotation_slope, count):
    """Angle theta of each output carrier n = 0 .. count-1."""
    angles = []
    for n in range(count):
        angle = ((rotation_phase << 8) + n * rotation_slope) & 0xFFFFFF
        angles.append(angle >> 8)
    return angles


def lane_offsets(lanes):
    passes = -(-64 // lanes)
    offsets = []
    for search_pass in range(passes):
        row = []
        for j in range(lanes):
            d = search_pass * lanes + j - 32
            row.append(d if d <= 31 else None)
        offsets.append(row)
    return offsets


def flagged_carriers(pattern):
    return [k for k in range(512) if pattern[k] & 0x8000]


def correlate(phases, pattern, d):
    """Accumulators (C_cos, C_sin) of the lane at offset d over one pass."""
    c_cos = 0
    c_sin = 0
    last = 0
    have_last = False
    for k in flagged_carriers(pattern):
        m = k + d
        if m < 0 or m > 511:
            continue
        word = pattern[k]
        if have_last:
            error = (phases[m] - last - 16 * (word & 0xFFF)) & 0xFFFF
            index = error >> 10
            c_cos = wrap(c_cos + COS_TABLE[index], 18)
            c_sin = wrap(c_sin + SIN_TABLE[index], 18)
        last = phases[m]
        have_last = True
    return c_cos, c_sin


def copy_phases(phases, slope):
    """Phases of one slope copy: address m turned by -slope*m, slope in 2^-16 turn a carrier."""
    return [(phase - slope * m) & 0xFFFF for m, phase in enumerate(phases)]


def search_copies(phases, pattern, lanes, slopes=None):
    """Best (offset, copy) and its power over the whole search. At equal power the
    smaller offset wins, and then the lower copy number."""
    if slopes is None:
        slopes = COPY_SLOPES
    best = (-1, None, None)
    for h, slope in enumerate(slopes):
        turned = copy_phases(phases, slope)
        for row in lane_offsets(lanes):
            for d in row:
                if d is None:
                    continue
                c_cos, c_sin = correlate(turned, pattern, d)
                power = c_cos * c_cos + c_sin * c_sin
                if power > best[0] or (power == best[0] and (d, h) < (best[1], best[2])):
                    best = (power, d, h)
    power, offset, copy = best
    return offset, copy, power


def search(phases, pattern, lanes, slopes=None):
    """Best offset and its power over the whole search, as the correlator reports them."""
    offset, _, power = search_copies(phases, pattern, lanes, slopes)
    return offset, power


def peak_found(power, threshold):
    return (power >> 2) > threshold
