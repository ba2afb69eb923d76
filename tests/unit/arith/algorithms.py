"""Bit-level model of the RTL arithmetic"""

from golden import ATAN, wrap

WIDTH = 21


def invert(value, negate):
    return ~value if negate else value


def signed_rows(terms):
    """Sum of rows (value, shift, negative): each negative row is the inverted
    value shifted left plus 2**shift, the way the RTL builds it."""
    total = 0
    constant = 0
    for value, shift, negative in terms:
        total += invert(value, negative) << shift
        if negative:
            constant += 1 << shift
    return total, constant


# Angle path


def angle_offset(first, prefix):
    """Residual angle subtracted after the iterations in prefix (1 means z >= 0)."""
    return sum(ATAN[first + j] if bit else -ATAN[first + j] for j, bit in enumerate(prefix))


def directions(z_first, first, count):
    """Directions of iterations first.. from a comparator tree, then the next z."""
    prefix = []
    for i in range(count):
        prefix.append(1 if z_first >= angle_offset(first, prefix) else 0)
    return prefix, wrap(z_first - angle_offset(first, prefix), 16)


def angle_start(angle):
    """Half-turn decision and the residual angle z0 after it."""
    flip = ((angle >> 11) ^ (angle >> 10)) & 1
    z_start = wrap((angle << 4) ^ (flip << 15), 16)
    return flip, z_start


# Rotation, first three iterations from the input


def rotate_first(i_value, q_value, flip, d0, d1, d2):
    """Twice the result of iterations 0 to 2 as the A rows plus the V rows,
    which direction 2 adds or subtracts as a whole."""
    x_a = [(i_value, 3, flip), (i_value, 2, not (flip ^ d0 ^ d1)), (q_value, 3, flip ^ d0), (q_value, 2, flip ^ d1)]
    x_v = [(i_value, 1, flip ^ d0), (i_value, 0, flip ^ d1), (q_value, 1, not flip), (q_value, 0, flip ^ d0 ^ d1)]
    y_a = [(q_value, 3, flip), (q_value, 2, not (flip ^ d0 ^ d1)), (i_value, 3, not (flip ^ d0)), (i_value, 2, not (flip ^ d1))]
    y_v = [(q_value, 1, flip ^ d0), (q_value, 0, flip ^ d1), (i_value, 1, flip), (i_value, 0, not (flip ^ d0 ^ d1))]
    results = []
    for a_terms, v_terms, round_up in ((x_a, x_v, d2), (y_a, y_v, 1 - d2)):
        a_sum, a_units = signed_rows(a_terms)
        v_sum, v_units = signed_rows(v_terms)
        v_total = v_sum + v_units
        twice = a_sum + a_units + (v_total if d2 else -v_total) + round_up
        results.append(wrap(twice >> 1, WIDTH))
    return tuple(results)


# Rotation, three iterations k..k+2 from resolved x and y


def low(value, bits):
    return value & ((1 << bits) - 1)


def rotate_triple(x, y, k, a, b, c):
    """a, b, c are the direction bits of iterations k, k+1, k+2 (1: z >= 0)."""
    m1 = k + 1
    m2 = k + 2

    # first carries, from the low bits of iterations k
    g_x = (low(x, m1) + low(invert(y >> k, a), m1) + a) >> m1
    g_y = (low(y, m1) + low(invert(x >> k, not a), m1) + (1 - a)) >> m1
    e_x2 = g_y if not b else 1 - g_y
    e_y2 = g_x if b else 1 - g_x
    k_x2 = a + b
    k_y2 = (1 - a) + (1 - b)

    # rows of x2 and y2
    x2_rows = [x, invert(y >> k, a), invert(y >> m1, b), invert(x >> (2 * k + 1), a == b)]
    y2_rows = [y, invert(x >> k, not a), invert(x >> m1, not b), invert(y >> (2 * k + 1), a == b)]

    # second carries, from the low bits of x2 and y2
    gamma_x = (sum(low(r, m2) for r in x2_rows) + k_x2 + e_x2) >> m2
    gamma_y = (sum(low(r, m2) for r in y2_rows) + k_y2 + e_y2) >> m2
    assert 0 <= gamma_x <= 3 and 0 <= gamma_y <= 3

    # rows of iteration k+2
    x3_rows = x2_rows + [
        invert(y >> m2, c),
        invert(x >> (2 * k + 2), a == c),
        invert(x >> (2 * k + 3), b == c),
        invert(y >> (3 * k + 3), (a ^ b ^ c) == 0),
    ]
    y3_rows = y2_rows + [
        invert(x >> m2, not c),
        invert(y >> (2 * k + 2), a == c),
        invert(y >> (2 * k + 3), b == c),
        invert(x >> (3 * k + 3), (a ^ b ^ c) == 1),
    ]
    x3 = sum(x3_rows) + k_x2 + c + e_x2 + (gamma_y if not c else 3 - gamma_y)
    y3 = sum(y3_rows) + k_y2 + (1 - c) + e_y2 + (gamma_x if c else 3 - gamma_x)
    return wrap(x3, WIDTH), wrap(y3, WIDTH)


def rotate_pair(x, y, k, a, b):
    """Iterations k and k+1 from resolved x and y, as ulc_cordic_pair."""
    m1 = k + 1
    g_x = (low(x, m1) + low(invert(y >> k, a), m1) + a) >> m1
    g_y = (low(y, m1) + low(invert(x >> k, not a), m1) + (1 - a)) >> m1
    x2 = x + invert(y >> k, a) + invert(y >> m1, b) + invert(x >> (2 * k + 1), a == b) + a + b
    y2 = y + invert(x >> k, not a) + invert(x >> m1, not b) + invert(y >> (2 * k + 1), a == b) + (1 - a) + (1 - b)
    x2 += (1 - g_y) if b else g_y
    y2 += g_x if b else 1 - g_x
    return wrap(x2, WIDTH), wrap(y2, WIDTH)


def rotate_single(x, y, k, a):
    x1 = x + invert(y >> k, a) + a
    y1 = y + invert(x >> k, not a) + (1 - a)
    return wrap(x1, WIDTH), wrap(y1, WIDTH)


def csd_digits(value):
    """Canonical signed digits, least significant first."""
    digits = []
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            value -= digit
        else:
            digit = 0
        digits.append(digit)
        value >>= 1
    return digits


def scale_rows(x, gain, saturate):
    total = 65536
    for shift, digit in enumerate(csd_digits(gain)):
        if digit:
            total += invert(x, digit < 0) << shift
            total += (1 << shift) if digit < 0 else 0
    value = total >> 17
    if not saturate:
        return wrap(value, 16), False
    clamped = min(max(value, -32768), 32767)
    return clamped, clamped != value


def rotate_value(i_value, q_value, angle, gain=19898, saturate=True, values=1):
    """One value through the 5-stage pipeline of one value or the 8-stage
    pipeline of several."""
    if values > 1:
        return rotate_value_long(i_value, q_value, angle, gain, saturate)
    flip, z_start = angle_start(angle)
    first, z6 = directions(z_start, 0, 6)
    x, y = rotate_first(i_value, q_value, flip, first[0], first[1], first[2])
    x, y = rotate_triple(x, y, 3, first[3], first[4], first[5])
    middle, z9 = directions(z6, 6, 3)
    x, y = rotate_triple(x, y, 6, *middle)
    last, _ = directions(z9, 9, 3)
    x, y = rotate_triple(x, y, 9, *last)
    out_i, sat_i = scale_rows(x, gain, saturate)
    out_q, sat_q = scale_rows(y, gain, saturate)
    return out_i, out_q, sat_i, sat_q


def rotate_value_long(i_value, q_value, angle, gain, saturate):
    flip, z_start = angle_start(angle)
    first, z = directions(z_start, 0, 3)
    x, y = rotate_first(i_value, q_value, flip, *first)
    pair, z = directions(z, 3, 2)
    for k in (3, 5, 7, 9):
        count = 2 if k < 9 else 1
        following, z = directions(z, k + 2, count)
        x, y = rotate_pair(x, y, k, *pair)
        pair = following
    x, y = rotate_single(x, y, 11, pair[0])
    out_i, sat_i = scale_rows(x, gain, saturate)
    out_q, sat_q = scale_rows(y, gain, saturate)
    return out_i, out_q, sat_i, sat_q


# Slope loop


def slope_loop(slope, step, gain_shift):
    """One update in the carry-save form of the RTL: one carry-propagate add."""
    mask = 0xFFF
    slope_u = slope & mask
    step_u = step & mask
    shifted_step = (wrap(step, 12) >> gain_shift) & mask
    correction = 0
    if gain_shift:
        correction = (1 << (12 - gain_shift)) if step_u >> 11 else (-(1 << (12 - gain_shift))) & mask
    shifted_slope = (wrap(slope, 12) >> gain_shift) & mask
    low_mask = (1 << gain_shift) - 1
    borrow = 1 if (step_u & low_mask) < (slope_u & low_mask) else 0
    below = 1 if (step_u & 0x7FF) < (slope_u & 0x7FF) else 0
    sign_step = step_u >> 11
    sign_slope = slope_u >> 11
    overflow = (sign_step != sign_slope) and (below if sign_step else not below)
    total = slope_u + (~shifted_slope & mask) + shifted_step + (correction if overflow else 0) + (1 - borrow)
    return wrap(total, 12)


# Interpolation


def interp_rows(anchor_a, anchor_b, fraction):
    """Distributed arithmetic: one row per input bit, the sign row negated."""
    c1 = (256 * fraction + 24) // 48 if fraction < 48 else 0
    c0 = 256 - c1
    total = 2048 + (1 << 15)
    a_u = anchor_a & 0xFFFF
    b_u = anchor_b & 0xFFFF
    for bit in range(16):
        pair = ((a_u >> bit) & 1, (b_u >> bit) & 1)
        select = {(0, 0): 0, (1, 0): c0, (0, 1): c1, (1, 1): 256}[pair]
        if bit < 15:
            total += select << bit
        else:
            total += (~select & 0x3FF) << 15
    value = wrap(total, 25) >> 12
    clamped = min(max(value, -2048), 2047)
    return clamped, clamped != value


# Complex multiply-accumulate


def booth_rows(sample, weight, negate):
    """Radix-4 Booth rows of sample*weight (or -sample*weight) modulo 2**31.
    The sign of a row is the top bit of its group (flipped to negate), also
    for the digit 0 of group 111, as in the RTL."""
    width = 31
    mask = (1 << width) - 1
    total = 0
    w_u = weight & 0xFFF
    for row in range(6):
        group = ((w_u << 1) >> (2 * row)) & 7
        magnitude = {0: 0, 1: 1, 2: 1, 3: 2, 4: 2, 5: 1, 6: 1, 7: 0}[group] * sample
        negative = bool(group >> 2) != negate
        part = wrap(invert(magnitude, negative), 17)
        # sign-extension constant: {~sign, low 16 bits} minus 2**16
        encoded = (part & 0xFFFF) | ((1 - ((part >> 16) & 1)) << 16)
        total += (encoded << (2 * row)) - (1 << (2 * row + 16)) + ((1 << (2 * row)) if negative else 0)
    return total & mask
