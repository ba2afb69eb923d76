"""Registers and packet handling of the reference model"""

import pytest

from builders import constant_anchors, read_packet, weight_packet, write_packet
from model.ulc_model import UlcModel

TOP_COUNTERS = (0x0010, 0x0011, 0x0012, 0x0013, 0x0014)
PART_RESET = {0x00: 2, 0x01: 0, 0x02: 0x0100, 0x04: 0, 0x05: 0, 0x06: 0, 0x07: 0,
              0x08: 0, 0x09: 0, 0x0A: 0, 0x0B: 0, 0x0C: 0}


@pytest.mark.parametrize("lanes", [2, 4])
def test_reset_values(lanes):
    model = UlcModel(lanes=lanes)
    assert model.register(0x0000) == 0x554C4301
    assert model.register(0x0001) == 0
    assert model.register(0x0002) == lanes
    for address in TOP_COUNTERS:
        assert model.register(address) == 0
    for partition in range(8):
        for offset, value in PART_RESET.items():
            assert model.register(0x1000 + (partition << 8) + offset) == value


def test_read_response_format_and_order():
    model = UlcModel()
    model.packet(write_packet(0x0001, 0xDEADBEEF))
    model.packet(read_packet(0x0001))
    model.packet(read_packet(0x0000))
    model.packet(read_packet(0x1302))
    assert model.responses == [
        (0x3 << 60) | (0x0001 << 32) | 0xDEADBEEF,
        (0x3 << 60) | (0x0000 << 32) | 0x554C4301,
        (0x3 << 60) | (0x1302 << 32) | 0x0100,
    ]


def test_read_only_and_unmapped_addresses():
    model = UlcModel()
    for address in (0x0000, 0x0002, 0x1004, 0x100C, 0x0003, 0x0100, 0x0F00, 0x1800, 0xFFFF, 0x1040, 0x10FF, 0x103F):
        model.packet(write_packet(address, 0x1234))
    assert model.register(0x0000) == 0x554C4301
    assert model.register(0x0002) == 2
    assert model.register(0x1004) == 0
    assert model.register(0x100C) == 0
    for address in (0x0003, 0x0100, 0x0F00, 0x1800, 0xFFFF, 0x1040, 0x10FF, 0x103F, 0x0015):
        assert model.register(address) == 0
    model.packet(read_packet(0xABCD))
    assert model.responses == [(0x3 << 60) | (0xABCD << 32)]
    assert model.register(0x0011) == 0


def test_partition_settings_keep_their_named_bits():
    model = UlcModel()
    model.packet(write_packet(0x1500, 0xFFFFFFFF))
    model.packet(write_packet(0x1501, 0xFFFF))
    model.packet(write_packet(0x1502, 0x12345678))
    assert model.register(0x1500) == 7
    assert model.register(0x1501) == 3
    assert model.register(0x1502) == 0x5678
    assert model.register(0x1400) == 2
    model.packet(read_packet(0x1502))
    assert model.responses[-1] & 0xFFFFFFFF == 0x5678


def test_scratch_holds_32_bits():
    model = UlcModel()
    model.packet(write_packet(0x0001, 0x80000001))
    assert model.register(0x0001) == 0x80000001


def test_packet_faults_are_counted():
    model = UlcModel()
    good = weight_packet(3, constant_anchors(1000, 0))
    faults = [
        ([0x0 << 60], "pkt_unknown"),
        ([0x4 << 60, 0], "pkt_unknown"),
        ([0xF << 60] + [0] * 138, "pkt_unknown"),
        (good[:-1], "pkt_bad"),
        (good + [0], "pkt_bad"),
        ([good[0] | (1 << 53)] + good[1:], "pkt_bad"),
        ([good[0] | 1] + good[1:], "pkt_bad"),
        ([good[0] | (1 << 59)] + good[1:], "pkt_bad"),
        (write_packet(0x0001, 5) + [0], "pkt_bad"),
        ([write_packet(0x0001, 5)[0] | (1 << 48)], "pkt_bad"),
        ([read_packet(0x0001)[0] | 1], "pkt_bad"),
        ([read_packet(0x0001)[0] | (1 << 55)], "pkt_bad"),
        (read_packet(0x0001) + [0], "pkt_bad"),
    ]
    for words, _ in faults:
        model.packet(words)
    bad = sum(1 for _, name in faults if name == "pkt_bad")
    unknown = sum(1 for _, name in faults if name == "pkt_unknown")
    print(f"{bad} bad and {unknown} unknown packets sent")
    assert model.register(0x0011) == bad
    assert model.register(0x0012) == unknown
    assert model.register(0x0010) == 0
    assert model.register(0x1000) == 2
    assert model.register(0x0001) == 0
    assert model.responses == []
    assert model.register(0x100C) == 0

    model.packet(good)
    assert model.register(0x0010) == 1
    assert model.register(0x100C) == 0xE000


def test_counters_saturate_and_clear_on_write():
    model = UlcModel()
    for _ in range(0x10005):
        model.packet([0x5 << 60])
    assert model.register(0x0012) == 0xFFFF
    model.packet(write_packet(0x0012, 0x1234))
    assert model.register(0x0012) == 0
    model.packet([0x5 << 60])
    assert model.register(0x0012) == 1


def test_cut_packet_counts_nothing():
    model = UlcModel()
    model.cut_packet()
    for address in TOP_COUNTERS:
        assert model.register(address) == 0
    assert model.responses == []
