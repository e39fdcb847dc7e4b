import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chbuf_model import buffer, fixed, link, tables  # noqa: E402
from chbuf_model.buffer import Block, Drained, Reset, WindowExpired  # noqa: E402

COEFFS = tables.interp_coeffs()
ENTRY_LIMIT = 1 << 36


def pilots(seed, scale=4096):
    rng = np.random.default_rng(seed)
    y_i = np.clip(np.round(rng.normal(0, scale, 256)), -32768, 32767).astype(np.int64)
    y_q = np.clip(np.round(rng.normal(0, scale, 256)), -32768, 32767).astype(np.int64)
    return (tuple(int(v) for v in y_i), tuple(int(v) for v in y_q))


def block(number, al, first=False, seed=None, uncertain=False):
    seed = number * 1000 + al if seed is None else seed
    return Block(number, al, first, pilots(seed), uncertain)


def run(events):
    model = buffer.ChannelBuffer(coeffs=COEFFS)
    model.run(events)
    return model


def reports(model):
    return [b for b in model.outputs if b.report]


def decode(words):
    """Report words as (values[layer][subband][k], counts[layer])."""
    values = np.zeros((8, 16, 2), dtype=np.int64)
    counts = [None] * 8
    for index, word in enumerate(words[1:257]):
        field = link.parse_report_word(word)
        assert index == link.report_index(field.layer, field.subband, field.k)
        assert field.reserved == 0
        assert counts[field.layer] in (None, field.count)
        counts[field.layer] = field.count
        values[field.layer, field.subband, field.k] = link.float_value(field.code)
    return values, counts


def direct_entries(blocks_by_al):
    """Entries from the definition: per tone, per subband, shifted, summed
    over the antennas of each layer. blocks_by_al maps an AL to (y, h')."""
    power = np.zeros((8, 16), dtype=np.int64)
    residual = np.zeros((8, 16), dtype=np.int64)
    counts = [0] * 8
    for al, ((y_i, y_q), (h_i, h_q)) in blocks_by_al.items():
        layer = al % 8
        counts[layer] += 1
        for band in range(16):
            p = 0
            r = 0
            for tone in range(16 * band, 16 * band + 16):
                p += int(y_i[tone]) ** 2 + int(y_q[tone]) ** 2
                if 1 <= tone <= 254:
                    for h in (h_i, h_q):
                        d2 = int(h[tone + 1]) - 2 * int(h[tone]) + int(h[tone - 1])
                        d2 = max(-(1 << 17), min((1 << 17) - 1, d2))
                        r += d2 * d2
            power[layer, band] += p >> 5
            residual[layer, band] += r >> 12
    return power, residual, counts


# FLOATING CODE
@pytest.mark.parametrize("x, code", [
    (0, 0x0000),
    (1, 0x0001),
    (8191, 0x1FFF),
    (8192, (1 << 13) | 512),
    ((1 << 17) - 1, (1 << 13) | 8191),
    (1 << 17, (2 << 13) | 512),
    ((1 << 35), (6 << 13) | 2048),
    ((1 << 36) - 1, (6 << 13) | 4095),
])
def test_float_code_values(x, code):
    assert link.float_code(x) == code


def test_float_code_truncates_within_its_bound():
    rng = np.random.default_rng(7)
    values = [int(v) for v in rng.integers(0, 1 << 36, 2000, dtype=np.int64)]
    values += [(1 << bits) + delta for bits in range(1, 36) for delta in (-1, 0, 1)]
    for x in values:
        code = link.float_code(x)
        exponent, mantissa = code >> 13, code & 0x1FFF
        value = link.float_value(code)
        assert value <= x < value + 16 ** exponent
        assert x < 1 << (13 + 4 * exponent)
        assert exponent == 0 or x >= 1 << (9 + 4 * exponent)
        if exponent:
            assert mantissa >= 512
            assert x - value < x / 512.0


def test_float_code_is_monotonic():
    xs = sorted(set([0] + [(1 << b) + d for b in range(36) for d in (-2, -1, 0, 1, 2)]))
    xs = [x for x in xs if 0 <= x < ENTRY_LIMIT]
    codes = [link.float_code(x) for x in xs]
    assert codes == sorted(codes)


@pytest.mark.parametrize("x", [-1, ENTRY_LIMIT])
def test_float_code_refuses_other_widths(x):
    with pytest.raises(ValueError):
        link.float_code(x)


# REPORT BLOCK
def test_report_header_marker():
    assert link.report_header(0xABCD) == 0xABCD0001
    assert link.is_report(link.report_header(0))
    assert not link.is_report(link.output_header(0xFFFF, 0xFF, True, True, 7, 1))


def test_report_word_layout():
    word = link.report_word(5, 9, 1, 8192, 32)
    assert word == ((5 << 27) | (9 << 23) | (1 << 22) | (32 << 16) | (1 << 13) | 512)
    assert word >> 30 == 0
    field = link.parse_report_word(word)
    assert (field.layer, field.subband, field.k, field.count, field.code) == (5, 9, 1, 32, 0x2200)
    with pytest.raises(ValueError):
        link.report_word(0, 0, 0, 0, 33)


def test_report_block_layout_and_crc():
    power = [[(layer << 20) + band for band in range(16)] for layer in range(8)]
    residual = [[(layer << 8) + band for band in range(16)] for layer in range(8)]
    counts = [0, 1, 2, 3, 29, 30, 31, 32]
    words = link.report_block(0x1234, power, residual, counts)
    assert len(words) == 260
    assert words[0] == 0x12340001
    assert link.crc_residue_ok(words[:258])
    assert words[257] == link.crc32_words(words[:257])
    assert words[258:] == [0, 0]
    for layer in range(8):
        for band in range(16):
            for k, entries in enumerate((power, residual)):
                word = words[1 + 32 * layer + 2 * band + k]
                assert word == link.report_word(layer, band, k, entries[layer][band], counts[layer])
    groups = link.groups_from_words(words)
    assert len(groups) == 52
    assert link.words_from_groups(groups) == (words, [link.SOB] + [link.DATA] * 51)
    assert link.output_link_words(words[0]) == 260
    assert link.block_crc_ok(words)


# SUBBAND SUMS
def test_subband_sums_follow_the_definition():
    y = pilots(3, scale=12000)
    h = fixed.time_update(np.array(y[0]) * 3, np.array(y[1]) * -2, y[0], y[1], 100000, 60000, True)
    power, residual = fixed.subband_sums(y[0], y[1], h[0], h[1])
    expected_power, expected_residual, _ = direct_entries({0: (y, h)})
    assert np.array_equal(power >> 5, expected_power[0])
    assert np.array_equal(residual >> 12, expected_residual[0])
    increments = fixed.report_increments(y[0], y[1], h[0], h[1])
    assert np.array_equal(increments[0], power >> 5)
    assert np.array_equal(increments[1], residual >> 12)


def test_residual_tones_of_the_edge_subbands():
    # One state away from zero: its d2 lands on the tone itself and on both
    # neighbours, so subband 0 holds tone 15 and subband 1 tones 16 and 17.
    zero = np.zeros(256, dtype=np.int64)
    h_i = zero.copy()
    h_i[16] = 1000
    _, residual = fixed.subband_sums(zero, zero, h_i, zero)
    assert residual[0] == 1000 ** 2
    assert residual[1] == 4 * 1000 ** 2 + 1000 ** 2
    assert not residual[2:].any()

    # Tones 0 and 255 have no d2.
    h_i = zero.copy()
    h_i[0] = 1000
    h_i[255] = 1000
    _, residual = fixed.subband_sums(zero, zero, h_i, zero)
    assert residual[0] == 1000 ** 2 and residual[15] == 1000 ** 2


def test_residual_saturates_like_the_statistics():
    tones = np.arange(256)
    h = np.where(tones % 2 == 0, (1 << 17) - 1, -(1 << 17)).astype(np.int64)
    _, residual = fixed.subband_sums(np.zeros(256), np.zeros(256), h, h)
    low, high = (1 << 17) - 1, 1 << 17
    assert residual[1] == 2 * 8 * (low * low + high * high)
    _, _, e2 = fixed.stats(np.zeros(256), np.zeros(256), h, h)
    assert residual.sum() == e2


# BOUND
def test_largest_sums_fit_the_entries():
    y = np.full(256, -32768, dtype=np.int64)
    tones = np.arange(256)
    h = np.where(tones % 2 == 0, (1 << 17) - 1, -(1 << 17)).astype(np.int64)
    power, residual = fixed.subband_sums(y, y, h, h)
    assert power.max() == 1 << 35
    assert residual.max() < 1 << 39
    p_entry, r_entry = fixed.report_increments(y, y, h, h)
    assert p_entry.max() == 1 << 30 and 32 * p_entry.max() < ENTRY_LIMIT
    assert r_entry.max() < 1 << 27 and 32 * r_entry.max() < 1 << 32
    assert power.max() * 32 < 1 << 41 and residual.max() * 32 < 1 << 45


def test_full_scale_case_reaches_the_bound():
    import make_cases
    _, expected = make_cases.build("report_full_scale")
    report = [words for words in expected_blocks(expected) if link.is_report(words[0])]
    assert len(report) == 1
    values, counts = decode(report[0])
    assert counts == [32, 32, 0, 0, 0, 0, 0, 0]
    assert (values[0, :, 0] == 1 << 35).all()
    assert [link.parse_report_word(w).code for w in report[0][1:33:2]] == [0xC800] * 16
    assert values[1, 1:15, 1].min() > (1 << 32) * 0.9997
    assert values.max() <= 1 << 35
    assert not values[2:].any()


def expected_blocks(text):
    blocks = []
    left = 0
    for line in text.splitlines():
        if line.startswith("block"):
            assert left == 0
            blocks.append([])
            left = None
            continue
        word = int(line, 16)
        if left is None:
            left = link.output_link_words(word)
        blocks[-1].append(word)
        left -= 1
    return blocks


# PLACE IN THE SEQUENCE
def test_report_follows_al_255_of_every_sounding():
    model = run([block(1, 0, True), block(1, 255), block(2, 3, True), WindowExpired(),
                 block(3, 0, True)])
    keys = [(b.number, "report" if b.report else b.al) for b in model.outputs]
    assert keys.count((1, "report")) == 1 and keys.count((2, "report")) == 1
    assert keys[keys.index((1, 255)) + 1] == (1, "report")
    assert keys[keys.index((1, "report")) + 1] == (2, 0)
    assert keys[keys.index((2, 255)) + 1] == (2, "report")
    assert keys[-1] == (3, 0)
    assert [b.number for b in reports(model)] == [1, 2]


def test_report_of_committed_blocks_only():
    events = [block(1, al, first=(al == 0)) for al in range(0, 40) if al % 8 != 5 and al != 17]
    model = run(events + [WindowExpired()])
    report, = reports(model)
    values, counts = decode(report.words)
    assert counts == [5, 4, 5, 5, 5, 0, 5, 5]
    assert not values[5].any()

    committed = {}
    for event in events:
        record = model.worlds[event.al][0]
        committed[event.al] = (event.pilots, (record.h_i, record.h_q))
    power, residual, direct_counts = direct_entries(committed)
    assert direct_counts == counts
    assert report.words == link.report_block(1, power.tolist(), residual.tolist(), counts)


def test_report_of_a_filtered_sounding():
    first = [block(1, al, first=(al == 0), seed=al) for al in range(16)]
    second = [block(2, al, first=(al == 0), seed=100 + al) for al in range(16)]
    model = run(first + second + [WindowExpired()])
    report = reports(model)[-1]
    committed = {b.al: (b.pilots, (model.worlds[b.al][0].h_i, model.worlds[b.al][0].h_q))
                 for b in second}
    power, residual, counts = direct_entries(committed)
    assert report.words == link.report_block(2, power.tolist(), residual.tolist(), counts)


# LIFECYCLE
def test_sets_rotate_and_restart_after_a_core_reset():
    model = run([block(n, 0, True) for n in range(1, 6)])
    assert [s.report_set for s in (model.readout, model.ingest)] == [0, 1]
    model = run([block(n, 0, True) for n in range(1, 5)])
    assert model.ingest.report_set == 0 and model.readout.report_set == 2
    model.apply(Reset("core"))
    model.apply(block(9, 0, True))
    assert model.ingest.report_set == 0


def test_core_reset_drops_unsent_report_and_reopened_sounding_reports_after_it():
    events = [block(1, al, first=(al == 0)) for al in range(8)] + [WindowExpired(),
                                                                    block(2, 0, True)]
    events += [block(2, al) for al in range(1, 20)]
    model = run(events)
    first_report = reports(model)[0]
    model.apply(Reset("core"))
    assert first_report.optional

    # The same number reopens with a later AL, and its report counts only
    # the blocks after the reset.
    model.run([block(2, al) for al in range(24, 40)] + [WindowExpired()])
    assert model.counters["opened"] == 1
    report = reports(model)[-1]
    assert report.number == 2 and not report.optional
    _, counts = decode(report.words)
    assert counts == [2] * 8
    again = run([block(2, al) for al in range(24, 40)] + [WindowExpired()])
    assert reports(again)[0].words == report.words


def test_core_reset_removes_blocks_certainly_lost():
    model = run([block(1, 0, True), Drained(), block(1, 1), block(1, 2), block(1, 255)])
    assert len(model.outputs) == 257
    model.apply(Reset("core", (1, 3)))
    assert len(model.outputs) == 3
    assert [b.optional for b in model.outputs] == [False, True, True]
    assert not reports(model)


def test_transmit_reset_loses_the_report_like_a_block():
    model = run([block(1, 0, True), WindowExpired()])
    model.apply(Reset("tx", (250, 257)))
    assert reports(model)[0].optional
    model.run([block(2, 0, True), WindowExpired()])
    assert not reports(model)[1].optional
    assert model.ingest.report_set == 1


def test_uncertain_blocks_list_every_report():
    model = run([block(1, 0, True), block(1, 1, uncertain=True), block(1, 2), WindowExpired()])
    report, = reports(model)
    assert len(report.alternatives) == 1
    counts = sorted(decode(words)[1][1] for words in [report.words] + report.alternatives)
    assert counts == [0, 1]

    model = run([block(1, 0, True), block(1, 1, uncertain=True), block(1, 2, uncertain=True),
                 block(1, 3), WindowExpired()])
    report, = reports(model)
    assert len(report.alternatives) == 3 and not report.unlisted

    events = [block(1, 0, True)] + [block(1, al, uncertain=True) for al in range(1, 7)]
    model = run(events + [block(1, 7), WindowExpired()])
    report, = reports(model)
    assert report.unlisted


def test_stale_als_contribute_nothing():
    model = run([block(1, 0, True), block(1, 3), block(2, 0, True), block(2, 3)])
    report, = reports(model)
    _, counts = decode(report.words)
    assert counts == [1, 0, 0, 1, 0, 0, 0, 0]


# MEANING
def test_report_follows_the_channel():
    import report_stats
    ratio = {}
    for spread in (30.0, 300.0, 1000.0):
        for snr in (20.0, 10.0):
            worst, relative, ratio[spread, snr] = report_stats.measure(spread, snr)
            assert worst <= 1.0
            assert relative < 2.0 ** -9
    assert ratio[30.0, 20.0] < ratio[300.0, 20.0] < ratio[1000.0, 20.0]
    for spread in (30.0, 300.0, 1000.0):
        assert ratio[spread, 10.0] > ratio[spread, 20.0]
