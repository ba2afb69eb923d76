#!/usr/bin/env python3
"""Unit test of ulc_part: weight packets, REs over two slot boundaries, registers."""

import argparse
import cmath
import math
import os
import random
import re
import subprocess
import sys

from part_model import ANCHORS, SUBCARRIERS, PartitionModel

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))


class Scenario:
    def __init__(self, seed, spacing):
        self.random = random.Random(seed)
        self.spacing = spacing
        self.events = []
        self.cycle = 20

    def wait(self, cycles):
        self.cycle += cycles

    def write(self, address, data):
        self.events.append((self.cycle, "W", (address, data)))
        self.cycle += 4

    def read(self, address):
        self.events.append((self.cycle, "R", (address,)))
        self.cycle += 4

    def sample(self, first, symbol, data=None):
        if data is None:
            data = [self.random_sample() for _ in range(4)]
        self.events.append((self.cycle, "S", (first, symbol, data)))
        self.cycle += self.spacing

    def random_sample(self):
        if self.random.random() < 0.05:
            return (self.random.choice([-32768, 32767]), self.random.choice([-32768, 32767]))
        return (self.random.randint(-20000, 20000), self.random.randint(-20000, 20000))

    def packet(self, cycle, port, slope, scale=24000, weak=()):
        """Burst of 69 anchors whose phase grows by slope (4,096 to a turn) from anchor to anchor."""
        phases = [self.random.uniform(0, 2 * math.pi) for _ in range(4)]
        for n in range(ANCHORS):
            layers = []
            for layer in range(4):
                magnitude = 50 if n in weak else scale * self.random.uniform(0.6, 1.0)
                value = magnitude * cmath.exp(1j * (phases[layer] + 2 * math.pi * slope * n / 4096))
                layers.append((int(round(value.real)), int(round(value.imag))))
            self.events.append((cycle + n, "A", (int(n == 0), int(n == ANCHORS - 1), port, n, layers)))
        return cycle + ANCHORS

    def symbol(self, symbol, count, early_at=()):
        for k in range(count):
            self.sample(int(k == 0), symbol)
            if k in early_at:
                data = [self.random_sample() for _ in range(4)]
                self.events.append((self.cycle - 1, "S", (0, symbol, data)))

    def stimulus_text(self):
        lines = []
        for cycle, kind, fields in sorted(self.events, key=lambda event: event[0]):
            if kind == "S":
                first, symbol, data = fields
                word = 0
                for port, (i_value, q_value) in enumerate(data):
                    word |= (((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)) << (32 * port)
                lines.append(f"{cycle} S {first} {symbol} {word:032x}")
            elif kind == "A":
                first, last, port, index, layers = fields
                word = 0
                for layer, (i_value, q_value) in enumerate(layers):
                    word |= (((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)) << (32 * layer)
                lines.append(f"{cycle} A {first} {last} {port} {index} {word:032x}")
            elif kind == "W":
                lines.append(f"{cycle} W {fields[0]} {fields[1]}")
            else:
                lines.append(f"{cycle} R {fields[0]}")
        lines.append(f"{self.cycle + 60} E")
        return "\n".join(lines) + "\n"


def build_scenario(seed, spacing):
    scenario = Scenario(seed, spacing)

    print("scenario: register reset values and writes")
    for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x0C, 0x3F):
        scenario.read(address)
    scenario.write(0x00, 3)
    scenario.write(0x01, 1)
    scenario.write(0x02, 0x0080)
    scenario.write(0x03, 0x1234)
    for address in (0x00, 0x01, 0x02, 0x03):
        scenario.read(address)

    print("scenario: REs before the first smp_first, then packets for ports 1 to 3")
    for _ in range(3):
        scenario.sample(0, 0)
    end = scenario.packet(scenario.cycle, 1, 37, weak=(10, 11))
    end = scenario.packet(end + 40, 2, -120)
    end = scenario.packet(end + 35, 3, 50, scale=30000)
    scenario.cycle = end + 100
    for address in (0x04, 0x05, 0x06, 0x07, 0x0C):
        scenario.read(address)

    print("scenario: symbol 3 with an early RE, cut short by symbol 4")
    scenario.symbol(3, 200, early_at=(60,))
    scenario.symbol(4, 60)
    scenario.wait(40)

    print("scenario: second packets for ports 1 and 2 during a quiet gap")
    end = scenario.packet(scenario.cycle, 1, 60)
    end = scenario.packet(end + 32, 2, -100)
    scenario.cycle = end + 100
    scenario.read(0x0C)

    print("scenario: symbol 13 to the swap, with a port 2 packet starting at the decision")
    decision_cycle = scenario.cycle + 3264 * spacing
    scenario.packet(decision_cycle, 2, 300)
    scenario.symbol(13, SUBCARRIERS)

    # Make a long symbol, counted once
    scenario.sample(0, 13)
    scenario.sample(0, 13)

    print("scenario: symbol 0, a port 3 burst over the prefetch read at k = 48")
    scenario.packet(scenario.cycle + 48 * spacing - 12, 3, -20)
    scenario.symbol(0, 100)
    scenario.wait(60)
    for address in (0x0C, 0x08, 0x09, 0x0A, 0x0B, 0x05, 0x06):
        scenario.read(address)

    print("scenario: symbol 1 cut short by symbol 2 during a port 1 burst")
    scenario.packet(scenario.cycle + 70 * spacing - 10, 1, 90)
    scenario.symbol(1, 70)
    scenario.symbol(2, 80)
    scenario.wait(40)

    print("scenario: second slot, swap of port 2, next RE 0 carries symbol 5")
    scenario.symbol(13, SUBCARRIERS)
    scenario.symbol(5, 100)
    scenario.wait(60)
    for address in (0x0C, 0x08, 0x09, 0x0A, 0x0B):
        scenario.read(address)
    scenario.write(0x0A, 0)
    scenario.write(0x09, 0)
    for address in (0x0A, 0x09, 0x0B):
        scenario.read(address)
    return scenario


def run(build, package, units, threads):
    os.makedirs(build, exist_ok=True)
    sources = [
        package,
        f"{REPOSITORY}/rtl/common/ulc_clock_gate.sv",
        f"{REPOSITORY}/rtl/common/ulc_sram_256x128.sv",
        f"{REPOSITORY}/tb/models/ICGx2_ASAP7_75t_L.sv",
        f"{REPOSITORY}/tb/models/fakeram_256x128.sv",
    ]
    part = f"{REPOSITORY}/rtl/part"
    unit_names = ("ulc_rotator", "ulc_slope_track", "ulc_interp", "ulc_mac_lane")
    sources += [os.path.join(units, f"{name}.sv") for name in unit_names]
    sources += sorted(os.path.join(part, name) for name in os.listdir(part)
                      if name.endswith(".sv") and name[:-3] not in unit_names)
    sources.append(f"{REPOSITORY}/tests/unit/part/tb_ulc_part.sv")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "tb_ulc_part",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--Mdir", os.path.join(build, "obj"),
               "-o", "tb_ulc_part"] + sources
    print("build:", " ".join(command[:8]), "...")
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(build, "obj", "tb_ulc_part")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "unit_part"))
    parser.add_argument("--units", default=os.path.join(REPOSITORY, "rtl", "part"),
                        help="folder holding the arithmetic units")
    parser.add_argument("--package", default=os.path.join(REPOSITORY, "rtl", "common", "ulc_pkg.sv"),
                        help="package giving LANES")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    with open(arguments.package) as handle:
        lanes = int(re.search(r"localparam int LANES = (\d+);", handle.read()).group(1))
    spacing = 16 // lanes
    print(f"scenario: LANES = {lanes}, REs {spacing} cycles apart")
    scenario = build_scenario(arguments.seed, spacing)
    stimulus = os.path.join(arguments.build, "stimulus.txt")
    log = os.path.join(arguments.build, "outputs.txt")
    os.makedirs(arguments.build, exist_ok=True)
    with open(stimulus, "w") as handle:
        handle.write(scenario.stimulus_text())

    print("model: running")
    model = PartitionModel(spacing)
    model.run(sorted(scenario.events, key=lambda event: event[0]))

    binary = run(arguments.build, arguments.package, arguments.units, arguments.threads)
    print("simulation: running")
    subprocess.run([binary, f"+stimulus={stimulus}", f"+log={log}"], check=True, stdout=subprocess.DEVNULL)

    psums = []
    reads = []
    failures = []
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "P":
                psums.append(tuple(int(value) for value in fields[1:]))
            elif fields[0] == "D":
                reads.append((int(fields[1]), int(fields[2])))
            else:
                failures.append(line.strip())

    print(f"check: {len(model.psums)} expected partial sums, {len(psums)} seen")
    if len(psums) != len(model.psums):
        failures.append(f"partial sum count {len(psums)}, expected {len(model.psums)}")
    latencies = set()
    for expected, seen in zip(model.psums, psums):
        cycle, layer, first, symbol, value_i, value_q = expected
        if seen[1:] != (layer, first, symbol, value_i, value_q):
            failures.append(f"RE at cycle {cycle} layer {layer}: expected {expected[1:]}, seen {seen[1:]}")
        latencies.add(seen[0] - cycle - layer)
    print(f"check: latency from smp_valid to layer 0 {sorted(latencies)} cycles, to layer 3 "
          f"{sorted(latency + 3 for latency in latencies)}")
    if len(latencies) > 1:
        failures.append(f"latency not fixed: {sorted(latencies)}")
    expected_reads = [(cycle + 2, value) for cycle, _, value in model.reads]
    print(f"check: {len(expected_reads)} register reads")
    if len(reads) != len(expected_reads):
        failures.append(f"read count {len(reads)}, expected {len(expected_reads)}")
    for (cycle, address, _), expected, seen in zip(model.reads, expected_reads, reads):
        if expected != seen:
            failures.append(f"read of 0x{address:02x} at cycle {cycle}: expected {expected}, seen {seen}")
    for failure in failures[:20]:
        print("FAIL:", failure)
    if failures:
        print(f"FAIL: {len(failures)} mismatches")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
