import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chbuf_model import buffer, fixed, link, tables  # noqa: E402
from chbuf_model.buffer import (Ambiguous, Block, CalCommit, CalWrite, ConfigWrite,  # noqa: E402
                                Drained, FramePulse, LinkDownStale, ModelError, Reset,
                                WindowExpired, WindowOverride)

COEFFS = tables.interp_coeffs()
ALL_CLASS_3 = 0xFFFF


def pilots(seed, scale=4096):
    rng = np.random.default_rng(seed)
    y_i = np.clip(np.round(rng.normal(0, scale, 256)), -16000, 16000).astype(np.int64)
    y_q = np.clip(np.round(rng.normal(0, scale, 256)), -16000, 16000).astype(np.int64)
    return (tuple(int(v) for v in y_i), tuple(int(v) for v in y_q))


def block(number, al, first=False, seed=None, uncertain=False):
    seed = number * 1000 + al if seed is None else seed
    return Block(number, al, first, pilots(seed), uncertain)


def run(events):
    model = buffer.ChannelBuffer(coeffs=COEFFS)
    model.run(events)
    return model


def headers(model):
    """Output blocks as (number, AL, stale, no-estimate), a report as
    (number, None, False, False)."""
    return [(b.number, b.al, b.stale, b.noest) for b in model.outputs]


def expected_words(number, al, y_pairs, calset=0, cal=None, rho_g=None, previous=None):
    """Output block of a commit computed directly from the arithmetic."""
    y_i, y_q = (np.asarray(v) for v in y_pairs)
    rho, g = rho_g if rho_g is not None else (0, 0)
    if previous is None:
        h_i, h_q = fixed.time_update(y_i, y_q, y_i, y_q, rho, g, False)
    else:
        h_i, h_q = fixed.time_update(previous[0], previous[1], y_i, y_q, rho, g, True)
    p, e1, e2 = fixed.stats(y_i, y_q, h_i, h_q)
    config = buffer.reset_config()
    set_index = fixed.select_set(p, e1, e2, config["t_snr"], config["t_ds0"],
                                 config["t_ds1"], config["t_ds2"])
    o_i, o_q = fixed.interpolate(h_i, h_q, COEFFS, set_index)
    if cal is None:
        cal = (np.full(32, 65536), np.zeros(32, dtype=np.int64))
    z = fixed.calibrate(o_i, o_q, cal[0], cal[1])
    words = link.output_block(number, al, False, False, set_index, calset, z)
    return words, (h_i, h_q, int(set_index))


# SERIAL NUMBERS
@pytest.mark.parametrize("a, b, result", [
    (1, 0, True), (0, 1, False), (0, 0xFFFF, True), (0x7FFF, 0, True),
    (0x8000, 0, False), (5, 5, False), (30000, 0, True), (0, 30000, False),
])
def test_newer(a, b, result):
    assert buffer.newer(a, b) == result


# BLOCK ACCEPTANCE
def test_rule1_first_block_opens_sounding():
    model = run([block(0x1234, 5)])
    assert model.ingest.number == 0x1234
    assert model.ingest.in_al == 6
    assert headers(model) == ([(0x1234, al, True, True) for al in range(5)]
                              + [(0x1234, 5, False, False)])
    assert model.counters["opened"] == 1


def test_rule1_number_equal_to_reset_value_opens():
    model = run([block(0, 0, first=False)])
    assert model.ingest.number == 0
    assert headers(model) == [(0, 0, False, False)]


def test_rule2_newer_number_opens_and_stales_rest():
    model = run([block(7, 0, True), block(7, 1), block(8, 0, True)])
    assert model.ingest.number == 8
    assert model.readout.number == 7
    result = headers(model)
    assert len(result) == 258
    assert result[:2] == [(7, 0, False, False), (7, 1, False, False)]
    assert all(h[:3] == (7, al, True) for h, al in zip(result[2:256], range(2, 256)))
    assert result[256] == (7, None, False, False) and model.outputs[256].report
    assert result[257] == (8, 0, False, False)


def test_rule2_first_flag_opens_older_number():
    model = run([block(100, 0, True), block(50, 0, first=True)])
    assert model.ingest.number == 50
    assert len(model.outputs) == 258


def test_rule2_newer_without_first_flag_opens():
    model = run([block(100, 0, True), block(101, 3)])
    assert model.ingest.number == 101
    assert headers(model)[-4:] == [(101, 0, True, False), (101, 1, True, True),
                                   (101, 2, True, True), (101, 3, False, False)]


def test_rule3_older_block_discarded():
    model = run([block(100, 0, True), block(99, 1), block(100, 1)])
    assert model.counters["old"] == 1
    assert model.ingest.number == 100
    assert headers(model) == [(100, 0, False, False), (100, 1, False, False)]


def test_rule4_duplicate_and_late_blocks_discarded():
    model = run([block(3, 0, True), block(3, 4), block(3, 4, seed=99), block(3, 2)])
    assert model.counters["duplicate"] == 2
    assert model.ingest.in_al == 5
    assert headers(model)[2] == (3, 2, True, True)
    assert len(model.outputs) == 5


def test_rule5_commit_moves_in_al():
    model = run([block(3, 0, True), block(3, 1)])
    assert model.ingest.in_al == 2
    assert model.counters["committed"] == 2


# STALE REASONS
def test_stale_skipped():
    model = run([block(3, 0, True), block(3, 4)])
    assert headers(model) == [(3, 0, False, False), (3, 1, True, True), (3, 2, True, True),
                              (3, 3, True, True), (3, 4, False, False)]
    assert model.counters["stale"] == 3


def test_stale_next_sounding():
    model = run([block(3, 0, True), block(4, 0, True)])
    assert [h[2] for h in headers(model)[1:256]] == [True] * 255
    assert model.counters["stale"] == 255


def test_stale_window_expiry():
    model = run([block(3, 0, True), block(3, 1), WindowExpired()])
    assert model.ingest.in_al == 256
    assert len(model.outputs) == 257
    assert all(b.stale and b.noest for b in model.outputs[2:256])
    assert model.outputs[256].report
    model.apply(block(3, 2))
    assert model.counters["duplicate"] == 1
    assert len(model.outputs) == 257


def test_window_expiry_without_sounding_does_nothing():
    model = run([WindowExpired()])
    assert model.outputs == []


def test_stale_link_down():
    model = run([block(3, 0, True), LinkDownStale(1), LinkDownStale(2)])
    assert headers(model) == [(3, 0, False, False), (3, 1, True, True), (3, 2, True, True)]
    assert model.ingest.in_al == 3
    model.apply(block(3, 1))
    assert model.counters["duplicate"] == 1


def test_link_down_stale_only_at_in_al():
    with pytest.raises(ModelError):
        run([block(3, 0, True), LinkDownStale(2)])
    with pytest.raises(ModelError):
        run([LinkDownStale(0)])


def test_stale_al_keeps_state_and_set():
    first = block(3, 0, True)
    model = run([first, block(4, 1, True)])
    committed, stale = model.outputs[0], model.outputs[257]
    assert (stale.number, stale.al, stale.stale, stale.noest) == (4, 0, True, False)
    assert stale.set_index == committed.set_index
    assert stale.words[1:513] == committed.words[1:513]
    header = link.parse_output_header(stale.words[0])
    assert (header.stale, header.noest, header.set) == (1, 0, committed.set_index)


def test_no_estimate_block_is_zero():
    model = run([block(3, 2, True)])
    words = model.outputs[0].words
    header = link.parse_output_header(words[0])
    assert (header.num, header.al, header.stale, header.noest, header.set) == (3, 0, 1, 1, 0)
    assert words[1:513] == [0] * 512
    assert link.block_crc_ok(words)


# ARITHMETIC
def test_commit_words_follow_arithmetic():
    first = block(3, 9, True)
    model = run([ConfigWrite("doppler_class", 0x0000), first])
    rho, g = tables.time_gain_codes()
    words, _ = expected_words(3, 9, first.pilots, rho_g=(rho[0], g[0][0]))
    assert model.outputs[-1].words == words


def test_time_filter_uses_previous_state():
    rho, g = tables.time_gain_codes()
    layer = 9 % 8
    first, second = block(3, 9, True), block(4, 9, True)
    model = run([first, second])
    _, state = expected_words(3, 9, first.pilots)
    spread_bin = state[2] & 3
    rho_g = (rho[1], g[1][spread_bin])
    words, _ = expected_words(4, 9, second.pilots, rho_g=rho_g, previous=state)
    assert buffer.DOPPLER_CLASS_RESET >> (2 * layer) & 3 == 1
    assert model.outputs[-1].words == words
    fresh, _ = expected_words(4, 9, second.pilots, rho_g=rho_g)
    assert fresh != words

    # the gain follows the spread bin of the AL's previous set
    assert spread_bin != 0
    other, _ = expected_words(4, 9, second.pilots, rho_g=(rho[1], g[1][0]), previous=state)
    assert other != words


def test_configuration_latched_at_open():
    model = run([block(3, 0, True), ConfigWrite("doppler_class", ALL_CLASS_3),
                 ConfigWrite("ingest_window", 520), block(3, 1)])
    assert model.ingest.config["doppler_class"] == buffer.DOPPLER_CLASS_RESET
    assert model.ingest.config["ingest_window"] == 600
    model.apply(block(4, 0, True))
    assert model.ingest.config["doppler_class"] == ALL_CLASS_3
    assert model.ingest.config["ingest_window"] == 520


def test_configuration_register_formats():
    model = run([ConfigWrite("rho1", 0x3FFFF), ConfigWrite("t_snr", 0x7FF),
                 ConfigWrite("ingest_window", 0x10208)])
    assert model.config["rho1"] == 0x1FFFF
    assert model.config["t_snr"] == -1
    assert model.config["ingest_window"] == 0x208
    with pytest.raises(ModelError):
        run([ConfigWrite("bogus", 1)])


def test_window_range_refuses_and_counts():
    low, high = buffer.INGEST_WINDOW_MIN, buffer.INGEST_WINDOW_MAX
    model = run([ConfigWrite("ingest_window", low)])
    assert model.config["ingest_window"] == low
    for value in (low - 1, high + 1, 0, 0xFFFF):
        model.apply(ConfigWrite("ingest_window", value))
        assert model.config["ingest_window"] == low
    model.apply(ConfigWrite("ingest_window", high))
    assert model.config["ingest_window"] == high
    assert model.counters["cfg_refused"] == 4
    model.apply(Reset("core"))
    assert model.counters["cfg_refused"] == 4
    model.apply(Reset("reg"))
    assert model.counters["cfg_refused"] == 0
    assert model.config["ingest_window"] == 600


def test_window_range_matches_the_generated_package():
    import gen_tables
    assert (buffer.INGEST_WINDOW_MIN, buffer.INGEST_WINDOW_RESET, buffer.INGEST_WINDOW_MAX) == (
        gen_tables.INGEST_WINDOW_US_MIN, gen_tables.INGEST_WINDOW_US_RESET, gen_tables.INGEST_WINDOW_US_MAX)
    assert buffer.INGEST_WINDOW_MIN <= buffer.INGEST_WINDOW_RESET <= buffer.INGEST_WINDOW_MAX


def test_window_override_holds_through_a_register_reset():
    model = run([WindowOverride(50), block(3, 0, True), Reset("reg")])
    assert model.ingest.config["ingest_window"] == 50
    assert model.config["ingest_window"] == 50
    model.apply(ConfigWrite("ingest_window", 20))
    assert model.counters["cfg_refused"] == 1
    model.apply(ConfigWrite("ingest_window", 600))
    assert model.config["ingest_window"] == 50


# CALIBRATION SETS
def test_calibration_commit_takes_effect_at_frame_pulse():
    value = 0x0C000
    events = [CalWrite(False, 1, 0, value), CalWrite(True, 1, 0, -0x2000),
              block(3, 8, True), CalCommit()]
    model = run(events)
    assert model.commit_pending and model.cal_active == 0
    model.apply(block(4, 8, True))
    assert model.outputs[-1].calset == 0

    model.apply(FramePulse())
    assert not model.commit_pending and model.cal_active == 1
    second = block(5, 8, True)
    model.apply(second)
    out = model.outputs[-1]
    assert out.calset == 1
    assert link.parse_output_header(out.words[0]).calset == 1



def test_calibration_coefficient_applied_to_its_antenna_and_group():
    value = 0x08000
    first = block(3, 8, True)
    model = run([CalWrite(False, 1, 2, value), CalCommit(), FramePulse(), first])
    rho, g = tables.time_gain_codes()
    cal_i = np.full(32, 65536)
    cal_i[2] = value
    words, _ = expected_words(3, 8, first.pilots, calset=1,
                              cal=(cal_i, np.zeros(32, dtype=np.int64)), rho_g=(rho[1], g[1][0]))
    assert model.outputs[-1].words == words


def test_frame_pulse_without_commit_does_nothing():
    model = run([FramePulse()])
    assert model.cal_active == 0


def test_second_commit_request_has_no_effect():
    model = run([CalCommit(), CalCommit(), FramePulse()])
    assert model.cal_active == 1 and not model.commit_pending
    model.apply(FramePulse())
    assert model.cal_active == 1


def test_write_refused_while_commit_pending():
    model = run([CalWrite(False, 0, 0, 0x4000), CalCommit(), CalWrite(False, 0, 0, 0x2000)])
    assert model.counters["cal_refused"] == 1
    assert model.cal_i[1, 0, 0] == 0x4000


def test_write_refused_while_sounding_uses_set():
    model = run([block(3, 0, True), CalCommit(), FramePulse()])
    assert model.cal_active == 1
    model.apply(CalWrite(False, 0, 0, 0x2000))
    assert model.counters["cal_refused"] == 1
    assert model.cal_i[0, 0, 0] == 65536

    # Resolved but maybe still in readout: the event list must say.
    model.apply(WindowExpired())
    with pytest.raises(Ambiguous):
        model.apply(CalWrite(False, 0, 0, 0x2000))
    model.apply(CalWrite(False, 0, 0, 0x2000, busy=True))
    assert model.counters["cal_refused"] == 2

    model.apply(Drained())
    model.apply(CalWrite(False, 0, 0, 0x2000))
    assert model.counters["cal_refused"] == 2
    assert model.cal_i[0, 0, 0] == 0x2000


def test_write_to_set_of_other_sounding_accepted():
    model = run([block(3, 0, True), CalWrite(True, 4, 4, 0x100)])
    assert model.counters["cal_refused"] == 0
    assert model.cal_q[1, 4, 4] == 0x100


# RESETS
def test_core_reset():
    model = run([CalWrite(False, 0, 0, 0x4000), CalCommit(), FramePulse(), block(3, 0, True),
                 block(3, 1), CalCommit(), Reset("core")])
    assert model.ingest is None and model.readout is None
    assert model.cal_active == 0 and not model.commit_pending
    assert all(b.optional for b in model.outputs)
    assert model.counters["opened"] == 0
    assert model.cal_i[1, 0, 0] == 0x4000

    # Same number reopens, every AL restarts from its pilots.
    again = block(3, 1, seed=5)
    model.apply(again)
    assert model.ingest.number == 3
    assert headers(model)[-2:] == [(3, 0, True, True), (3, 1, False, False)]
    words, _ = expected_words(3, 1, again.pilots, rho_g=(0, 0))
    assert model.outputs[-1].words == words
    assert model.outputs[-1].calset == 0


def test_core_reset_keeps_drained_blocks():
    model = run([block(3, 0, True), Drained(), block(3, 1), Reset("core", lost=(1, None))])
    assert [b.optional for b in model.outputs] == [False, True]


def test_tx_reset_marks_lost_range():
    model = run([block(3, 5, True), Reset("tx", lost=(2, 4))])
    assert [b.optional for b in model.outputs] == [False, False, True, True, False, False]
    assert model.ingest.number == 3
    model = run([block(3, 2, True), Drained(), block(3, 4), Reset("tx")])
    assert [b.optional for b in model.outputs] == [False, False, False, True, True]


def test_rx_reset_keeps_sounding():
    model = run([block(3, 0, True), Reset("rx"), block(3, 1)])
    assert model.ingest.number == 3
    assert headers(model) == [(3, 0, False, False), (3, 1, False, False)]


def test_reg_reset_restores_configuration():
    model = run([ConfigWrite("ingest_window", 520), block(3, 0, True), Reset("reg")])
    assert model.config["ingest_window"] == 600
    assert model.ingest.config["ingest_window"] == 520


def test_unknown_reset_domain():
    with pytest.raises(ModelError):
        run([Reset("pll")])


# UNCERTAIN BLOCKS
def test_uncertain_block_gives_any():
    model = run([block(3, 0, True), block(3, 1, uncertain=True), block(3, 2)])
    assert [b.any for b in model.outputs] == [False, True, False]
    committed, = [link.parse_output_header(model.outputs[1].words[0])]
    dropped, = [link.parse_output_header(w[0]) for w in model.outputs[1].alternatives]
    assert (committed.stale, committed.noest) == (0, 0)
    assert (dropped.stale, dropped.noest) == (1, 1)
    with pytest.raises(Ambiguous):
        model.counter("committed")


def test_uncertain_history_clears_when_filter_forgets():
    events = [ConfigWrite("doppler_class", ALL_CLASS_3), block(3, 0, True),
              block(3, 1, uncertain=True), block(3, 2), block(4, 0, True), block(4, 1)]
    model = run(events)
    assert not model.outputs[-1].any
    assert len(model.worlds[1]) == 1


def test_uncertain_history_stays_with_memory():
    model = run([block(3, 0, True), block(3, 1, uncertain=True), block(3, 2),
                 block(4, 0, True), block(4, 1)])
    assert model.outputs[-1].any
    with pytest.raises(Ambiguous):
        model.al_stats(1)


def test_uncertain_opener_needs_later_block():
    with pytest.raises(Ambiguous):
        run([block(3, 0, True, uncertain=True), WindowExpired()])
    model = run([block(3, 0, True, uncertain=True), block(3, 1), WindowExpired()])
    assert model.outputs[0].any and not model.outputs[1].any


def test_repeat_of_uncertain_al_is_ambiguous():
    with pytest.raises(Ambiguous):
        run([block(3, 0, True), block(3, 1, uncertain=True), block(3, 1)])


# STATISTICS WINDOW
def test_al_stats_word():
    first = block(3, 4, True)
    model = run([first])
    word = model.al_stats(4)
    record = model.worlds[4][0]
    snr_metric, ds_metric = record.stats
    assert word >> 31 == 1
    assert (word >> 24) & 7 == record.set_index
    assert buffer.signed(word & 0x7FF, 11) == snr_metric
    assert buffer.signed((word >> 11) & 0x7FF, 11) == ds_metric
    assert model.al_stats(3) == 0
    model.apply(Reset("core"))
    assert model.al_stats(4) == 0


# CASE WRITER
def parse_expected(text):
    """Entries as (flags, [words of each alternative]). The length of a
    block follows from its header word."""
    entries = []
    left = 0
    for line in text.splitlines():
        if line.startswith("block"):
            assert left == 0
            if line == "block or":
                entries[-1][1].append([])
            else:
                entries.append((line.split()[1:], [[]]))
            left = None
            continue
        word = int(line, 16)
        if left is None:
            left = link.output_link_words(word)
        entries[-1][1][-1].append(word)
        left -= 1
    assert left == 0
    return entries


def entry_key(words):
    header = words[0]
    if link.is_report(header):
        return (header >> 16, "report")
    return (link.parse_output_header(header).num, link.parse_output_header(header).al)


def test_smoke_case_is_consistent():
    import make_cases
    stimulus, expected = make_cases.build("smoke")
    blocks = [(flags, alternatives[0]) for flags, alternatives in parse_expected(expected)]
    assert all(link.block_crc_ok(words) for _, words in blocks)
    assert [len(words) for _, words in blocks] == [515] * 256 + [260] + [515] * 8
    order = [entry_key(w) for _, w in blocks]
    assert order == [(1, al) for al in range(256)] + [(1, "report")] + [(2, al) for al in range(8)]
    assert stimulus.splitlines()[-1] == "expect_drain 265"

    lines = stimulus.splitlines()
    starts = [i for i, line in enumerate(lines) if line == "block"]
    assert len(starts) == 17
    for i in starts:
        words = [int(w, 16) for w in lines[i + 1:i + 261]]
        assert lines[i + 261] == "end"
        assert link.block_crc_ok(words)


def test_reset_case_outcome_is_certain():
    import make_cases
    stimulus, expected = make_cases.build("rx_reset_mid_update")
    entries = parse_expected(expected)
    assert all(len(alternatives) == 1 for _, alternatives in entries)
    order = []
    for flags, alternatives in entries:
        assert flags == []
        assert all(link.block_crc_ok(w) for w in alternatives)
        assert len({w[0] >> 8 for w in alternatives}) == 1
        order.append(entry_key(alternatives[0]))
    assert order == ([(0x0400, al) for al in range(256)] + [(0x0400, "report")]
                     + [(0x0401, al) for al in range(214)])
    assert stimulus.splitlines()[-1] == "expect_drain 471"


def test_reset_case_alternatives_share_header():
    import make_cases
    stimulus, expected = make_cases.build("core_reset_mid_update")
    entries = parse_expected(expected)

    # The held updates of ALs 200 to 207 are certainly lost, and the first
    # block after the reset leaves its output block and its report open.
    open_entries = [entry_key(alternatives[0]) for _, alternatives in entries
                    if len(alternatives) > 1]
    assert open_entries == [(0x0502, 0), (0x0502, "report")]
    for _, alternatives in entries:
        assert all(link.block_crc_ok(w) for w in alternatives)
        assert len({w[0] >> 8 for w in alternatives}) == 1


def test_case_writer_refuses_window_edge():
    import make_cases

    def edge(case):
        make_cases.start(case, window=50)
        case.sounding(0x10, range(4))
        case.wait_us(45)
        case.block(0x10, 4)

    make_cases.CASES["window_edge"] = (edge, 99)
    try:
        with pytest.raises(Ambiguous):
            make_cases.build("window_edge")
    finally:
        del make_cases.CASES["window_edge"]


def test_case_writer_refuses_repeated_header_in_optional_run():
    import make_cases

    def repeat(case):
        make_cases.start(case, window=50)
        case.sounding(0x20, range(4))
        case.reset("core", 1000)
        case.sounding(0x20, range(4))

    make_cases.CASES["repeat"] = (repeat, 98)
    try:
        with pytest.raises(Ambiguous):
            make_cases.build("repeat")
    finally:
        del make_cases.CASES["repeat"]


def test_case_writer_refuses_unplanned_interlock_wait():
    import make_cases

    def overrun(case):
        make_cases.start(case, window=50)
        case.sounding(0x30, range(4))
        case.wait_us(60)
        case.sounding(0x31, range(100, 104))

    make_cases.CASES["overrun"] = (overrun, 97)
    try:
        with pytest.raises(Ambiguous):
            make_cases.build("overrun")
    finally:
        del make_cases.CASES["overrun"]


def match(entries, received):
    """The testbench's matching rule: returns the index of the first entry
    that fails, or None when every received block matches in order."""
    position = 0
    for words in received:
        while True:
            if position == len(entries):
                return position
            flags, alternatives = entries[position]
            same_header = alternatives[0][0] >> 8 == words[0] >> 8
            if same_header or "optional" not in flags:
                break
            position += 1
        if not same_header:
            return position
        if "any" not in flags and words not in alternatives:
            return position
        position += 1
    remaining = [flags for flags, _ in entries[position:] if "optional" not in flags]
    return position if remaining else None


@pytest.mark.parametrize("name", ["tx_reset_wrapped", "core_reset_mid_update"])
def test_matching_rule_accepts_lost_blocks_and_rejects_errors(name):
    import make_cases
    _, expected = make_cases.build(name)
    entries = parse_expected(expected)
    optional = [i for i, (flags, _) in enumerate(entries) if "optional" in flags]
    assert optional

    rng = np.random.default_rng(1)
    for trial in range(3):
        cut = optional[0] + int(rng.integers(0, len(optional)))
        lost = set(range(cut, optional[-1] + 1)) if trial else set(optional)
        received = [alternatives[int(rng.integers(0, len(alternatives)))]
                    for i, (_, alternatives) in enumerate(entries) if i not in lost]
        assert match(entries, received) is None

    received = [alternatives[0] for _, alternatives in entries]
    assert match(entries, received) is None
    definite = [i for i, (flags, _) in enumerate(entries) if not flags]
    bad = [list(words) for words in received]
    bad[definite[-1]][100] ^= 1
    assert match(entries, bad) == definite[-1]
    assert match(entries, received[:definite[-1]]) is not None
