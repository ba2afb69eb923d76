#!/usr/bin/env python3
"""Stimulus and expected PRB records for the compressor testbench.

Writes psum_stimulus.hex (one partial-sum beat a line), records_expected.hex
(one 256-bit PRB record a line) and counts_expected.hex (record count and
saturation count) into the given folder. The expected values follow the
Arithmetic section of the interface specification (rounding, block floating
point) and are computed here without the project's model.
"""

import argparse
import os
import random

PARTITIONS = 8
LAYERS = 4


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def round16(total):
    raw = (total + 1024) >> 11
    return saturate(raw, 16), raw != saturate(raw, 16)


def exponent_of(values):
    for exponent in range(8):
        if all(-256 <= (value >> exponent) <= 255 for value in values):
            return exponent
    raise ValueError("value exceeds 16 bits")


def prb_record(layer, symbol, prb, values):
    exponent = exponent_of(values)
    record = (0x1 << 252) | (layer << 250) | (symbol << 246) | (prb << 237) | (exponent << 233)
    for index, value in enumerate(values):
        record |= ((value >> exponent) & 0x1FF) << (207 - 9 * index)
    return record


def split_total(rng, total):
    """Eight 32-bit partial sums that add up to total."""
    base = total // PARTITIONS
    parts = [base] * PARTITIONS
    parts[0] += total - base * PARTITIONS
    # Move random amounts between pairs of partitions where they stay in range
    for _ in range(PARTITIONS):
        source, target = rng.sample(range(PARTITIONS), 2)
        amount = rng.randint(-(1 << 24), 1 << 24)
        if -(1 << 31) <= parts[source] - amount < (1 << 31) and -(1 << 31) <= parts[target] + amount < (1 << 31):
            parts[source] -= amount
            parts[target] += amount
    if not all(-(1 << 31) <= part < (1 << 31) for part in parts):
        raise ValueError("partial sum out of range")
    return parts


def layer_total(rng, scale, kind):
    if kind == "max":
        return PARTITIONS * ((1 << 31) - 1)
    if kind == "min":
        return PARTITIONS * -(1 << 31)
    if kind == "edge":
        value = rng.choice([255, 256, -256, -257, 511, 512, -512, -513, 32767, -32768])
        return value * 2048 + rng.choice([-1024, -1, 0, 1023])
    value = rng.randint(-(256 << scale), (256 << scale) - 1)
    return value * 2048 + rng.randint(-1024, 1023)


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.records = []
        self.saturations = 0
        self.values = None
        self.symbol = 0
        self.count = 0
        self.pending_gap = 0

    def start_symbol(self, symbol):
        self.symbol = symbol
        self.count = 0
        self.values = [[0] * 24 for _ in range(LAYERS)]

    def resource_element(self, first, spacing, offsets, scales, kinds=("random",) * LAYERS):
        position = self.count % 12
        previous = 0
        for layer in range(LAYERS):
            total = layer_total(self.rng, scales[layer], kinds[layer])
            total_q = layer_total(self.rng, scales[layer], kinds[layer] if kinds[layer] != "max" else "min")
            value_i, saturated_i = round16(total)
            value_q, saturated_q = round16(total_q)
            self.saturations += int(saturated_i) + int(saturated_q)
            self.values[layer][2 * position] = value_i
            self.values[layer][2 * position + 1] = value_q
            gap = offsets[layer] - previous
            previous = offsets[layer] + 1
            self.beats.append((gap, first, self.symbol, layer,
                               split_total(self.rng, total), split_total(self.rng, total_q)))
        # Idle cycles up to the next RE
        self.pending_gap = spacing - previous
        if position == 11:
            prb = self.count // 12
            for layer in range(LAYERS):
                self.records.append(prb_record(layer, self.symbol, prb, self.values[layer]))
        self.count += 1

    def symbol_run(self, symbol, count, spacing, offsets):
        self.start_symbol(symbol)
        for index in range(count):
            # Pick the magnitude of each PRB and layer at its first RE
            if index % 12 == 0:
                prb_scale = self.rng.randint(0, 7)
                scales = [max(0, prb_scale - self.rng.randint(0, 2)) for _ in range(LAYERS)]
                pick = self.rng.random()
                if pick < 0.1:
                    special = self.rng.choice(["max", "min", "edge"])
                    special_re = self.rng.randrange(12)
                else:
                    special = None
            kinds = ["random"] * LAYERS
            if special is not None and index % 12 == special_re:
                kinds = [special] * LAYERS
            self.resource_element(index == 0, spacing, offsets, scales, kinds)
            # Keep the idle cycles up to the next RE
            self.beats.append(("idle", self.pending_gap))


def write_files(stream, folder):
    lines = []
    carry = 0
    for beat in stream.beats:
        if beat[0] == "idle":
            carry += beat[1]
            continue
        gap, first, symbol, layer, parts_i, parts_q = beat
        gap += carry
        carry = 0
        word = (gap << 8) | (int(first) << 6) | (symbol << 2) | layer
        for part in parts_i:
            word = (word << 32) | (part & 0xFFFFFFFF)
        for part in parts_q:
            word = (word << 32) | (part & 0xFFFFFFFF)
        lines.append(f"{word:0132x}")
    with open(os.path.join(folder, "psum_stimulus.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "records_expected.hex"), "w") as handle:
        handle.write("\n".join(f"{record:064x}" for record in stream.records) + "\n")
    with open(os.path.join(folder, "counts_expected.hex"), "w") as handle:
        handle.write(f"{len(lines):08x}\n{len(stream.records):08x}\n{stream.saturations:08x}\n")
    print(f"bfp_golden: {len(lines)} beats, {len(stream.records)} records, "
          f"{stream.saturations} saturations")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    stream = Stream(random.Random(arguments.seed))

    # Two lanes: spread and packed layer timing, a short symbol cut after five REs of PRB 3
    stream.symbol_run(3, 41, 8, (1, 3, 5, 7))
    stream.symbol_run(4, 24, 8, (4, 5, 6, 7))
    # Four lanes: an RE every four cycles, layers back to back
    stream.symbol_run(5, 36, 4, (0, 1, 2, 3))
    # Minimum spacing at two lanes with the layers packed at the start
    stream.symbol_run(13, 24, 8, (0, 1, 2, 3))
    # A long run of PRBs for the spread of exponents and the edge values
    stream.symbol_run(0, 12 * 40, 8, (2, 3, 6, 7))
    write_files(stream, arguments.folder)


if __name__ == "__main__":
    main()
