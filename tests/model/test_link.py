import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chbuf_model import link  # noqa: E402


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


# CRC
def test_bitwise_reference_check_value():
    assert bitwise_crc32(b"123456789") == 0xCBF43926


def test_crc_byte_order():
    # "1234" "5678" as little-endian words
    words = [0x34333231, 0x38373635]
    assert link.crc32_words(words) == bitwise_crc32(b"12345678")
    assert link.crc32_words([]) == 0


def test_crc_matches_bitwise():
    rng = np.random.default_rng(4)
    words = [int(w) for w in rng.integers(0, 1 << 32, 40, dtype=np.uint64)]
    data = b"".join(w.to_bytes(4, "little") for w in words)
    assert link.crc32_words(words) == bitwise_crc32(data)


def test_residue():
    words = [0x12345678, 0x00000000, 0xFFFFFFFF]
    sealed = words + [link.crc32_words(words)]
    assert link.crc_register(sealed) == 0xDEBB20E3
    assert link.crc_residue_ok(sealed)
    for bit in (0, 31, 64, 127):
        broken = list(sealed)
        broken[bit // 32] ^= 1 << (bit % 32)
        assert not link.crc_residue_ok(broken)


# BLOCKS
def test_pilot_block_layout():
    y_i = np.arange(256) - 128
    y_q = -np.arange(256)
    block = link.pilot_block(0xBEEF, 0x5A, True, (y_i, y_q))
    assert len(block) == 260
    assert block[0] == 0xBEEF5A01
    assert block[1] == 0x0000FF80                 # tone 0, {Q = 0, I = -128}
    assert block[256] == (((-255) & 0xFFFF) << 16) | 127
    assert block[257] == link.crc32_words(block[:257])
    assert block[258:] == [0, 0]
    assert link.block_crc_ok(block)
    assert link.parse_pilot_header(block[0]) == link.PilotHeader(0xBEEF, 0x5A, 1, 0)
    assert link.pilot_block(0xBEEF, 0x5A, True, block[1:257]) == block


def test_output_block_layout():
    z_i = np.full(512, -1)
    z_q = np.arange(512)
    block = link.output_block(7, 255, True, False, 5, 1, (z_i, z_q))
    assert len(block) == 515
    assert block[0] == (7 << 16) | (255 << 8) | 0x80 | (5 << 3) | 4
    assert block[1] == 0x0000FFFF and block[512] == 0x01FFFFFF
    assert block[513] == link.crc32_words(block[:513]) and block[514] == 0
    assert link.block_crc_ok(block)
    header = link.parse_output_header(block[0])
    assert header == link.OutputHeader(7, 255, 1, 0, 5, 1, 0, 0)


def test_output_block_no_estimate():
    block = link.output_block(0xFFFF, 3, True, True, 2, 0, None)
    assert block[1:513] == [0] * 512
    header = link.parse_output_header(block[0])
    assert (header.stale, header.noest, header.set) == (1, 1, 2)
    assert link.block_crc_ok(block)


def test_block_payload_size_checked():
    with pytest.raises(ValueError):
        link.pilot_block(0, 0, False, (np.zeros(255), np.zeros(255)))
    with pytest.raises(ValueError):
        link.block_crc_ok([0] * 100)


def test_corrupt_block_fails_crc():
    block = link.pilot_block(1, 2, False, (np.ones(256), np.ones(256)))
    block[100] ^= 1 << 17
    assert not link.block_crc_ok(block)


# GROUP FRAMING
def test_symbols_distinct_under_rotation():
    for a in link.SYMBOLS:
        for b in link.SYMBOLS:
            for r in range(16):
                if a == b and r == 0:
                    continue
                assert link.rotate16(a, r) != b


def test_bit_mapping():
    words = [0x00000011, 0x00000100, 0, 0, 0x80000000]
    group = link.groups_from_words(words)[0]
    assert len(group) == 4
    assert group[0] == (0x11, 0xF)                # bits 0 and 4
    assert link.beat_lanes(group[0][0])[:2] == [1, 1]
    assert group[1] == (0x1, 0xF)                 # group bit 40
    assert group[2] == (0, 0xF)
    assert group[3] == (1 << 39, 0x0)             # group bit 159, lane 9 time 3
    assert link.beat_lanes(group[3][0])[9] == 8


def test_frame_symbols_per_group():
    block = link.pilot_block(1, 0, True, (np.zeros(256), np.zeros(256)))
    groups = link.groups_from_words(block)
    assert len(groups) == 52
    symbols = [link.group_symbol(g) for g in groups]
    assert symbols[0] == link.SOB and set(symbols[1:]) == {link.DATA}
    assert [f for _, f in groups[0]] == [0xF, 0xF, 0xF, 0x0]
    assert [f for _, f in link.idle_group()] == [0xF, 0xF, 0x0, 0x0]
    assert len(link.groups_from_words([0] * 515)) == 103


def test_groups_round_trip():
    rng = np.random.default_rng(5)
    words = [int(w) for w in rng.integers(0, 1 << 32, 515, dtype=np.uint64)]
    back, symbols = link.words_from_groups(link.groups_from_words(words))
    assert back == words
    assert symbols == [link.SOB] + [link.DATA] * 102


def test_partial_group_rejected():
    with pytest.raises(ValueError):
        link.groups_from_words([0] * 7)
