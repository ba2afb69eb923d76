"""Arithmetic of the reference model"""

import math

import numpy as np
import pytest

from model.ulc_model import (
    ATAN, bfp_exponent, bfp_record, bfp_unpack, cordic_rotate, cordic_rotate_array,
    cordic_vector, cordic_vector_array, interp, interp_coefficients, ramp_angle,
    ramp_angles, ramp_step, rotate_anchor, rotate_anchor_array, rotate_sample,
    rotate_sample_array, round16, slope_update, track_slope, wrap,
)

GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(12))
CORNERS = [(i, q) for i in (-32768, -32767, 0, 32767) for q in (-32768, -32767, 0, 32767)]


def worst_angle_error():
    """Largest gap, in 1/65536 turn, between a 12-bit angle and the turn the iterations make."""
    true_steps = [65536 * math.atan(2.0 ** -i) / (2 * math.pi) for i in range(12)]
    worst = 0.0
    for theta in range(4096):
        z = wrap(16 * theta, 16)
        turned = 0.0
        if z >= 16384 or z < -16384:
            z = wrap(z - 32768, 16)
            turned = 32768.0
        for shift, step in enumerate(ATAN):
            if z >= 0:
                z -= step
                turned += true_steps[shift]
            else:
                z += step
                turned -= true_steps[shift]
        gap = (16 * theta - turned + 32768) % 65536 - 32768
        worst = max(worst, abs(gap))
    return worst


def float_cordic(i, q, theta):
    """Same decisions as the core, exact arithmetic, gain K included."""
    value = complex(4 * i, 4 * q)
    z = wrap(16 * theta, 16)
    if z >= 16384 or z < -16384:
        value = -value
        z = wrap(z - 32768, 16)
    for shift, step in enumerate(ATAN):
        sign = 1 if z >= 0 else -1
        value *= complex(1, sign * 2.0 ** -shift)
        z -= sign * step
    return value


@pytest.fixture(scope="module")
def random_points():
    rng = np.random.default_rng(7)
    count = 200_000
    return rng.integers(-32768, 32768, count), rng.integers(-32768, 32768, count), rng.integers(0, 4096, count)


# Worked examples, each checked by hand from the formulas of the specification.
# The last case carries a wrong expected value on purpose and must fail.
WORKED = [
    # x=4, y=0, z=0 -> (4,4) (6,2) (6,1) and small shifts leave (6,1)
    ("rotate 1 by 0", cordic_rotate, (1, 0, 0), (6, 1), False),
    # z=16384 turns by half first; floor shifts of -4, -6, -8 give (-3,-6)
    ("rotate -1 by 90 deg", cordic_rotate, (-1, 0, 1024), (-3, -6), False),
    # x: 1024 1024 1536 1664 1680 1685 1685 1686 1687 ... y ends at 2
    ("rotate 256 by 0", cordic_rotate, (256, 0, 0), (1687, 2), False),
    # (1687*19898 + 65536) >>> 17 = 256, (2*19898 + 65536) >>> 17 = 0
    ("sample 256 by 0", rotate_sample, (256, 0, 0), (256, 0, 0), False),
    # (1687*9949 + 65536) >>> 17 = 128
    ("anchor 256 by 0", rotate_anchor, (256, 0, 0), (128, 0), False),
    # x ends at 1690, z at -3: angle (5 >>> 4) = 0, magnitude 1690 >>> 3 = 211
    ("vector 256", cordic_vector, (256, 0), (0, 211), False),
    # C1[24] = 6168 div 48 = 128: (1000*128 + 2000*128 + 2048) >>> 12 = 94
    ("interp j=24", interp, (1000, 2000, 24), (94, False), False),
    # C1[1] = 5, C0 = 251: (25100 + 1000 + 2048) >>> 12 = 6
    ("interp j=1", interp, (100, 200, 1), (6, False), False),
    # 32767*256 + 2048 = 8390400, >>> 12 = 2048, clamps to 2047
    ("interp saturates", interp, (32767, 32767, 0), (2047, True), False),
    ("interp negative full scale", interp, (-32768, -32768, 0), (-2048, False), False),
    # d = 4194288 >>> 6 = 65535
    ("ramp step 48", ramp_step, (48,), 65535, False),
    # d = -87381 >>> 6 = -1366, acc(24) = -32784, (-16 >>> 16) mod 4096 = 4095
    ("ramp -1 at k=24", ramp_angle, (-1, 24), 4095, False),
    ("ramp -1 at k=23", ramp_angle, (-1, 23), 0, False),
    ("ramp 48 at k=1", ramp_angle, (48, 1), 1, False),
    # (11263 + 1024) >>> 11 = 5
    ("round 11263", round16, (11263,), (5, False), False),
    ("round -1025", round16, (-1025,), (-1, False), False),
    ("round -1024", round16, (-1024,), (0, False), False),
    ("round high", round16, (32767 * 2048 + 1024,), (32767, True), False),
    ("round low", round16, (-32768 * 2048 - 1025,), (-32768, True), False),
    # step - slope = 100, >>> 2 = 25
    ("slope gain 2", slope_update, (0, 100, 2), 25, False),
    # wrap_12(-4000) = 96, 2000 + 96 wraps to -2000
    ("slope wraps", slope_update, (2000, -2000, 0), -2000, False),
    ("exponent 300", bfp_exponent, ([300] + [0] * 23,), 1, False),
    ("exponent -256", bfp_exponent, ([-256] + [0] * 23,), 0, False),
    ("exponent -257", bfp_exponent, ([-257] + [0] * 23,), 1, False),
    ("exponent 512", bfp_exponent, ([0] * 23 + [512],), 2, False),
    ("exponent full scale", bfp_exponent, ([-32768] + [32767] * 23,), 7, False),
    ("record 300", bfp_record, (2, 5, 100, [300] + [0] * 23),
     ((1 << 60) | (2 << 58) | (5 << 54) | (100 << 45) | (1 << 41) | (150 << 15), 0, 0, 0), False),
    ("record last mantissa", bfp_record, (3, 13, 272, [0] * 23 + [-1]),
     ((1 << 60) | (3 << 58) | (13 << 54) | (272 << 45), 0, 0, 0x1FF), False),
    ("negative check, wrong value", interp, (1000, 2000, 24), (95, False), True),
]


@pytest.mark.parametrize("name,function,arguments,expected,bites", WORKED, ids=[case[0] for case in WORKED])
def test_worked_example(name, function, arguments, expected, bites):
    def check():
        assert function(*arguments) == expected, name

    if bites:
        with pytest.raises(AssertionError):
            check()
    else:
        check()


def test_rotation_against_complex_product(random_points):
    i, q, theta = random_points
    worst = worst_angle_error()
    assert 6.0 < worst < 7.0
    x, y, _ = rotate_sample_array(i, q, theta)
    exact = (i + 1j * q) * np.exp(2j * np.pi * theta / 4096)
    error = np.maximum(np.abs(x - np.clip(exact.real, -32768, 32767)), np.abs(y - np.clip(exact.imag, -32768, 32767)))
    bound = 2 + np.abs(i + 1j * q) * 2 * np.pi * worst / 65536
    print(f"sample rotator: largest error {error.max():.2f} LSB, largest excess over bound {(error - bound).max():.2f}")
    assert (error <= bound).all()


def test_rotation_against_float_cordic():
    rng = np.random.default_rng(11)
    worst = 0.0
    for _ in range(3000):
        i, q, theta = (int(v) for v in (rng.integers(-32768, 32768), rng.integers(-32768, 32768), rng.integers(0, 4096)))
        x, y = cordic_rotate(i, q, theta)
        ideal = float_cordic(i, q, theta)
        worst = max(worst, abs(x - ideal.real), abs(y - ideal.imag))
    # Eleven truncating shifts, each below one LSB in x and y, bound the error by 11 * sqrt(2)
    print(f"rotation against float CORDIC: largest error {worst:.2f} of 15.6")
    assert worst <= 11 * math.sqrt(2)


def test_anchor_rotation_against_complex_product(random_points):
    i, q, theta = random_points
    x, y = rotate_anchor_array(i, q, theta)
    exact = (i + 1j * q) * np.exp(2j * np.pi * theta / 4096) / 2
    error = np.maximum(np.abs(x - exact.real), np.abs(y - exact.imag))
    bound = 1 + np.abs(exact) * 2 * np.pi * worst_angle_error() / 65536
    assert (error <= bound).all()


def test_vectoring_against_atan2(random_points):
    i, q, _ = random_points
    angle, magnitude = cordic_vector_array(i, q)
    size = np.abs(i + 1j * q)
    exact = np.angle(i + 1j * q) * 4096 / (2 * np.pi)
    difference = (angle - exact + 2048) % 4096 - 2048
    large = size >= 1000
    print(f"vectoring: angle error {np.abs(difference[large]).max():.3f}, magnitude error {np.abs(magnitude - size * GAIN / 2).max():.3f}")
    assert np.abs(difference[large]).max() <= 1.5
    assert np.abs(magnitude - size * GAIN / 2).max() <= 2
    assert magnitude.max() < 65536


def test_scalar_and_array_agree(random_points):
    i, q, theta = (values[:3000] for values in random_points)
    x, y = cordic_rotate_array(i, q, theta)
    sx, sy, count = rotate_sample_array(i, q, theta)
    ax, ay = rotate_anchor_array(i, q, theta)
    va, vm = cordic_vector_array(i, q)
    for index in range(len(i)):
        args = (int(i[index]), int(q[index]), int(theta[index]))
        assert cordic_rotate(*args) == (x[index], y[index])
        assert rotate_sample(*args) == (sx[index], sy[index], count[index])
        assert rotate_anchor(*args) == (ax[index], ay[index])
        assert cordic_vector(*args[:2]) == (va[index], vm[index])


def test_full_scale_sample_saturates_at_45_degrees():
    i, q, count = rotate_sample(-32768, -32768, 512)
    assert q == -32768 and count >= 1
    assert abs(i) <= 32


def test_anchor_corners_fit_16_bits_at_every_angle():
    angles = np.arange(4096)
    for i, q in CORNERS:
        x, y = rotate_anchor_array(i, q, angles)
        assert x.min() >= -32768 and x.max() <= 32767, (i, q)
        assert y.min() >= -32768 and y.max() <= 32767, (i, q)
    x, y = rotate_anchor_array(32767, 32767, angles)
    print(f"anchor (32767, 32767): largest component {max(np.abs(x).max(), np.abs(y).max())}")


def test_cordic_stays_in_21_bits():
    angles = np.arange(4096)
    for i, q in CORNERS:
        x, y = cordic_rotate_array(i, q, angles)
        assert np.abs(x).max() < 1 << 20 and np.abs(y).max() < 1 << 20


def test_interpolation_against_float():
    rng = np.random.default_rng(5)
    for _ in range(20000):
        a, b = (int(v) for v in rng.integers(-23200, 23200, 2))
        j = int(rng.integers(0, 48))
        w, saturated = interp(a, b, j)
        exact = (a * (1 - j / 48) + b * j / 48) / 16
        c0, c1 = interp_coefficients(j)
        assert c0 + c1 == 256
        assert not saturated
        # C1 is 256 j / 48 rounded, off by at most 1/2, and the result is rounded
        assert abs(w - exact) <= 0.5 + abs(b - a) / 8192


def test_ramp_against_float():
    for slope in (-2048, -1000, -1, 0, 1, 47, 48, 700, 2047):
        steps = ramp_angles(slope)
        closed = [ramp_angle(slope, k) for k in range(3276)]
        assert steps == closed
        for k in range(0, 3276, 7):
            exact = k * slope / 48
            difference = (steps[k] - exact + 2048) % 4096 - 2048
            # 87381 * 48 is 2^22 - 16, and the shift by 6 drops under 1/65536 per step
            drift = k * (abs(slope) / 48 * 16 / 2 ** 22 + 1 / 65536)
            assert abs(difference) <= 0.5 + drift, (slope, k)


def test_round16_against_float():
    rng = np.random.default_rng(9)
    for total in rng.integers(-(1 << 30), 1 << 30, 5000):
        total = int(total)
        expected = min(max(math.floor((total + 1024) / 2048), -32768), 32767)
        assert round16(total)[0] == expected


def test_slope_loop_against_float():
    for slope in range(-2048, 2048, 37):
        for step in range(-2048, 2048, 53):
            for gain in range(8):
                new = slope_update(slope, step, gain)
                error = ((step - slope + 2048) % 4096) - 2048
                exact = slope + math.floor(error / 2 ** gain)
                assert new == ((exact + 2048) % 4096) - 2048


def test_tracker_follows_a_ramp():
    for step in (-300, -17, 0, 5, 100, 900):
        points = []
        for n in range(69):
            value = 20000 * complex(math.cos(2 * math.pi * n * step / 4096), math.sin(2 * math.pi * n * step / 4096))
            points.append((round(value.real), round(value.imag)))
        assert abs(track_slope(points, 0, 0, 256) - step) <= 1
        # The floor shift leaves a dead band of 2^G - 1 below the step
        for gain in (1, 2, 3):
            tracked = track_slope(points, 0, gain, 256)
            assert step - (2 ** gain - 1) - 1 <= tracked <= step + 1, (step, gain, tracked)
        assert track_slope(points, 0, 2, 20000) == 0


def test_bfp_round_trip():
    rng = np.random.default_rng(3)
    for trial in range(3000):
        scale = int(rng.integers(0, 16))
        values = [int(v) for v in rng.integers(-(1 << scale), 1 << scale, 24)]
        values = [min(max(v, -32768), 32767) for v in values]
        layer, symbol, prb = trial % 4, trial % 14, trial % 273
        words = bfp_record(layer, symbol, prb, values)
        assert all(0 <= word < 1 << 64 for word in words)
        kind, got_layer, got_symbol, got_prb, exponent, mantissas, zero = bfp_unpack(words)
        assert (kind, got_layer, got_symbol, got_prb, zero) == (1, layer, symbol, prb, 0)
        for value, mantissa in zip(values, mantissas):
            assert mantissa << exponent <= value < (mantissa + 1) << exponent
        if exponent:
            assert not all(-256 <= v >> (exponent - 1) <= 255 for v in values)
