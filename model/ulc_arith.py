"""Utila-ULC arithmetic"""

import numpy as np

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

ANCHORS = 69
SUBCARRIERS = 3276
PRB_COUNT = 273
LAYERS = 4


# Integer helpers

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def wrap_array(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def split_iq(word):
    """Signed I and Q of a 32-bit word with I in the upper half."""
    return wrap(word >> 16, 16), wrap(word, 16)


def join_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


# CORDIC core

def cordic_rotate(i, q, angle12):
    """Rotation mode: (x, y) after the 12 iterations, gain K and a factor of 4."""
    x = 4 * i
    y = 4 * q
    z = wrap(16 * angle12, 16)
    if z >= 16384 or z < -16384:
        x = -x
        y = -y
        z = wrap(z - 32768, 16)
    for shift, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> shift), y + (x >> shift), z - step
        else:
            x, y, z = x + (y >> shift), y - (x >> shift), z + step
        z = wrap(z, 16)
    return x, y


def cordic_vector(i, q):
    """Vectoring mode: (angle12, magnitude16)."""
    x = 4 * i
    y = 4 * q
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = -32768
    for shift, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> shift), y - (x >> shift), z + step
        else:
            x, y, z = x - (y >> shift), y + (x >> shift), z - step
        z = wrap(z, 16)
    angle = ((z + 8) >> 4) & 0xFFF
    magnitude = x >> 3
    return angle, magnitude


def cordic_rotate_array(i, q, angle12):
    x = 4 * np.asarray(i, dtype=np.int64)
    y = 4 * np.asarray(q, dtype=np.int64)
    z = wrap_array(16 * np.asarray(angle12, dtype=np.int64), 16)
    x, y, z = np.broadcast_arrays(x, y, z)
    flip = (z >= 16384) | (z < -16384)
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)
    z = np.where(flip, wrap_array(z - 32768, 16), z)
    for shift, step in enumerate(ATAN):
        up = z >= 0
        x_shifted = x >> shift
        y_shifted = y >> shift
        x, y = np.where(up, x - y_shifted, x + y_shifted), np.where(up, y + x_shifted, y - x_shifted)
        z = np.where(up, z - step, z + step)
    return x, y


def cordic_vector_array(i, q):
    x = 4 * np.asarray(i, dtype=np.int64)
    y = 4 * np.asarray(q, dtype=np.int64)
    x, y = np.broadcast_arrays(x, y)
    left = x < 0
    x = np.where(left, -x, x)
    y = np.where(left, -y, y)
    z = np.where(left, -32768, 0).astype(np.int64)
    for shift, step in enumerate(ATAN):
        up = y >= 0
        x_shifted = x >> shift
        y_shifted = y >> shift
        x, y = np.where(up, x + y_shifted, x - y_shifted), np.where(up, y - x_shifted, y + x_shifted)
        z = np.where(up, z + step, z - step)
    angle = ((z + 8) >> 4) & 0xFFF
    magnitude = x >> 3
    return angle, magnitude


# Rotators

def scale_sample(value):
    return (value * 19898 + 65536) >> 17


def scale_anchor(value):
    return (value * 9949 + 65536) >> 17


def rotate_sample(i, q, angle12):
    """Sample rotator: (i, q, number of saturated components)."""
    x, y = cordic_rotate(i, q, angle12)
    x = scale_sample(x)
    y = scale_sample(y)
    count = int(x != sat(x, 16)) + int(y != sat(y, 16))
    return sat(x, 16), sat(y, 16), count


def rotate_anchor(i, q, angle12):
    """Anchor rotator: (i, q), unsaturated."""
    x, y = cordic_rotate(i, q, angle12)
    return scale_anchor(x), scale_anchor(y)


def rotate_sample_array(i, q, angle12):
    """Returns rotated i, q and the number of saturated components per element."""
    x, y = cordic_rotate_array(i, q, angle12)
    x = scale_sample(x)
    y = scale_sample(y)
    count = ((x > 32767) | (x < -32768)).astype(np.int64) + ((y > 32767) | (y < -32768)).astype(np.int64)
    return np.clip(x, -32768, 32767), np.clip(y, -32768, 32767), count


def rotate_anchor_array(i, q, angle12):
    x, y = cordic_rotate_array(i, q, angle12)
    return scale_anchor(x), scale_anchor(y)


# Slope tracker

def slope_update(slope, step, gain):
    return wrap(slope + (wrap(step - slope, 12) >> gain), 12)


def track_slope(points, slope, gain, threshold):
    """Slope after the steps of one packet; points are the 69 raw (I, Q) of the tracked layer."""
    measured = [cordic_vector(i, q) for i, q in points]
    for n in range(1, len(measured)):
        angle_before, magnitude_before = measured[n - 1]
        angle, magnitude = measured[n]
        if magnitude > threshold and magnitude_before > threshold:
            step = wrap(angle - angle_before, 12)
            slope = slope_update(slope, step, gain)
    return slope


# Sample ramp

def ramp_step(slope):
    """Accumulator increment d for a 12-bit slope."""
    return (wrap(slope, 12) * 87381) >> 6


def ramp_angle(slope, k):
    """Ramp angle theta(k) of subcarrier k for a slope."""
    accumulator = wrap(k * ramp_step(slope), 28)
    return ((accumulator + 32768) >> 16) & 0xFFF


def ramp_angles(slope, count=SUBCARRIERS):
    """theta(0) to theta(count - 1), built step by step as the accumulator does."""
    step = ramp_step(slope)
    accumulator = 0
    angles = []
    for k in range(count):
        if k:
            accumulator = wrap(accumulator + step, 28)
        angles.append(((accumulator + 32768) >> 16) & 0xFFF)
    return angles


# Interpolation

def interp_coefficients(j):
    c1 = (256 * j + 24) // 48
    return 256 - c1, c1


def interp(a, b, j):
    """Weight component between anchor values a and b at fraction j/48: (w, saturated)."""
    c0, c1 = interp_coefficients(j)
    raw = (a * c0 + b * c1 + 2048) >> 12
    return sat(raw, 12), raw != sat(raw, 12)


def interp_at(anchors, k):
    """Anchor values and j for subcarrier k, with the last group on anchor 68 alone."""
    n = k // 48
    if n >= ANCHORS - 1:
        return anchors[ANCHORS - 1], anchors[ANCHORS - 1], 0
    return anchors[n], anchors[n + 1], k % 48


# Rounding and block floating point

def round16(total):
    """Top rounding of the eight-partition sum: (y, saturated)."""
    raw = (total + 1024) >> 11
    return sat(raw, 16), raw != sat(raw, 16)


def bfp_exponent(values):
    for exponent in range(8):
        if all(-256 <= (v >> exponent) <= 255 for v in values):
            return exponent
    raise ValueError("values exceed 16 bits")


def bfp_record(layer, symbol, prb, values24):
    """PRB record as four 64-bit words, word 0 first."""
    if len(values24) != 24:
        raise ValueError("a PRB record holds 24 values")
    exponent = bfp_exponent(values24)
    record = (0x1 << 252) | ((layer & 3) << 250) | ((symbol & 0xF) << 246)
    record |= ((prb & 0x1FF) << 237) | (exponent << 233)
    for index, value in enumerate(values24):
        mantissa = (value >> exponent) & 0x1FF
        record |= mantissa << (207 - 9 * index)
    mask = (1 << 64) - 1
    return tuple((record >> (192 - 64 * word)) & mask for word in range(4))


def bfp_unpack(words):
    """Fields of a PRB record: (type, layer, symbol, prb, exponent, mantissas)."""
    record = 0
    for word in words:
        record = (record << 64) | word
    mantissas = [wrap(record >> (207 - 9 * index), 9) for index in range(24)]
    return ((record >> 252) & 0xF, (record >> 250) & 3, (record >> 246) & 0xF,
            (record >> 237) & 0x1FF, (record >> 233) & 0xF, mantissas,
            (record >> 216) & 0x1FFFF)
