#!/usr/bin/env python3
"""Comparison of the RTL algorithms with the golden formulas"""

import random
import sys

import numpy as np

import algorithms
import golden

CORNERS = [-32768, -32767, -16384, -1, 0, 1, 16383, 32766, 32767]


def check_slope_loop():
    print("slope loop: every slope, step and loop gain", flush=True)
    values = np.arange(4096, dtype=np.int64)
    step_u = values[:, None]
    slope_u = values[None, :]
    step = np.where(step_u >= 2048, step_u - 4096, step_u)
    slope = np.where(slope_u >= 2048, slope_u - 4096, slope_u)
    for gain_shift in range(8):
        difference = (step - slope) & 0xFFF
        difference = np.where(difference >= 2048, difference - 4096, difference)
        expected = (slope + (difference >> gain_shift)) & 0xFFF

        shifted_step = (step >> gain_shift) & 0xFFF
        shifted_slope = (slope >> gain_shift) & 0xFFF
        if gain_shift:
            correction = np.where(step_u >> 11, 1 << (12 - gain_shift), (-(1 << (12 - gain_shift))) & 0xFFF)
        else:
            correction = np.zeros_like(step_u)
        low_mask = (1 << gain_shift) - 1
        borrow = ((step_u & low_mask) < (slope_u & low_mask)).astype(np.int64)
        below = (step_u & 0x7FF) < (slope_u & 0x7FF)
        sign_step = (step_u >> 11).astype(bool)
        sign_slope = (slope_u >> 11).astype(bool)
        overflow = (sign_step != sign_slope) & np.where(sign_step, below, ~below)
        total = slope_u + (~shifted_slope & 0xFFF) + shifted_step + np.where(overflow, correction, 0) + (1 - borrow)
        got = total & 0xFFF
        errors = int(np.count_nonzero(got != expected))
        print(f"  G={gain_shift}: {errors} mismatches in {got.size}", flush=True)
        if errors:
            return False

    # the scalar model used by the other scripts agrees as well
    rng = random.Random(7)
    for _ in range(20000):
        slope_value = rng.randrange(-2048, 2048)
        step_value = rng.randrange(-2048, 2048)
        gain_shift = rng.randrange(8)
        if algorithms.slope_loop(slope_value, step_value, gain_shift) != golden.slope_update(slope_value, step_value, gain_shift):
            print("  scalar model mismatch", slope_value, step_value, gain_shift)
            return False
    return True


def iterate(x, y, directions, first):
    for offset, direction in enumerate(directions):
        i = first + offset
        if direction:
            x, y = x - (y >> i), y + (x >> i)
        else:
            x, y = x + (y >> i), y - (x >> i)
    return x, y


def check_triple():
    print("rotation step of three iterations: every direction pattern", flush=True)
    rng = random.Random(11)
    limit = 1 << 19
    count = 0
    for k in (3, 6, 9):
        for pattern in range(8):
            bits = [(pattern >> 2) & 1, (pattern >> 1) & 1, pattern & 1]
            samples = [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(4000)]
            samples += [(a, b) for a in (-limit, -limit + 1, -1, 0, 1, limit - 1) for b in (-limit, -1, 0, 1, limit - 1)]
            for x, y in samples:
                expected = iterate(x, y, bits, k)
                got = algorithms.rotate_triple(x, y, k, *bits)
                count += 1
                if got != expected:
                    print("  mismatch", k, bits, x, y, got, expected)
                    return False
    print(f"  {count} cases match")
    return True


def check_rotator():
    print("rotator: every angle on corner and random values, both configurations", flush=True)
    rng = random.Random(3)
    values = [(i, q) for i in CORNERS for q in CORNERS]
    count = 0
    for angle in range(4096):
        picks = values if angle % 64 == 0 else rng.sample(values, 6)
        picks = picks + [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(6)]
        for i_value, q_value in picks:
            for gain, saturate, width in ((19898, True, 1), (9949, False, 4)):
                expected = golden.rotate(i_value, q_value, angle, gain, saturate)
                got = algorithms.rotate_value(i_value, q_value, angle, gain, saturate, width)
                count += 1
                if got != expected:
                    print("  mismatch", angle, i_value, q_value, gain, width, got, expected)
                    return False
    print(f"  {count} cases match")
    return True


def check_interp():
    print("interpolator rows: every fraction on corner and random anchors", flush=True)
    rng = random.Random(5)
    count = 0
    for fraction in range(64):
        pairs = [(a, b) for a in CORNERS for b in CORNERS]
        pairs += [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(2000)]
        for a, b in pairs:
            count += 1
            if algorithms.interp_rows(a, b, fraction) != golden.interpolate(a, b, fraction):
                print("  mismatch", a, b, fraction)
                return False
    print(f"  {count} cases match")
    return True


def check_booth():
    print("Booth rows: every weight on corner and random samples", flush=True)
    rng = random.Random(9)
    count = 0
    for weight in range(-2048, 2048):
        samples = CORNERS + [rng.randrange(-32768, 32768) for _ in range(8)]
        for sample in samples:
            for negate in (False, True):
                expected = (-sample * weight if negate else sample * weight) & ((1 << 31) - 1)
                count += 1
                if algorithms.booth_rows(sample, weight, negate) != expected:
                    print("  mismatch", sample, weight, negate)
                    return False
    print(f"  {count} cases match")
    return True


def main():
    checks = [check_slope_loop, check_triple, check_interp, check_booth, check_rotator]
    failed = [check.__name__ for check in checks if not check()]
    if failed:
        print("FAIL:", ", ".join(failed))
        return 1
    print("PASS: all algorithm checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
