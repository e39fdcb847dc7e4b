import numpy as np
import pytest

from chbuf_model import link
from chbuf_model.buffer import Block, ChannelBuffer, Reset, WindowExpired

RESIDUE = 0xDEBB20E3


def crc_register_by_bits(words):
    register = 0xFFFFFFFF
    for word in words:
        for bit in range(32):
            feedback = (register ^ (word >> bit)) & 1
            register = (register >> 1) ^ (0xEDB88320 if feedback else 0)
    return register


def pilots(seed):
    rng = np.random.default_rng(seed)
    return tuple(tuple(int(v) for v in rng.integers(-30000, 30000, 256)) for _ in range(2))


def code(x):
    """The floating code as the specification states it."""
    for e in range(7):
        if x < 2 ** (13 + 4 * e):
            return (e << 13) | (x >> (4 * e))
    raise AssertionError("entry too wide")


def entries(blocks):
    """P and R entries and counts from the specification, for blocks of a
    first sounding (state 4y) given as {al: (y_i, y_q)}."""
    power = [[0] * 16 for _ in range(8)]
    residual = [[0] * 16 for _ in range(8)]
    counts = [0] * 8
    for al, (y_i, y_q) in blocks.items():
        layer = al % 8
        counts[layer] += 1
        for b in range(16):
            p = sum(y_i[t] ** 2 + y_q[t] ** 2 for t in range(16 * b, 16 * b + 16))
            r = 0
            for t in range(max(16 * b, 1), min(16 * b + 16, 255)):
                for y in (y_i, y_q):
                    d2 = 4 * y[t + 1] - 8 * y[t] + 4 * y[t - 1]
                    r += max(-2 ** 17, min(2 ** 17 - 1, d2)) ** 2
            power[layer][b] += p >> 5
            residual[layer][b] += r >> 12
    return power, residual, counts


def expected_words(number, blocks):
    power, residual, counts = entries(blocks)
    words = [(number << 16) | 1]
    for layer in range(8):
        for b in range(16):
            for k, table in enumerate((power, residual)):
                words.append(code(table[layer][b]) | (counts[layer] << 16) | (k << 22)
                             | (b << 23) | (layer << 27))
    crc = 0xFFFFFFFF ^ crc_register_by_bits(words)
    return words + [crc, 0, 0]


# CODE AND BLOCK
@pytest.mark.parametrize("x, value", [(0, 0), (8191, 0x1FFF), (8192, 0x2200), (1 << 35, 0xC800),
                                      ((1 << 36) - 1, 0xCFFF), (123456789, 0x875B)])
def test_floating_code(x, value):
    assert link.float_code(x) == value == code(x)


def test_report_block_words():
    power = [[(l + 1) * 1000003 * (b + 1) for b in range(16)] for l in range(8)]
    residual = [[(l + 3) * 7919 * (b + 5) for b in range(16)] for l in range(8)]
    counts = [32, 0, 1, 7, 16, 31, 2, 9]
    words = link.report_block(0xBEEF, power, residual, counts)
    assert len(words) == 260 and words[0] == 0xBEEF0001
    assert words[1 + 32 * 3 + 2 * 5 + 1] == (code(residual[3][5]) | (7 << 16) | (1 << 22)
                                             | (5 << 23) | (3 << 27))
    assert words[256] >> 27 == 7 and (words[256] >> 23) & 15 == 15 and (words[256] >> 22) & 1
    assert crc_register_by_bits(words[:258]) == RESIDUE
    assert words[258:] == [0, 0]


# CONTENT AND PLACE
def test_report_of_a_sounding():
    blocks = {al: pilots(al) for al in (0, 1, 2, 9, 12, 200, 255)}
    events = [Block(5, al, al == 0, blocks[al]) for al in sorted(blocks)]
    model = ChannelBuffer()
    model.run(events)
    outputs = model.outputs
    assert len(outputs) == 257
    assert [o.al for o in outputs[:256]] == list(range(256))
    assert outputs[256].words == expected_words(5, blocks)


def test_report_of_a_closed_sounding():
    blocks = {al: pilots(50 + al) for al in range(0, 24, 3)}
    events = [Block(6, al, al == 0, blocks[al]) for al in sorted(blocks)]
    model = ChannelBuffer()
    model.run(events + [WindowExpired(), Block(7, 0, True, pilots(1))])
    assert [o.al for o in model.outputs[255:258]] == [255, None, 0]
    assert model.outputs[256].words == expected_words(6, blocks)


def test_reopened_sounding_reports_only_later_blocks():
    model = ChannelBuffer()
    model.run([Block(8, al, al == 0, pilots(al)) for al in range(10)])
    model.apply(Reset("core"))
    later = {al: pilots(100 + al) for al in range(40, 48)}
    model.run([Block(8, al, False, later[al]) for al in sorted(later)] + [WindowExpired()])
    assert model.outputs[-1].words == expected_words(8, later)
