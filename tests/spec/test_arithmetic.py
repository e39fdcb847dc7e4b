import numpy as np
import pytest

from chbuf_model import fixed, tables

S18_MAX = (1 << 17) - 1
S18_MIN = -(1 << 17)
S16_MAX = (1 << 15) - 1
S16_MIN = -(1 << 15)
ONE_Q17 = 1 << 17
ONE_Q15 = 1 << 15
ONE_Q16 = 1 << 16


def ints(values):
    return [int(v) for v in np.ravel(values)]


def update(h, y, rho, g, valid=True):
    """One tone, I component only."""
    h_i, _ = fixed.time_update([h], [0], [y], [0], rho, g, valid)
    return ints(h_i)[0]


# ROUNDING AND SATURATION
@pytest.mark.parametrize("x, k, expected", [
    (3, 1, 2),              # 1.5 rounds up
    (1, 1, 1),              # 0.5 rounds up
    (-1, 1, 0),             # -0.5 rounds towards plus infinity
    (-3, 1, -1),            # -1.5 rounds towards plus infinity
    (-5, 2, -1),            # -1.25
    (-6, 2, -1),            # -1.5
    (-7, 2, -2),            # -1.75
    (65536, 17, 1),         # 0.5 in Q0.17
    (-65536, 17, 0),
    (-65537, 17, -1),
])
def test_rnd_halves_go_up(x, k, expected):
    assert int(fixed.rnd(x, k)) == expected


@pytest.mark.parametrize("x, n, expected", [
    (S18_MAX, 18, S18_MAX),
    (S18_MAX + 1, 18, S18_MAX),
    (S18_MIN, 18, S18_MIN),
    (S18_MIN - 1, 18, S18_MIN),
    (1 << 40, 16, S16_MAX),
    (-(1 << 40), 16, S16_MIN),
])
def test_sat_clamps(x, n, expected):
    assert int(fixed.sat(x, n)) == expected


# TIME UPDATE
def test_invalid_al_takes_four_times_the_pilot():
    assert update(12345, -32768, 100000, 5000, valid=False) == -131072
    assert update(-7, 32767, 0, 0, valid=False) == 131068


def test_pass_through_entry():
    # rho = 0 and g = 131,071: u = rnd(131071 * 4y, 17) is 4y while |4y| < 65,536.
    assert update(5000, 1000, 0, 131071) == 4000
    assert update(5000, -1000, 0, 131071) == -4000
    # Near full scale the gain below 1.0 shows: 4y = 131,068 gives 131,067.
    assert update(0, 32767, 0, 131071) == 131067


def test_rho_half_rounds_up():
    # t = rnd(65536 * h, 17) is h / 2 with halves towards plus infinity, and g = 0 keeps t.
    assert update(1, 0, 65536, 0) == 1
    assert update(-1, 0, 65536, 0) == 0
    assert update(3, 0, 65536, 0) == 2
    assert update(-3, 0, 65536, 0) == -1


def test_innovation_saturates():
    # h = -131,072, rho = 131,071: t = rnd(-131071 * 131072, 17) = -131,071.
    # e = 4 * 32767 + 131071 = 262,139 saturates to 131,071.
    # u = rnd(65536 * 131071, 17) = 65,536, so h' = -65,535.
    assert update(S18_MIN, 32767, 131071, 65536) == -65535
    # e saturates at 131,071, so u = rnd(131071 * 131071, 17) = 131,070 and h' = -1.
    assert update(S18_MIN, 32767, 131071, 131071) == -1


def test_innovation_saturates_negative():
    # h = 131,071, rho = 131,071: t = rnd(131071**2, 17) = 131,070.
    # e = -131,072 - 131,070 saturates to -131,072, u = rnd(65536 * -131072, 17) = -65,536.
    assert update(S18_MAX, -32768, 131071, 65536) == 131070 - 65536


def test_time_update_components_are_separate():
    h_i, h_q = fixed.time_update([100], [-100], [10], [-20], 65536, 65536, True)
    # t = 50 and -50, e = -10 and -30, u = -5 and -15
    assert ints(h_i) == [45]
    assert ints(h_q) == [-65]


def test_reset_table_entry_three_passes_pilots():
    rho, g = tables.time_gain_codes()
    assert rho[3] == 0
    assert g[3] == [131071] * 4
    for code in list(rho) + [code for entry in g for code in entry]:
        assert 0 <= code < (1 << 17)


# STATISTICS
def test_sums_of_a_ramp():
    tones = np.arange(256)
    y_i = np.ones(256, dtype=np.int64)
    y_q = np.zeros(256, dtype=np.int64)
    h_i = 100 * tones
    h_q = np.zeros(256, dtype=np.int64)
    p, e1, e2 = fixed.stats(y_i, y_q, h_i, h_q)
    assert int(p) == 256
    assert int(e1) == 255 * 100 ** 2
    assert int(e2) == 0


def test_sums_of_a_curve():
    tones = np.arange(256)
    h_i = tones * tones
    h_q = -tones
    y_i = np.full(256, -3, dtype=np.int64)
    y_q = np.full(256, 4, dtype=np.int64)
    p, e1, e2 = fixed.stats(y_i, y_q, h_i, h_q)
    assert int(p) == 256 * 25
    # d1 = (2t - 1, -1) for t = 1..255, d2 = (2, 0) for t = 1..254
    assert int(e1) == sum((2 * t - 1) ** 2 + 1 for t in range(1, 256))
    assert int(e2) == 254 * 4


def test_differences_saturate():
    h_i = np.array([S18_MAX if t % 2 == 0 else S18_MIN for t in range(256)])
    h_q = np.zeros(256, dtype=np.int64)
    y = np.zeros(256, dtype=np.int64)
    p, e1, e2 = fixed.stats(y, y, h_i, h_q)
    assert int(p) == 0
    # Every d1 is -262,143 or +262,143 and saturates to -131,072 or 131,071.
    e1_expected = sum((S18_MIN if t % 2 == 1 else S18_MAX) ** 2 for t in range(1, 256))
    assert int(e1) == e1_expected
    # d2 is +-524,286 and saturates the same way, odd t positive.
    e2_expected = sum((S18_MAX if t % 2 == 1 else S18_MIN) ** 2 for t in range(1, 255))
    assert int(e2) == e2_expected


def test_pilot_power_of_full_scale():
    y = np.full(256, S16_MIN, dtype=np.int64)
    h = np.zeros(256, dtype=np.int64)
    p, _, _ = fixed.stats(y, y, h, h)
    assert int(p) == 256 * 2 * (1 << 30)
    assert int(p) < (1 << 40)


# LOGARITHM
@pytest.mark.parametrize("x, expected", [
    (0, 0),
    (1, 0),                 # e = 0, f = (1 << 4) & 15
    (2, 16),
    (3, 24),                # e = 1, f = (3 << 3) & 15 = 8
    (5, 36),                # e = 2, f = (5 << 2) & 15 = 4
    (15, 62),               # e = 3, f = (15 << 1) & 15 = 14
    (16, 64),
    (31, 79),
    (32, 80),
    (47, 87),               # e = 5, f = (47 >> 1) & 15 = 7
    (2550000, 339),         # e = 21, f = 19 & 15 = 3
    ((1 << 43) + (1 << 42), 696),
    ((1 << 44) - 1, 16 * 43 + 15),
])
def test_log_metric(x, expected):
    assert int(fixed.log_metric(x)) == expected


# METRICS AND SELECTION
def test_metrics_of_a_clean_ramp():
    # Q = 4096 gives L = 192, E2 = 0 gives L = 0, D = E1 = 2,550,000 gives L = 339.
    assert tuple(int(m) for m in fixed.metrics(256, 2550000, 0)) == (192, 147)


def test_noise_correction_floors_each_term():
    # E2 = 64: N3 = 16 + 4 + 1 = 21. E2 = 63: N3 = 15 + 3 + 0 = 18.
    # E1 = 22 > 21 leaves D = 1, L = 0. E1 = 21 leaves D = 0.
    assert int(fixed.metrics(1, 22, 64)[1]) == 0 - 64
    assert int(fixed.metrics(1, 21, 64)[1]) == 0 - 64
    assert int(fixed.metrics(1, 23, 64)[1]) == 16 - 64          # D = 2
    assert int(fixed.metrics(1, 20, 63)[1]) == 16 - 64          # N3 = 18, D = 2


def test_metrics_are_signed():
    # P = 1: Q = 16, L = 64. E2 = 2**40: L = 640, so snr_metric = -576.
    snr_metric, ds_metric = (int(m) for m in fixed.metrics(1, 0, 1 << 40))
    assert snr_metric == 64 - 640
    assert ds_metric == 0 - 64
    assert -1024 <= snr_metric <= 1023


@pytest.mark.parametrize("thresholds, expected", [
    ((192, 147, 147, 147), 7),      # equality counts
    ((193, 147, 147, 147), 3),
    ((192, 148, 148, 148), 4),
    ((192, 146, 147, 148), 6),
    ((-1024, -1024, -1024, -1024), 7),
    ((1023, 1023, 1023, 1023), 0),
    ((0, 1023, 0, 1023), 5),        # the thresholds are counted, not ordered
])
def test_selection_rule(thresholds, expected):
    assert int(fixed.select_set(256, 2550000, 0, *thresholds)) == expected


# WINDOW AND TAP ROW
def test_window_rule_everywhere():
    for j in range(512):
        w, q = (int(v) for v in fixed.window(j))
        assert w == min(max(j // 2 - 3, 0), 248)
        assert 2 * w + q == j
        assert 0 <= q <= 15


@pytest.mark.parametrize("j, w, q", [
    (0, 0, 0), (1, 0, 1), (6, 0, 6), (7, 0, 7),
    (8, 1, 6), (9, 1, 7), (10, 2, 6),
    (502, 248, 6), (503, 248, 7),
    (504, 248, 8), (505, 248, 9), (510, 248, 14), (511, 248, 15),
])
def test_window_at_band_edges(j, w, q):
    assert tuple(int(v) for v in fixed.window(j)) == (w, q)


def test_interior_rows_are_six_and_seven():
    rows = {int(fixed.window(j)[1]) for j in range(8, 504)}
    assert rows == {6, 7}


# INTERPOLATION
def unit_coefficients(tap_of_row, value=ONE_Q15, imaginary=False):
    c_i = np.zeros((8, 16, 8), dtype=np.int64)
    c_q = np.zeros((8, 16, 8), dtype=np.int64)
    for row in range(16):
        (c_q if imaginary else c_i)[:, row, tap_of_row(row)] = value
    return c_i, c_q


def test_interpolator_picks_window_states():
    # A unit tap on tap q // 2 returns h[w + q // 2], the state at or just below the target.
    h_i = np.arange(256) * 3 - 300
    h_q = -np.arange(256)
    o_i, o_q = fixed.interpolate(h_i, h_q, unit_coefficients(lambda row: row // 2), 5)
    for j in (0, 1, 7, 8, 9, 300, 503, 504, 511):
        tone = j // 2 if j < 504 else 248 + (j - 496) // 2
        assert int(np.ravel(o_i)[j]) == int(h_i[tone])
        assert int(np.ravel(o_q)[j]) == int(h_q[tone])


def test_interpolator_uses_the_set():
    c_i, c_q = unit_coefficients(lambda row: 0)
    c_i[2] = 0
    c_i[2, :, 7] = ONE_Q15
    h = np.arange(256)
    o_i, _ = fixed.interpolate(h, h, (c_i, c_q), 2)
    assert int(np.ravel(o_i)[100]) == 47 + 7
    o_i, _ = fixed.interpolate(h, h, (c_i, c_q), 3)
    assert int(np.ravel(o_i)[100]) == 47


def test_interpolator_rounds_half_up():
    # A tap of 0.5 halves the state, -0.5 rounds to 0 and 0.5 to 1.
    c = unit_coefficients(lambda row: 0, value=ONE_Q15 // 2)
    h_i = np.array([1, -1, 3, -3] + [0] * 252)
    o_i, _ = fixed.interpolate(h_i, np.zeros(256, dtype=np.int64), c, 0)
    o_i = ints(o_i)
    # outputs 0 to 7 use w = 0, output 8 uses w = 1, output 10 w = 2, output 12 w = 3
    assert o_i[0] == 1
    assert o_i[8] == 0
    assert o_i[10] == 2
    assert o_i[12] == -1


def test_interpolator_complex_product():
    # A tap of j turns (I, Q) into (-Q, I).
    c = unit_coefficients(lambda row: 3, imaginary=True)
    h_i = np.full(256, 11, dtype=np.int64)
    h_q = np.full(256, -5, dtype=np.int64)
    o_i, o_q = fixed.interpolate(h_i, h_q, c, 1)
    assert set(ints(o_i)) == {5}
    assert set(ints(o_q)) == {11}


def test_interpolator_saturates():
    c_i = np.full((8, 16, 8), S18_MAX, dtype=np.int64)
    c_q = np.zeros((8, 16, 8), dtype=np.int64)
    h = np.full(256, S18_MAX, dtype=np.int64)
    o_i, o_q = fixed.interpolate(h, -h - 1, (c_i, c_q), 0)
    assert set(ints(o_i)) == {S18_MAX}
    assert set(ints(o_q)) == {S18_MIN}


def test_interpolator_sum_is_exact_before_rounding():
    # Eight taps of 1/32768 on a state of 4,096 sum to exactly 1.0.
    c_i = np.ones((8, 16, 8), dtype=np.int64)
    c_q = np.zeros((8, 16, 8), dtype=np.int64)
    h = np.full(256, 4096, dtype=np.int64)
    o_i, _ = fixed.interpolate(h, h, (c_i, c_q), 0)
    assert set(ints(o_i)) == {1}
    h = np.full(256, 2048, dtype=np.int64)
    o_i, _ = fixed.interpolate(h, h, (c_i, c_q), 0)
    assert set(ints(o_i)) == {1}            # 0.5 rounds up
    h = np.full(256, -2048, dtype=np.int64)
    o_i, _ = fixed.interpolate(h, h, (c_i, c_q), 0)
    assert set(ints(o_i)) == {0}


# CALIBRATION
def calibrate_one(o_i, o_q, k_i, k_q):
    z_i, z_q = fixed.calibrate(np.full(512, o_i), np.full(512, o_q), np.full(32, k_i),
                               np.full(32, k_q))
    return ints(z_i)[0], ints(z_q)[0]


@pytest.mark.parametrize("o, z", [
    (4, 1), (2, 1), (1, 0), (-2, 0), (-3, -1), (-6, -1), (-7, -2), (6, 2),
])
def test_unit_calibration_rounds_state_to_pilot_units(o, z):
    assert calibrate_one(o, 0, ONE_Q16, 0) == (z, 0)


def test_calibration_saturates():
    assert calibrate_one(S18_MAX, 0, S18_MAX, 0) == (S16_MAX, 0)
    assert calibrate_one(S18_MIN, 0, S18_MAX, 0) == (S16_MIN, 0)
    assert calibrate_one(S18_MIN, S18_MIN, S18_MIN, S18_MIN) == (0, S16_MAX)


def test_calibration_complex_product():
    # k = j turns (I, Q) into (-Q, I).
    assert calibrate_one(400, -800, 0, ONE_Q16) == (200, 100)


def test_calibration_group_is_output_over_sixteen():
    k_i = np.arange(32) * 1024
    z_i, _ = fixed.calibrate(np.full(512, 4096), np.zeros(512, dtype=np.int64), k_i,
                             np.zeros(32, dtype=np.int64))
    z_i = ints(z_i)
    for j in (0, 15, 16, 31, 32, 255, 496, 511):
        # z = 4096 * 1024 * group / 2**18 = 16 * group
        assert z_i[j] == 16 * (j >> 4)
