"""Sample stream, buffers and resets of the reference model"""

import cmath
import math

import numpy as np
import pytest

from builders import (
    PortWeights, constant_anchors, decoded, port_words, ramp_anchors,
    reference_layers, run_symbol, unpack, weight_packet, write_packet,
)
from model.ulc_model import UlcModel, WeightBuffer, bfp_record, cordic_vector, rotate_sample, track_slope

ZERO = ((0, 0),) * 4


def new_model(**options):
    return UlcModel(keep_layer_values=True, **options)


def buf_state(model, port):
    value = model.register(0x1000 + ((port // 4) << 8) + 0x0C)
    return (value >> (4 * (port % 4))) & 0xF


def counter(model, partition, offset):
    return model.register(0x1000 + (partition << 8) + offset)


def marked(k, port=0):
    """Port words whose sample on one port tells the RE apart."""
    return port_words({port: (4 * (k % 4000) - 7000, 1500 - k % 700)})


def check_values(model, symbol, weights, data, ks=None):
    """Compares the kept layer values of one symbol against the scalar reference."""
    entries = [entry for entry in model.layer_values if entry[0] == symbol]
    for _, k, pairs in entries:
        if ks is not None and k not in ks:
            continue
        words = data(k) if callable(data) else data
        expected = reference_layers(weights, words, k) if weights else ZERO
        assert pairs == expected, (symbol, k)
    return entries


# Sample stream rules

def test_res_before_first_are_dropped_silently():
    model = new_model()
    model.packet(weight_packet(0, constant_anchors(16384, 0)))
    for k in range(5):
        model.re(False, 0, marked(k), None)
    assert model.layer_values == []
    model.re(True, 3, marked(99), 8)
    assert [(s, k) for s, k, _ in model.layer_values] == [(3, 0)]
    for partition in range(8):
        for offset in (0x0A, 0x0B):
            assert counter(model, partition, offset) == 0


@pytest.mark.parametrize("lanes", [2, 4])
def test_early_res_are_dropped_and_counted(lanes):
    model = new_model(lanes=lanes)
    model.packet(weight_packet(0, constant_anchors(16384, 0)))
    spacing = 16 // lanes
    # (gap, accepted) with the gap counted from the previous smp_valid of any kind
    plan = [(None, True), (spacing, True), (spacing - 1, False), (1, True),
            (3, False), (spacing - 4, False), (1, True), (spacing + 5, True), (1, False)]
    accepted = []
    sent = 0
    for gap, keep in plan:
        first = sent == 0
        model.re(first, 1, marked(100 + sent), gap)
        if keep:
            accepted.append(100 + sent)
        sent += 1
    values = [entry for entry in model.layer_values if entry[0] == 1]
    weights = {0: PortWeights(constant_anchors(16384, 0), 0)}
    assert [k for _, k, _ in values] == list(range(len(accepted)))
    for (_, k, pairs), tag in zip(values, accepted):
        assert pairs == reference_layers(weights, marked(tag), k)
    for partition in range(8):
        assert counter(model, partition, 0x0A) == len(plan) - len(accepted)


def test_early_first_is_dropped_and_the_symbol_goes_on():
    model = new_model()
    run_symbol(model, 0, marked, count=30)
    model.re(True, 1, marked(500), 3)
    model.re(False, 1, marked(501), 8)
    assert [(s, k) for s, k, _ in model.layer_values][-2:] == [(0, 29), (0, 30)]
    assert counter(model, 0, 0x0A) == 1
    assert counter(model, 0, 0x0B) == 0


def test_long_symbol_counted_once():
    model = new_model()
    model.packet(weight_packet(0, constant_anchors(16384, 0)))
    run_symbol(model, 2, marked, count=3276 + 4)
    run_symbol(model, 3, marked, count=3276)
    run_symbol(model, 4, marked, count=3277)
    assert len(model.layer_values) == 3 * 3276
    assert len(model.records) == 3 * 273 * 4
    for partition in range(8):
        assert counter(model, partition, 0x0B) == 2


def test_short_symbol_discards_its_partial_prb():
    model = new_model()
    weights = {0: PortWeights(constant_anchors(16384, 0), 0)}
    model.packet(weight_packet(0, constant_anchors(16384, 0)))
    run_symbol(model, 0, marked, count=3276)
    run_symbol(model, 1, marked, count=100)
    run_symbol(model, 2, lambda k: marked(k + 2000), count=12)
    for partition in range(8):
        assert counter(model, partition, 0x0B) == 1
    records = [unpack(record) for record in model.records]
    assert len(records) == (273 + 8 + 1) * 4
    assert [r["prb"] for r in records[273 * 4:281 * 4:4]] == list(range(8))
    assert all(r["symbol"] == 1 for r in records[273 * 4:281 * 4])

    # Check the new symbol's first PRB holds only its own REs
    last = model.records[-4:]
    values = [reference_layers(weights, marked(k + 2000), k) for k in range(12)]
    for layer in range(4):
        flat = [component for pairs in values for component in pairs[layer]]
        assert last[layer] == bfp_record(layer, 2, 0, flat)


def test_records_match_layer_values():
    model = new_model()
    rng = np.random.default_rng(21)
    for port in range(0, 32, 5):
        anchors = [[tuple(int(v) for v in rng.integers(-20000, 20000, 2)) for _ in range(4)] for _ in range(69)]
        model.packet(weight_packet(port, anchors))
    samples = rng.integers(0, 1 << 32, (3276, 32))
    run_symbol(model, 0, lambda k: [int(v) for v in samples[k]])
    records = model.records
    assert len(records) == 273 * 4
    for prb in range(273):
        for layer in range(4):
            flat = []
            for k in range(12 * prb, 12 * prb + 12):
                flat.extend(model.layer_values[k][2][layer])
            record = records[4 * prb + layer]
            assert record == bfp_record(layer, 0, prb, flat)
            fields = unpack(record)
            assert (fields["layer"], fields["prb"], fields["symbol"]) == (layer, prb, 0)


# Weight buffers

def anchors_with_tail(value, tail, layer=0):
    anchors = constant_anchors(*value, layer=layer)
    anchors[68] = [tail if l == layer else (0, 0) for l in range(4)]
    return anchors


def test_first_packet_is_activated_at_once_and_used_from_next_k0():
    model = new_model()
    anchors = constant_anchors(16384, -3000)
    run_symbol(model, 0, marked, count=100)
    model.packet(weight_packet(0, anchors))
    assert buf_state(model, 0) == 0b1110
    for k in range(100, 3276):
        model.re(False, 0, marked(k), 8)
    run_symbol(model, 1, marked)
    check_values(model, 0, {}, marked)
    check_values(model, 1, {0: PortWeights(anchors, 0)}, marked, ks=set(range(0, 3276, 13)))
    for partition in range(8):
        assert counter(model, partition, 0x09) == 0


def swap_setup(model, port=5):
    first = anchors_with_tail((16384, 0), (8192, 8192))
    second = constant_anchors(-12000, 3000)
    model.packet(weight_packet(port, first))
    run_symbol(model, 12, lambda k: marked(k, port))
    model.packet(weight_packet(port, second))
    # The 45 degree tail of the first packet moves the slope that the second one is stored with
    slope = track_slope([anchor[0] for anchor in first], 0, 2, 256)
    assert slope == 128
    return first, second, slope


def test_slot_swap_at_3264_of_symbol_13():
    model = new_model()
    port = 5
    first, second, slope = swap_setup(model, port)
    assert buf_state(model, port) == 0b1111
    data = lambda k: marked(k, port)
    run_symbol(model, 13, data, count=3265)
    assert buf_state(model, port) == 0b1001
    for k in range(3265, 3276):
        model.re(False, 13, data(k), 8)
    run_symbol(model, 0, data)
    old = {port: PortWeights(first, 0)}
    new = {port: PortWeights(second, slope)}
    check_values(model, 13, old, data, ks=set(range(3200, 3276)))
    tail = [entry for entry in model.layer_values if entry[0] == 13 and entry[1] >= 3264]
    assert len(tail) == 12
    assert all(pairs != ZERO for _, _, pairs in tail)
    check_values(model, 0, new, data, ks=set(range(0, 3276, 11)))
    for partition in range(8):
        assert counter(model, partition, 0x09) == 0


def test_slot_error_when_next_k0_is_not_symbol_0():
    model = new_model()
    port = 5
    _, second, slope = swap_setup(model, port)
    data = lambda k: marked(k, port)
    run_symbol(model, 13, data)
    run_symbol(model, 4, data)
    check_values(model, 4, {port: PortWeights(second, slope)}, data, ks=set(range(0, 3276, 17)))
    assert [counter(model, partition, 0x09) for partition in range(8)] == [0, 1, 0, 0, 0, 0, 0, 0]


def test_packet_after_decision_waits_for_next_slot():
    model = new_model()
    port = 9
    first = constant_anchors(16384, 0)
    second = constant_anchors(0, -16384)
    data = lambda k: marked(k, port)
    model.packet(weight_packet(port, first))
    run_symbol(model, 13, data, count=3270)
    model.packet(weight_packet(port, second))
    for k in range(3270, 3276):
        model.re(False, 13, data(k), 8)
    assert buf_state(model, port) == 0b1111
    run_symbol(model, 0, data)
    check_values(model, 0, {port: PortWeights(first, 0)}, data, ks=set(range(0, 3276, 19)))
    run_symbol(model, 13, data)
    run_symbol(model, 0, data, count=60)
    entries = [entry for entry in model.layer_values if entry[0] == 0][-60:]
    weights = {port: PortWeights(second, 0)}
    for _, k, pairs in entries:
        assert pairs == reference_layers(weights, data(k), k)


@pytest.mark.parametrize("clear_on_swap", [True, False])
def test_slot_without_packet(clear_on_swap):
    model = new_model(clear_on_swap=clear_on_swap)
    port = 30
    first = constant_anchors(16384, 0)
    second = constant_anchors(-16384, 0)
    data = lambda k: marked(k, port)
    model.packet(weight_packet(port, first))
    model.packet(weight_packet(port, second))
    run_symbol(model, 13, data)
    run_symbol(model, 13, data)
    run_symbol(model, 0, data, count=24)
    expected = second if clear_on_swap else first
    entries = [entry for entry in model.layer_values if entry[0] == 0]
    weights = {port: PortWeights(expected, 0)}
    for _, k, pairs in entries:
        assert pairs == reference_layers(weights, data(k), k)
    assert buf_state(model, port) == (0b1001 if clear_on_swap else 0b1111)


def test_second_packet_overwrites_the_first_before_activation():
    model = new_model()
    port = 1
    data = lambda k: marked(k, port)
    model.packet(weight_packet(port, constant_anchors(16384, 0)))
    model.packet(weight_packet(port, constant_anchors(0, 8000)))
    third = constant_anchors(-5000, -5000)
    model.packet(weight_packet(port, third))
    run_symbol(model, 13, data)
    run_symbol(model, 0, data, count=36)
    entries = [entry for entry in model.layer_values if entry[0] == 0]
    for _, k, pairs in entries:
        assert pairs == reference_layers({port: PortWeights(third, 0)}, data(k), k)


def test_no_decision_outside_symbol_13_or_in_a_short_symbol_13():
    model = new_model()
    port = 2
    data = lambda k: marked(k, port)
    model.packet(weight_packet(port, constant_anchors(16384, 0)))
    model.packet(weight_packet(port, constant_anchors(-16384, 0)))
    run_symbol(model, 12, data)
    run_symbol(model, 13, data, count=3264)
    run_symbol(model, 0, data, count=12)
    assert buf_state(model, port) == 0b1111
    entries = [entry for entry in model.layer_values if entry[0] == 0]
    for _, k, pairs in entries:
        assert pairs == reference_layers({port: PortWeights(constant_anchors(16384, 0), 0)}, data(k), k)


def test_port_without_packet_has_zero_weights():
    model = new_model()
    model.packet(weight_packet(4, constant_anchors(16384, 0)))
    run_symbol(model, 0, lambda k: port_words({p: (20000, -20000) for p in range(32) if p != 4}))
    assert all(pairs == ZERO for _, _, pairs in model.layer_values)
    assert all(decoded(record) == [0] * 24 for record in model.records)


# Slope tracker and ramp

def test_slope_is_tracked_stored_with_the_buffer_and_used():
    model = new_model()
    port = 14
    model.packet(write_packet(0x1300, 0))
    raw = ramp_anchors(20000, 100)
    points = [anchor[0] for anchor in raw]
    model.packet(weight_packet(port, raw))
    slope = track_slope(points, 0, 0, 256)
    assert abs(slope - 100) <= 1
    assert model.register(0x1306) == slope
    model.packet(weight_packet(port, raw))
    assert model.register(0x1306) == track_slope(points, slope, 0, 256)

    samples = lambda k: port_words({port: (8000, 0)})
    run_symbol(model, 13, samples)
    run_symbol(model, 0, samples)
    check_values(model, 13, {port: PortWeights(raw, 0)}, samples, ks=set(range(0, 3276, 23)))
    check_values(model, 0, {port: PortWeights(raw, slope)}, samples, ks=set(range(0, 3276, 23)))

    # Compare the result with the raw weight ramp applied to the sample
    worst = 0.0
    for _, k, pairs in (entry for entry in model.layer_values if entry[0] == 0):
        ideal = 8000 * 20000 / 65536 * cmath.exp(2j * math.pi * 100 * k / 48 / 4096)
        worst = max(worst, abs(complex(*pairs[0]) - ideal))
    print(f"ramp removed and applied again: largest error {worst:.2f} LSB on 2441")
    assert worst <= 8


def test_tracker_settings_and_sign_extension():
    model = new_model()
    port = 7
    model.packet(write_packet(0x1101, 2))
    model.packet(write_packet(0x1100, 1))
    raw = ramp_anchors(15000, -300, layer=2)
    for n in range(69):
        raw[n][0] = (12000, 0)
    model.packet(weight_packet(port, raw))
    points = [anchor[2] for anchor in raw]
    slope = track_slope(points, 0, 1, 256)
    assert -302 <= slope <= -299
    assert model.register(0x1107) == slope & 0xFFFF

    # Write settings after the packet and check they wait for the next one
    model.packet(write_packet(0x1101, 0))
    model.packet(write_packet(0x1102, 0xFFFF))
    assert model.register(0x1107) == slope & 0xFFFF
    model.packet(weight_packet(port, raw))
    assert model.register(0x1107) == slope & 0xFFFF
    model.packet(write_packet(0x1102, 100))
    model.packet(weight_packet(port, raw))
    assert model.register(0x1107) == track_slope([anchor[0] for anchor in raw], slope, 1, 100) & 0xFFFF


def test_threshold_gates_the_steps():
    model = new_model()
    small = ramp_anchors(200, 50)
    model.packet(weight_packet(0, small))
    assert model.register(0x1004) == 0
    model.packet(write_packet(0x1002, 100))
    model.packet(weight_packet(0, small))
    assert model.register(0x1004) == track_slope([a[0] for a in small], 0, 2, 100) != 0


# Saturation counters

def test_sample_rotator_saturation_counted_per_partition():
    model = new_model()
    per_re = rotate_sample(-32768, -32768, 0)[2]
    assert per_re >= 1
    run_symbol(model, 0, port_words({9: (-32768, -32768)}), count=10)
    assert [counter(model, partition, 0x08) for partition in range(8)] == [0, 0, 10 * per_re, 0, 0, 0, 0, 0]


def test_top_rounding_saturation_counted():
    model = new_model()
    for port in range(32):
        model.packet(weight_packet(port, constant_anchors(32767, 0)))
    run_symbol(model, 0, port_words({port: (32767, 0) for port in range(32)}), count=24)
    assert model.register(0x0014) == 24
    assert all(pairs[0][0] == 32767 for _, _, pairs in model.layer_values)
    assert [counter(model, partition, 0x08) for partition in range(8)] == [0] * 8
    first = unpack(model.records[0])
    assert first["exponent"] == 7 and first["mantissas"][0] == 255


# Resets

def test_core_reset_clears_the_core():
    model = new_model()
    model.packet(weight_packet(3, constant_anchors(16384, 0)))
    model.packet(write_packet(0x1000, 5))
    model.packet(write_packet(0x0001, 77))
    model.packet([0x7 << 60])
    run_symbol(model, 0, marked, count=3276 + 2)
    run_symbol(model, 1, lambda k: marked(k, 3), count=30)
    sent = len(model.records)
    model.core_reset()
    assert len(model.records) == sent == (273 + 2) * 4
    assert model.register(0x100C) == 0
    assert model.register(0x1000) == 2
    assert model.register(0x0001) == 0
    assert model.register(0x0012) == 0
    assert model.register(0x100B) == 0
    count = len(model.layer_values)
    for k in range(20):
        model.re(False, 1, marked(k, 3), 8)
    assert len(model.layer_values) == count
    run_symbol(model, 2, lambda k: marked(k, 3), count=12)
    assert model.layer_values[-12:] == [(2, k, ZERO) for k in range(12)]
    assert counter(model, 0, 0x0B) == 0


def test_fronthaul_reset_drops_records_only():
    model = new_model()
    weights = {3: PortWeights(constant_anchors(16384, 0), 0)}
    model.packet(weight_packet(3, constant_anchors(16384, 0)))
    model.packet(write_packet(0x1000, 5))
    data = lambda k: marked(k, 3)
    run_symbol(model, 0, data, count=24)
    model.fh_reset(True)
    run_symbol(model, 1, data, count=36)
    model.fh_reset(False)
    run_symbol(model, 2, data, count=12)
    assert [unpack(r)["symbol"] for r in model.records] == [0] * 8 + [2] * 4
    assert [unpack(r)["symbol"] for r in model.dropped_records] == [1] * 12
    assert model.register(0x1000) == 5
    assert model.register(0x0013) == 0
    check_values(model, 1, weights, data)
    check_values(model, 2, weights, data)


def test_joint_reset_clears_everything():
    model = new_model()
    model.fh_reset(True)
    model.packet(weight_packet(3, constant_anchors(16384, 0)))
    model.packet(write_packet(0x0001, 77))
    model.joint_reset()
    assert model.register(0x0001) == 0
    assert model.register(0x0010) == 0
    assert model.register(0x100C) == 0
    run_symbol(model, 0, marked, count=12)
    assert len(model.records) == 4 and model.dropped_records == []


# Whole block against the scalar reference

def test_random_block_against_scalar_reference():
    rng = np.random.default_rng(1234)
    model = new_model()
    model.packet(write_packet(0x1000, 0))
    model.packet(write_packet(0x1400, 3))
    stored = {}
    for port in range(32):
        step = int(rng.integers(-400, 400))
        raw = ramp_anchors(int(rng.integers(4000, 23000)), step, layer=int(rng.integers(0, 4)), phase=float(rng.uniform(0, 4096)))
        for n in range(69):
            raw[n] = [tuple(int(v) for v in rng.integers(-15000, 15000, 2)) if not any(raw[n][l]) else raw[n][l] for l in range(4)]
        model.packet(weight_packet(port, raw))
        model.packet(weight_packet(port, raw))
        partition = port // 4
        gain = model.register(0x1000 + (partition << 8))
        layer = model.register(0x1001 + (partition << 8))
        threshold = model.register(0x1002 + (partition << 8))
        first_slope = track_slope([a[layer] for a in raw], 0, gain, threshold)
        stored[port] = PortWeights(raw, first_slope)
    samples = rng.integers(-9000, 9000, (3276, 32, 2))
    data = lambda k: port_words({p: (int(samples[k, p, 0]), int(samples[k, p, 1])) for p in range(32)})
    run_symbol(model, 13, data)
    run_symbol(model, 0, data)
    picks = set(range(0, 3276, 41)) | set(range(3258, 3276))
    checked = check_values(model, 0, stored, data, ks=picks)
    assert len(checked) == 3276
    print(f"checked {len(picks)} REs of all 32 ports bit for bit")


def test_step_needs_magnitudes_above_the_threshold():
    model = new_model()
    flipping = [[(20000, 0) if n % 2 == 0 else (-19000, 0)] + [(0, 0)] * 3 for n in range(69)]
    low = cordic_vector(-19000, 0)[1]
    assert cordic_vector(20000, 0)[1] > low
    model.packet(write_packet(0x1002, low))
    model.packet(weight_packet(0, flipping))
    assert model.register(0x1004) == 0
    model.packet(write_packet(0x1002, low - 1))
    model.packet(weight_packet(0, flipping))
    assert model.register(0x1004) == track_slope([a[0] for a in flipping], 0, 2, low - 1) & 0xFFFF != 0


def test_interpolator_saturation_counted():
    # Load a full-scale buffer directly, because the anchor rotator never stores one
    model = new_model()
    state = model.partitions[6].ports[1]
    state.buffers[1] = WeightBuffer(np.full((69, 4, 2), 32767, dtype=np.int64), 0, True)
    state.has_active = True
    state.active = 1
    run_symbol(model, 0, port_words({}), count=10)
    assert [counter(model, partition, 0x08) for partition in range(8)] == [0, 0, 0, 0, 0, 0, 80, 0]
