import numpy as np
import pytest

from chbuf_model import buffer, fixed, link
from chbuf_model.buffer import (Block, CalCommit, CalWrite, ChannelBuffer, ConfigWrite, FramePulse,
                                LinkDownStale, Reset, WindowExpired)


def pilots(seed):
    """Smooth pilots well inside the range where the pass-through entry is exact."""
    tones = np.arange(256)
    y_i = (2000 * np.cos(tones / 20.0 + seed)).astype(np.int64)
    y_q = (1500 * np.sin(tones / 30.0 - seed)).astype(np.int64)
    return (tuple(int(v) for v in y_i), tuple(int(v) for v in y_q))


def block(number, al, first=False, seed=0):
    return Block(number=number, al=al, first=first, pilots=pilots(seed + al))


def headers(outputs):
    return [(o.number, o.al, o.stale, o.noest) for o in outputs]


def run(events, coeffs=None):
    model = ChannelBuffer(coeffs)
    model.run(events)
    return model


# ACCEPTANCE
def test_first_block_opens_its_sounding():
    model = run([block(7, 0, first=False)])
    assert model.counters["opened"] == 1
    assert headers(model.outputs) == [(7, 0, False, False)]


def test_skipped_als_go_stale_without_estimate():
    model = run([block(1, 0, True), block(1, 3)])
    assert headers(model.outputs) == [(1, 0, False, False), (1, 1, True, True),
                                      (1, 2, True, True), (1, 3, False, False)]
    assert model.counters["stale"] == 2
    assert model.counters["committed"] == 2


def test_duplicate_and_late_blocks_are_discarded():
    model = run([block(1, 0, True), block(1, 1), block(1, 1), block(1, 0)])
    assert len(model.outputs) == 2
    assert model.counters["duplicate"] == 2


def test_block_of_a_stale_al_is_discarded():
    model = run([block(1, 0, True), block(1, 3), block(1, 2)])
    assert len(model.outputs) == 4
    assert model.counters["duplicate"] == 1


def test_newer_number_opens_and_stales_the_rest():
    model = run([block(1, 0, True), block(1, 1), block(2, 0)])
    outputs = model.outputs
    assert len(outputs) == 2 + 254 + 1 + 1
    assert [o.al for o in outputs[2:256]] == list(range(2, 256))
    assert all(o.stale and o.number == 1 for o in outputs[2:256])
    assert outputs[256].report and outputs[256].number == 1
    assert headers(outputs[-1:]) == [(2, 0, False, False)]
    assert model.counters["opened"] == 2


def test_older_number_is_discarded():
    model = run([block(5, 0, True), block(4, 1), block(5, 1)])
    assert headers(model.outputs) == [(5, 0, False, False), (5, 1, False, False)]
    assert model.counters["old"] == 1


def test_older_number_with_first_flag_opens():
    # A front end that restarts its numbering sets the first-block flag.
    model = run([block(30000, 0, True), block(0, 0, True)])
    assert model.counters["opened"] == 2
    assert model.outputs[-1].number == 0


def test_equal_number_with_first_flag_does_not_reopen():
    model = run([block(3, 0, True), block(3, 1, True)])
    assert model.counters["opened"] == 1
    assert headers(model.outputs) == [(3, 0, False, False), (3, 1, False, False)]


def test_half_range_number_is_not_newer():
    model = run([block(0, 0, True), block(0x8000, 1)])
    assert model.counters["old"] == 1
    model = run([block(0xFFFF, 0, True), block(0, 0)])
    assert model.counters["opened"] == 2


# STALE REASONS
def test_window_expiry_resolves_the_rest():
    model = run([block(1, 0, True), block(1, 1), WindowExpired()])
    assert len(model.outputs) == 257
    assert all(o.stale for o in model.outputs[2:256])
    assert model.outputs[256].report
    assert model.counters["stale"] == 254


def test_link_down_stale_resolves_one_al():
    model = run([block(1, 0, True), LinkDownStale(1), block(1, 2)])
    assert headers(model.outputs) == [(1, 0, False, False), (1, 1, True, True), (1, 2, False, False)]


def test_stale_al_keeps_its_old_state_and_set():
    model = run([block(1, 0, True), block(2, 1, True)])
    fresh = model.outputs[0]
    stale = model.outputs[257]
    assert (stale.number, stale.al, stale.stale, stale.noest) == (2, 0, True, False)
    assert stale.set_index == fresh.set_index
    assert stale.words[1:513] == fresh.words[1:513]
    assert link.crc_residue_ok(stale.words[:514])


# TIME UPDATE THROUGH THE BUFFER
def test_first_block_passes_four_times_the_pilots():
    # With unit taps on the nearest state and unit calibration, output 2t is y[t].
    c_i = np.zeros((8, 16, 8), dtype=np.int64)
    c_q = np.zeros((8, 16, 8), dtype=np.int64)
    for row in range(16):
        c_i[:, row, row // 2] = 1 << 15
    model = run([block(1, 0, True, seed=3)], coeffs=(c_i, c_q))
    y_i, y_q = pilots(3)
    words = model.outputs[0].words
    for tone in (0, 1, 100, 255):
        word = words[1 + 2 * tone]
        assert fixed.to_signed(word & 0xFFFF, 16) == y_i[tone]
        assert fixed.to_signed(word >> 16, 16) == y_q[tone]


def test_open_sounding_keeps_its_configuration():
    low = [ConfigWrite(name, -1024 & 0x7FF) for name in ("t_snr", "t_ds0", "t_ds1", "t_ds2")]
    high = [ConfigWrite(name, 1023) for name in ("t_snr", "t_ds0", "t_ds1", "t_ds2")]
    model = run(low + [block(1, 0, True)] + high + [block(1, 1), block(2, 0)])
    assert model.outputs[0].set_index == 7
    assert model.outputs[1].set_index == 7
    assert model.outputs[-1].set_index == 0


@pytest.mark.parametrize("name, value, stored", [
    ("rho0", 0x3FFFF, 0x1FFFF),
    ("g3", 0x20000, 0),
    ("t_snr", 0x7FF, -1),
    ("t_ds2", 0x400, -1024),
    ("ingest_window", 0x12345, 0x2345),
])
def test_register_values_as_stored(name, value, stored):
    assert buffer.stored_value(name, value) == stored


# CALIBRATION SETS
def group_one_zero():
    return CalWrite(q_not_i=False, antenna=0, group=1, value=0)


def test_commit_swaps_at_the_frame_pulse():
    config = [ConfigWrite("doppler_class", 0xFFFF)]
    model = run(config + [block(1, 0, True), group_one_zero(), CalCommit(), FramePulse(),
                          block(2, 0, True)])
    before = model.outputs[0]
    after = model.outputs[-1]
    assert (before.calset, after.calset) == (0, 1)
    assert after.words[0] & 0x4
    assert after.words[1 + 16:1 + 32] == [0] * 16
    assert any(before.words[1 + 16:1 + 32])
    assert after.words[1:17] == before.words[1:17]
    assert after.words[33:513] == before.words[33:513]


def test_sounding_opened_before_the_pulse_keeps_the_old_set():
    model = run([group_one_zero(), CalCommit(), block(1, 0, True), FramePulse(), block(1, 1),
                 block(2, 0, True)])
    assert [o.calset for o in model.outputs[:2]] == [0, 0]
    assert model.outputs[-1].calset == 1


def test_write_while_commit_pending_is_refused():
    model = run([CalCommit(), group_one_zero(), FramePulse(), block(1, 0, True)])
    assert model.counters["cal_refused"] == 1
    assert model.outputs[0].calset == 1
    assert any(model.outputs[0].words[1 + 16:1 + 32])


def test_write_to_a_set_in_use_is_refused():
    # After the swap set 0 is pending, but sounding 1 still uses it.
    events = [block(1, 0, True), CalCommit(), FramePulse(),
              CalWrite(q_not_i=True, antenna=0, group=0, value=5, busy=True)]
    model = run(events)
    assert model.counters["cal_refused"] == 1


def test_last_sounding_releases_its_set_after_its_readout():
    # Sounding 1 latched set 0, which the swap makes pending, and no sounding
    # follows. Its set is held until its readout has ended.
    model = run([block(1, 0, True), CalCommit(), FramePulse(), WindowExpired()])
    model.apply(CalWrite(q_not_i=False, antenna=0, group=1, value=0, busy=True))
    assert model.counters["cal_refused"] == 1
    model.run([buffer.Drained(), group_one_zero()])
    assert model.counters["cal_refused"] == 1
    assert model.ingest.number == 1
    assert model.cal_i[0, 0, 1] == 0


def test_late_block_after_the_release_is_discarded():
    model = run([block(1, 0, True), CalCommit(), FramePulse(), WindowExpired(), buffer.Drained()])
    produced = len(model.outputs)
    model.run([group_one_zero(), block(1, 5), block(1, 0, True)])
    assert model.counters["duplicate"] == 2
    assert model.counters["opened"] == 1
    assert len(model.outputs) == produced
    assert model.counters["cal_refused"] == 0

    # The loaded set serves the soundings after the next swap.
    model.run([CalCommit(), FramePulse(), block(2, 0, True)])
    out = model.outputs[-1]
    assert out.calset == 0
    assert out.words[1 + 16:1 + 32] == [0] * 16


def test_readout_sounding_releases_its_set_while_the_next_ingests():
    # Sounding 1 keeps set 0 in readout while sounding 2 ingests with set 1.
    model = run([block(1, 0, True), CalCommit(), FramePulse(), block(2, 0, True)])
    with pytest.raises(buffer.Ambiguous):
        model.apply(group_one_zero())
    model.run([buffer.Drained(), group_one_zero()])
    assert model.counters["cal_refused"] == 0
    assert model.ingest.number == 2 and model.ingest.calset == 1
    assert model.cal_i[0, 0, 1] == 0


def test_each_commit_swaps_once():
    model = run([CalCommit(), FramePulse(), FramePulse(), block(1, 0, True)])
    assert model.outputs[0].calset == 1
    assert not model.commit_pending
    model.run([WindowExpired(), buffer.Drained(), group_one_zero()])
    assert model.counters["cal_refused"] == 0


def test_frame_pulse_without_commit_changes_nothing():
    model = run([FramePulse(), block(1, 0, True)])
    assert model.outputs[0].calset == 0


def test_core_reset_clears_a_pending_commit():
    model = run([CalCommit(), Reset("core"), FramePulse(), block(1, 0, True)])
    assert model.outputs[-1].calset == 0
    model = run([CalCommit(), FramePulse(), Reset("core"), block(1, 0, True)])
    assert model.outputs[-1].calset == 0


def test_core_reset_restarts_every_al_from_its_pilots():
    # Sounding 2 filters AL 0 with the state of sounding 1. After the reset
    # the same block is taken as the first one.
    model = run([block(1, 0, True, seed=1), block(2, 0, True, seed=2)])
    filtered = model.outputs[-1]
    model.run([Reset("core"), block(2, 0, True, seed=2)])
    fresh = run([block(2, 0, True, seed=2)]).outputs[0]
    assert model.counters["opened"] == 1
    assert model.outputs[-1].words == fresh.words
    assert filtered.words != fresh.words
