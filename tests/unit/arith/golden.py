"""Arithmetic golden model of the partition units

Every function follows the formulas of the interface specification, section
"Arithmetic", and nothing of the hardware structure.
"""

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def cordic_rotate(i_value, q_value, angle):
    x = 4 * i_value
    y = 4 * q_value
    z = wrap(16 * angle, 16)
    if z >= 16384 or z < -16384:
        x = -x
        y = -y
        z = wrap(z - 32768, 16)
    for i in range(12):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        z = wrap(z, 16)
        assert fits(x, 21) and fits(y, 21)
    return x, y


def cordic_vector(i_value, q_value):
    x = 4 * i_value
    y = 4 * q_value
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = -32768
    for i in range(12):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        z = wrap(z, 16)
        assert fits(x, 21) and fits(y, 21)
    angle = ((z + 8) >> 4) & 0xFFF
    magnitude = x >> 3
    assert 0 <= magnitude < 65536
    return angle, magnitude


def scale(x, gain, saturate):
    value = (x * gain + 65536) >> 17
    return (sat(value, 16), value != sat(value, 16)) if saturate else (value, False)


def rotate(i_value, q_value, angle, gain=19898, saturate=True):
    """One rotator output: (I, Q, I clamped, Q clamped)."""
    x, y = cordic_rotate(i_value, q_value, angle)
    out_i, sat_i = scale(x, gain, saturate)
    out_q, sat_q = scale(y, gain, saturate)
    if not saturate:
        assert fits(out_i, 16) and fits(out_q, 16)
    return out_i, out_q, sat_i, sat_q


def slope_update(slope, step, gain_shift):
    return wrap(slope + (wrap(step - slope, 12) >> gain_shift), 12)


def coefficients(fraction):
    c1 = (256 * fraction + 24) // 48
    return 256 - c1, c1


def interpolate(anchor_a, anchor_b, fraction):
    """One weight component: (value, clamped). Fractions 48 to 63 act as 0."""
    c0, c1 = coefficients(fraction if fraction < 48 else 0)
    value = (anchor_a * c0 + anchor_b * c1 + 2048) >> 12
    return sat(value, 12), value != sat(value, 12)


def complex_product(s_i, s_q, w_i, w_q):
    return s_i * w_i - s_q * w_q, s_i * w_q + s_q * w_i


def track_packet(slope, anchors, gain_shift, threshold):
    """Slope after one packet; anchors is a list of (I, Q) of the tracked layer."""
    measured = [cordic_vector(i_value, q_value) for i_value, q_value in anchors]
    for n in range(1, len(measured)):
        angle, magnitude = measured[n]
        last_angle, last_magnitude = measured[n - 1]
        if magnitude > threshold and last_magnitude > threshold:
            slope = slope_update(slope, wrap(angle - last_angle, 12), gain_shift)
    return slope
