import pytest

from chbuf_model import buffer, link

RESIDUE = 0xDEBB20E3


def crc_register_by_bits(words):
    """Reflected CRC-32 register after the words, low byte first, no final XOR."""
    register = 0xFFFFFFFF
    for word in words:
        for bit in range(32):
            feedback = (register ^ (word >> bit)) & 1
            register = (register >> 1) ^ (0xEDB88320 if feedback else 0)
    return register


# CRC
def test_crc_check_value():
    # "12345678" as two words, low byte first. The CRC-32 of "123456789" is the
    # customary check value 0xCBF43926, and that of "12345678" is 0x9AE0DAAF.
    words = [0x34333231, 0x38373635]
    assert link.crc32_words(words) == 0x9AE0DAAF
    assert crc_register_by_bits(words) ^ 0xFFFFFFFF == 0x9AE0DAAF


def test_crc_word_leaves_the_residue():
    words = [0x00010001, 0x0575082F, 0xFB980C28, 0xFFFFFFFF, 0]
    crc = link.crc32_words(words)
    assert crc_register_by_bits(words + [crc]) == RESIDUE
    assert link.crc_residue_ok(words + [crc])
    assert not link.crc_residue_ok(words + [crc ^ 1])
    assert not link.crc_residue_ok([words[0] ^ 1] + words[1:] + [crc])


# HEADERS
def test_pilot_header_layout():
    assert link.pilot_header(0x0401, 0xD0, True) == 0x0401D001
    assert link.pilot_header(0xFFFF, 0xFF, False) == 0xFFFFFF00


def test_output_header_layout():
    assert link.output_header(0x1234, 0xAB, True, False, 5, 1) == 0x1234ABAC
    assert link.output_header(0x0001, 0x07, False, False, 0, 0) == 0x00010700
    assert link.output_header(0x0002, 0x00, True, True, 0, 0) == 0x000200C0
    assert link.output_header(0, 0, False, False, 7, 0) == 0x00000038


def test_output_header_fields():
    header = link.parse_output_header(0x0401D0AC)
    assert (header.num, header.al, header.stale, header.noest) == (0x0401, 0xD0, 1, 0)
    assert (header.set, header.calset, header.block_type) == (5, 1, 0)


# BLOCKS
def test_pilot_block_layout():
    pilots = [(t << 16) | (0xFFFF - t) for t in range(256)]
    words = link.pilot_block(0x0005, 9, True, pilots)
    assert len(words) == 260
    assert words[0] == 0x00050901
    assert words[1] == 0x0000FFFF             # tone 0, I in bits 15:0
    assert words[256] == (255 << 16) | (0xFFFF - 255)
    assert crc_register_by_bits(words[:258]) == RESIDUE
    assert words[258:] == [0, 0]


def test_pilot_block_packs_i_low():
    words = link.pilot_block(1, 0, False, ([-1] + [0] * 255, [2] + [0] * 255))
    assert words[1] == 0x0002FFFF


def test_output_block_layout():
    z = list(range(512))
    words = link.output_block(3, 4, False, False, 2, 1, z)
    assert len(words) == 515
    assert words[0] == 0x00030414
    assert words[1:513] == z
    assert crc_register_by_bits(words[:514]) == RESIDUE
    assert words[514] == 0


def test_no_estimate_block_is_zero():
    words = link.output_block(3, 4, True, True, 0, 0, list(range(1, 513)))
    assert words[1:513] == [0] * 512
    assert crc_register_by_bits(words[:514]) == RESIDUE


# GROUPS
def test_frame_symbols():
    assert (link.IDLE, link.SOB, link.DATA) == (0x00FF, 0x0FFF, 0x000F)


def rotate(value, amount):
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def test_symbols_differ_from_every_rotation():
    symbols = (0x00FF, 0x0FFF, 0x000F)
    for a in symbols:
        for b in symbols:
            for amount in range(16):
                if rotate(a, amount) == b:
                    assert a == b and amount == 0


@pytest.mark.parametrize("word, bit, beat, lane, k", [
    (0, 0, 0, 0, 0),
    (0, 3, 0, 0, 3),
    (0, 4, 0, 1, 0),
    (1, 7, 0, 9, 3),            # group bit 39
    (1, 8, 1, 0, 0),            # group bit 40
    (2, 17, 2, 0, 1),           # group bit 81
    (4, 31, 3, 9, 3),           # group bit 159
])
def test_group_bit_order(word, bit, beat, lane, k):
    words = [0] * 5
    words[word] = 1 << bit
    beats = link.group_beats(words, link.DATA)
    for b, (data, _) in enumerate(beats):
        nibbles = link.beat_lanes(data)
        for lane_index, nibble in enumerate(nibbles):
            expected = (1 << k) if (b, lane_index) == (beat, lane) else 0
            assert nibble == expected


def test_frame_lane_bits_per_beat():
    beats = link.group_beats([0] * 5, link.SOB)
    assert [frame for _, frame in beats] == [15, 15, 15, 0]
    beats = link.group_beats([0] * 5, link.IDLE)
    assert [frame for _, frame in beats] == [15, 15, 0, 0]
    beats = link.group_beats([0] * 5, link.DATA)
    assert [frame for _, frame in beats] == [15, 0, 0, 0]


def lane_words(group):
    """16-bit word of each data lane of a group, bit 0 first on the wire."""
    words = [0] * 10
    for b, (data, _) in enumerate(group):
        for lane, nibble in enumerate(link.beat_lanes(data)):
            words[lane] |= nibble << (4 * b)
    return words


def test_idle_group_carries_the_training_word():
    group = link.idle_group()
    assert link.TRAINING == 0xF2A4
    assert link.group_symbol(group) == link.IDLE
    assert lane_words(group) == [0xF2A4] * 10
    assert [link.beat_lanes(data)[0] for data, _ in group] == [0x4, 0xA, 0x2, 0xF]


def test_training_word_transitions():
    word = link.TRAINING
    bits = [(word >> k) & 1 for k in range(16)]
    assert sum(bits) == 8
    assert sum(bits[k] != bits[k - 1] for k in range(16)) == 10


def test_training_word_differs_from_every_shift():
    # Between IDLE groups a lane k bits off shows a rotation. Next to a block it shows
    # 16 - k bits of the word and k bits of the block, whatever they are.
    word = link.TRAINING
    for amount in range(1, 16):
        assert bin(word ^ rotate(word, amount)).count("1") >= 8
    for amount in (1, 15):
        shifted = rotate(word, amount)
        kept = [k for k in range(16) if 0 <= k - (1 if amount == 1 else -1) < 16]
        assert sum(((word ^ shifted) >> k) & 1 for k in kept) >= 9


def test_block_groups_carry_sob_then_data():
    words = link.pilot_block(1, 2, False, list(range(256)))
    groups = link.groups_from_words(words)
    assert len(groups) == 52
    back, symbols = link.words_from_groups(groups)
    assert back == words
    assert symbols == [0x0FFF] + [0x000F] * 51
    words = link.output_block(1, 2, False, False, 0, 0, list(range(512)))
    assert len(link.groups_from_words(words)) == 103


# SOUNDING NUMBERS
@pytest.mark.parametrize("a, b, newer", [
    (1, 0, True),
    (0, 0, False),
    (0, 1, False),
    (0, 0xFFFF, True),
    (0x7FFF, 0, True),
    (0x8000, 0, False),
    (0x8001, 0, False),
    (0, 0x8000, False),
    (0, 0x8001, True),
])
def test_serial_number_rule(a, b, newer):
    assert buffer.newer(a, b) == newer
