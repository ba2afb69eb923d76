"""Packet builders and scalar reference"""

import cmath
import math

from model.ulc_arith import (
    bfp_unpack, interp, interp_at, join_iq, ramp_angle, rotate_anchor,
    rotate_sample, round16, split_iq, wrap,
)

MASK64 = (1 << 64) - 1
SUBCARRIERS = 3276


def weight_packet(port, anchors):
    """anchors[n][layer] = (I, Q) for n = 0 to 68."""
    words = [(0x1 << 60) | (port << 48)]
    for n in range(69):
        value = 0
        for layer in range(4):
            value |= join_iq(*anchors[n][layer]) << (32 * layer)
        words.append(value >> 64)
        words.append(value & MASK64)
    return words


def write_packet(address, data):
    return [(0x2 << 60) | (address << 32) | (data & 0xFFFFFFFF)]


def read_packet(address):
    return [(0x3 << 60) | (address << 32)]


def constant_anchors(i, q, layer=0):
    return [[(i, q) if l == layer else (0, 0) for l in range(4)] for _ in range(69)]


def ramp_anchors(magnitude, step, layer=0, phase=0.0):
    """Anchors whose phase advances by step (12-bit units) from one anchor to the next."""
    anchors = []
    for n in range(69):
        value = magnitude * cmath.exp(2j * math.pi * (phase + n * step) / 4096)
        point = (int(round(value.real)), int(round(value.imag)))
        anchors.append([point if l == layer else (0, 0) for l in range(4)])
    return anchors


def port_words(values):
    """32 port words from {port: (I, Q)}, zero elsewhere."""
    return [join_iq(*values.get(port, (0, 0))) for port in range(32)]


def run_symbol(model, symbol, data, count=SUBCARRIERS, gap=8):
    """Sends one symbol; data is a list of 32 words or a function of k."""
    for k in range(count):
        words = data(k) if callable(data) else data
        model.re(k == 0, symbol, words, gap)


def unpack(record):
    kind, layer, symbol, prb, exponent, mantissas, zero = bfp_unpack(record)
    return {"type": kind, "layer": layer, "symbol": symbol, "prb": prb,
            "exponent": exponent, "mantissas": mantissas, "zero": zero}


def decoded(record):
    fields = unpack(record)
    return [m << fields["exponent"] for m in fields["mantissas"]]


class PortWeights:
    """Stored anchors and slope of one port, built with the scalar functions."""

    def __init__(self, raw, slope):
        self.slope = slope
        self.anchors = []
        for n in range(69):
            turn = wrap(-n * slope, 12)
            self.anchors.append([rotate_anchor(i, q, turn) for i, q in raw[n]])


def reference_layers(weights, words, k):
    """Rounded layer values of one RE; weights maps port to PortWeights."""
    totals = [[0, 0] for _ in range(4)]
    for port, stored in weights.items():
        i, q = split_iq(words[port])
        sample_i, sample_q, _ = rotate_sample(i, q, ramp_angle(stored.slope, k))
        for layer in range(4):
            column = [anchor[layer] for anchor in stored.anchors]
            a, b, j = interp_at(column, k)
            weight_i = interp(a[0], b[0], j)[0]
            weight_q = interp(a[1], b[1], j)[0]
            totals[layer][0] += sample_i * weight_i - sample_q * weight_q
            totals[layer][1] += sample_i * weight_q + sample_q * weight_i
    return tuple((round16(t[0])[0], round16(t[1])[0]) for t in totals)
