#!/usr/bin/env python3
"""Stimulus and expected results of the arithmetic unit tests"""

import math
import os
import random
import sys

import golden

# Mode in the top two bits of every stimulus word
IDLE, VALID, RESET = 0, 1, 2
CORNERS = [-32768, -32767, -16384, -1, 0, 1, 16383, 32766, 32767]
FULL_SCALE = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack(fields):
    """Concatenate (value, bits) pairs, first pair most significant."""
    word = 0
    for value, bits in fields:
        word = (word << bits) | unsigned(value, bits)
    return word


def write(outdir, name, stimulus, expected, stimulus_bits, expected_bits):
    """Write NAME.in and NAME.out for $readmemh, one word a line, and NAME.count."""
    digits_in = (stimulus_bits + 3) // 4
    digits_out = (expected_bits + 3) // 4
    with open(os.path.join(outdir, name + ".in"), "w") as handle:
        for word in stimulus:
            handle.write(f"{word:0{digits_in}x}\n")
    with open(os.path.join(outdir, name + ".out"), "w") as handle:
        for word in expected:
            handle.write(f"{word:0{digits_out}x}\n")
    with open(os.path.join(outdir, name + ".count"), "w") as handle:
        handle.write(f"{len(stimulus)}\n")
    print(f"  {name}: {len(stimulus)} cycles", flush=True)


def idle_or_reset(rng, modes, reset=True):
    """Occasional idle cycles and rare resets between valid inputs."""
    draw = rng.random()
    if draw < 0.002 and reset:
        modes.append(RESET)
    elif draw < 0.05:
        modes.append(IDLE)


def rotator(outdir, name, values, gain, saturate, seed):
    rng = random.Random(seed)
    cases = []
    pairs = [(i, q) for i in CORNERS for q in CORNERS]
    for angle in range(4096):
        picks = pairs if angle % 16 == 0 else rng.sample(pairs, 4 * values) + FULL_SCALE * values
        picks = picks + [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(2 * values)]
        for start in range(0, len(picks) - values + 1, values):
            cases.append((angle, picks[start:start + values]))
    for _ in range(20000):
        cases.append((rng.randrange(4096), [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(values)]))

    stimulus = []
    expected = []
    for angle, group in cases:
        modes = []
        idle_or_reset(rng, modes)
        for mode in modes:
            stimulus.append(pack([(mode, 2), (rng.randrange(4096), 12), (rng.getrandbits(32 * values), 32 * values)]))
            expected.append(0)
        data = []
        result = []
        clamps = []
        for i_value, q_value in group:
            data += [(i_value, 16), (q_value, 16)]
            out_i, out_q, sat_i, sat_q = golden.rotate(i_value, q_value, angle, gain, saturate)
            result += [(out_i, 16), (out_q, 16)]
            clamps += [(int(sat_i), 1), (int(sat_q), 1)]
        # value 0 in the lowest bits, as on the bus
        data = [field for pair in reversed(range(values)) for field in data[2 * pair:2 * pair + 2]]
        result = [field for pair in reversed(range(values)) for field in result[2 * pair:2 * pair + 2]]
        clamps = [field for pair in reversed(range(values)) for field in clamps[2 * pair:2 * pair + 2]]
        stimulus.append(pack([(VALID, 2), (angle, 12)] + data))
        expected.append(pack(result + clamps))
    write(outdir, name, stimulus, expected, 14 + 32 * values, 34 * values)


def interp(outdir, seed):
    rng = random.Random(seed)
    cases = []
    for fraction in range(64):
        for a in CORNERS:
            for b in CORNERS:
                cases.append((fraction, (a, rng.randrange(-32768, 32768)), (b, rng.randrange(-32768, 32768))))
                cases.append((fraction, (rng.randrange(-32768, 32768), a), (rng.randrange(-32768, 32768), b)))
        for _ in range(400):
            cases.append((fraction, (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)),
                          (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))))
    stimulus = []
    expected = []
    for fraction, anchor_a, anchor_b in cases:
        modes = []
        idle_or_reset(rng, modes)
        for mode in modes:
            stimulus.append(pack([(mode, 2), (rng.getrandbits(70), 70)]))
            expected.append(0)
        w_i, sat_i = golden.interpolate(anchor_a[0], anchor_b[0], fraction)
        w_q, sat_q = golden.interpolate(anchor_a[1], anchor_b[1], fraction)
        stimulus.append(pack([(VALID, 2), (anchor_a[0], 16), (anchor_a[1], 16), (anchor_b[0], 16), (anchor_b[1], 16), (fraction, 6)]))
        expected.append(pack([(w_i, 12), (w_q, 12), (int(sat_i), 1), (int(sat_q), 1)]))
    write(outdir, "interp", stimulus, expected, 72, 26)


def mac(outdir, seed):
    rng = random.Random(seed)
    weights = [-2048, -2047, -1, 0, 1, 2047]

    def random_pair():
        return rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)

    groups = []
    # full scale on every port, all sign combinations of the corners
    for sample in [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]:
        for weight in [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)]:
            groups.append([(sample, weight)] * 4)
    for _ in range(3000):
        groups.append([((rng.choice(CORNERS), rng.choice(CORNERS)), (rng.choice(weights), rng.choice(weights))) for _ in range(4)])
    for _ in range(20000):
        length = 4 if rng.random() < 0.8 else rng.randrange(1, 9)
        groups.append([(random_pair(), (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))) for _ in range(length)])

    stimulus = []
    expected = []
    for group in groups:
        total_i = 0
        total_q = 0
        for position, (sample, weight) in enumerate(group):
            product_i, product_q = golden.complex_product(sample[0], sample[1], weight[0], weight[1])
            total_i += product_i
            total_q += product_q
            modes = []
            idle_or_reset(rng, modes, reset=(position == 0))
            for mode in modes:
                # idle cycles carry noise on every other input
                stimulus.append(pack([(mode, 2), (rng.getrandbits(58), 58)]))
                expected.append(0)
            first = int(position == 0)
            last = int(position == len(group) - 1)
            stimulus.append(pack([(VALID, 2), (first, 1), (last, 1), (sample[0], 16), (sample[1], 16), (weight[0], 12), (weight[1], 12)]))
            expected.append(pack([(total_i, 32), (total_q, 32)]) if last else 0)
    write(outdir, "mac", stimulus, expected, 60, 64)


def vector(outdir, seed):
    rng = random.Random(seed)
    cases = [(i, q) for i in CORNERS for q in CORNERS]
    for angle in range(4096):
        radius = rng.choice([0.5, 3, 100, 256, 3000, 32767, 46340])
        phase = 2 * math.pi * angle / 4096
        i_value = max(-32768, min(32767, round(radius * math.cos(phase))))
        q_value = max(-32768, min(32767, round(radius * math.sin(phase))))
        cases.append((i_value, q_value))
    cases += [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(20000)]
    stimulus = []
    expected = []
    for i_value, q_value in cases:
        modes = []
        idle_or_reset(rng, modes)
        for mode in modes:
            stimulus.append(pack([(mode, 2), (rng.getrandbits(32), 32)]))
            expected.append(0)
        angle, magnitude = golden.cordic_vector(i_value, q_value)
        stimulus.append(pack([(VALID, 2), (i_value, 16), (q_value, 16)]))
        expected.append(pack([(angle, 12), (magnitude, 16)]))
    write(outdir, "vector", stimulus, expected, 34, 28)


def track_anchor_layer(rng, style):
    """Tracked-layer values of one packet: a phase ramp, noise or corners."""
    if style == "random":
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(69)]
    if style == "corners":
        return [(rng.choice(CORNERS), rng.choice(CORNERS)) for _ in range(69)]
    amplitude = rng.choice([40, 300, 3000, 23000])
    start = rng.uniform(0, 2 * math.pi)
    ramp = rng.uniform(-0.6, 0.6)
    values = []
    for n in range(69):
        phase = start + ramp * n + rng.gauss(0, 0.05)
        scale = amplitude * (0.05 if rng.random() < 0.1 else 1.0)
        values.append((round(scale * math.cos(phase)), round(scale * math.sin(phase))))
    return values


def track(outdir, seed):
    rng = random.Random(seed)
    stimulus = []
    expected = []
    slopes = [0, 0, 0, 0]

    def junk(mode=IDLE):
        stimulus.append(pack([(mode, 2), (rng.getrandbits(2), 2), (rng.getrandbits(23), 23), (rng.getrandbits(128), 128)]))
        expected.append(0)

    def check_word(port):
        fields = [(1, 1)] + [(slopes[index], 12) for index in (3, 2, 1, 0)] + [(slopes[port], 12)]
        return pack(fields)

    for packet in range(700):
        gap = rng.randrange(32, 46)
        for _ in range(gap):
            junk()
        if rng.random() < 0.03:
            for _ in range(rng.randrange(1, 4)):
                junk(RESET)
            slopes = [0, 0, 0, 0]
            for _ in range(rng.randrange(0, 3)):
                junk()
        port = rng.randrange(4)
        layer = rng.randrange(4)
        gain_shift = rng.randrange(8)
        threshold = rng.choice([0, 0x100, 0x100, rng.randrange(65536), 0xFFFF])
        style = rng.choice(["ramp", "ramp", "ramp", "random", "corners"])
        tracked = track_anchor_layer(rng, style)
        cut = rng.randrange(1, 69) if rng.random() < 0.02 else None
        for n in range(69):
            if cut is not None and n == cut:
                for _ in range(rng.randrange(1, 4)):
                    junk(RESET)
                slopes = [0, 0, 0, 0]
                break
            layers = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]
            layers[layer] = tracked[n]
            data = [field for index in (3, 2, 1, 0) for field in ((layers[index][0], 16), (layers[index][1], 16))]
            settings = [(gain_shift, 3), (layer, 2), (threshold, 16)] if n == 0 else [(rng.getrandbits(21), 21)]
            stimulus.append(pack([(VALID, 2), (int(n == 0), 1), (int(n == 68), 1), (port, 2)] + settings + data))
            expected.append(check_word(port) if n == 0 else 0)
        else:
            slopes[port] = golden.track_packet(slopes[port], tracked, gain_shift, threshold)
            slopes[port] &= 0xFFF
    for _ in range(40):
        junk()
    # final check of all four slopes, with port 0 on anc_port
    stimulus.append(pack([(IDLE, 2), (0, 2), (0, 2), (rng.getrandbits(21), 21), (rng.getrandbits(128), 128)]))
    expected.append(check_word(0))
    write(outdir, "track", stimulus, expected, 155, 61)


UNITS = {
    "rotator_sample": lambda outdir: rotator(outdir, "rotator_sample", 1, 19898, True, 1),
    "rotator_anchor": lambda outdir: rotator(outdir, "rotator_anchor", 4, 9949, False, 2),
    "rotator_clamp": lambda outdir: rotator(outdir, "rotator_clamp", 4, 19898, True, 7),
    "vector": lambda outdir: vector(outdir, 5),
    "track": lambda outdir: track(outdir, 6),
    "interp": lambda outdir: interp(outdir, 3),
    "mac": lambda outdir: mac(outdir, 4),
}


def main():
    if len(sys.argv) < 2:
        print("usage: gen_vectors.py OUTDIR [UNIT ...]")
        return 2
    outdir = sys.argv[1]
    units = sys.argv[2:] or list(UNITS)
    os.makedirs(outdir, exist_ok=True)
    print(f"writing vectors to {outdir}", flush=True)
    for unit in units:
        UNITS[unit](outdir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
