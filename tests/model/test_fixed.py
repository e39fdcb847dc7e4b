import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chbuf_model import fixed, tables  # noqa: E402


def as_list(x):
    return [int(v) for v in np.ravel(x)]


# ROUNDING AND SATURATION
@pytest.mark.parametrize("x, k, expected", [
    (5, 1, 3),              # 2.5
    (-5, 1, -2),            # -2.5, halves go up
    (3, 1, 2),
    (-3, 1, -1),
    (1, 1, 1),
    (-1, 1, 0),
    (6, 2, 2),              # 1.5
    (-6, 2, -1),            # -1.5
    (-7, 2, -2),            # -1.75
    (65535, 17, 0),
    (65536, 17, 1),
    (-65536, 17, 0),
    (-65537, 17, -1),
    ((1 << 40) + (1 << 14), 15, (1 << 25) + 1),
])
def test_rnd(x, k, expected):
    assert fixed.rnd(x, k) == expected


@pytest.mark.parametrize("x, n, expected", [
    (131071, 18, 131071),
    (131072, 18, 131071),
    (-131072, 18, -131072),
    (-131073, 18, -131072),
    (32768, 16, 32767),
    (-40000, 16, -32768),
    (1 << 40, 16, 32767),
])
def test_sat(x, n, expected):
    assert fixed.sat(x, n) == expected


def test_rnd_sat_arrays():
    assert as_list(fixed.rnd(np.array([5, -5, 3, -3]), 1)) == [3, -2, 2, -1]
    assert as_list(fixed.sat(np.array([-200, 200, 5]), 8)) == [-128, 127, 5]


def test_pack_unpack():
    words = fixed.pack(np.array([-1, 5, -32768]), np.array([2, -3, 32767]), 16)
    assert as_list(words) == [0x0002FFFF, 0xFFFD0005, 0x7FFF8000]
    i, q = fixed.unpack(words, 16)
    assert as_list(i) == [-1, 5, -32768] and as_list(q) == [2, -3, 32767]


# TIME UPDATE
@pytest.mark.parametrize("h, y, rho, g, expected", [
    (1000, 300, 65536, 65536, 850),
    (1001, 300, 65536, 65536, 851),          # t = 500.5 -> 501, u = 349.5 -> 350
    (-1001, -300, 65536, 65536, -850),       # t = -500.5 -> -500
    (-131072, 32767, 131071, 131071, -1),    # e saturates at 131071
    (-131072, -32768, 131071, 131071, -131072),
    (5000, 1000, 0, 131071, 4000),           # pass-through entry
    (777, 1000, 131071, 0, 777),
])
def test_time_update_hand(h, y, rho, g, expected):
    h_i, h_q = fixed.time_update(np.array([h]), np.array([-h]), np.array([y]),
                                 np.array([-y]), rho, g, True)
    assert as_list(h_i) == [expected]
    t = fixed.rnd(rho * -h, 17)
    e = fixed.sat(-4 * y - t, 18)
    assert as_list(h_q) == [int(fixed.sat(t + fixed.rnd(g * e, 17), 18))]


def test_time_update_invalid_takes_pilot():
    y = np.array([32767, -32768, 0, 7])
    h_i, h_q = fixed.time_update(np.full(4, 99), np.full(4, -99), y, -y, 65536, 65536, False)
    assert as_list(h_i) == [131068, -131072, 0, 28]
    assert as_list(h_q) == [-131068, 131072, 0, -28]


def test_time_update_batch_matches_single():
    rng = np.random.default_rng(1)
    h = rng.integers(-131072, 131072, size=(2, 3, 256))
    y = rng.integers(-32768, 32768, size=(2, 3, 256))
    rho = np.array([130943, 103542, 0])
    g = np.array([46638, 127729, 131071])
    valid = np.array([True, True, False])
    b_i, b_q = fixed.time_update(h[0], h[1], y[0], y[1], rho, g, valid)
    for a in range(3):
        s_i, s_q = fixed.time_update(h[0, a], h[1, a], y[0, a], y[1, a], rho[a], g[a], valid[a])
        assert np.array_equal(b_i[a], s_i) and np.array_equal(b_q[a], s_q)


# LOG METRIC
@pytest.mark.parametrize("x, expected", [
    (0, 0), (1, 0), (2, 16), (3, 24), (5, 36), (15, 62), (16, 64), (31, 79), (32, 80),
    (33, 80), (100, 105), (1 << 43, 688), ((1 << 44) - 1, 703),
])
def test_log_metric(x, expected):
    assert fixed.log_metric(x) == expected
    assert tables.log_metric(x) == expected


def test_log_metric_array():
    assert as_list(fixed.log_metric(np.array([0, 3, 100]))) == [0, 24, 105]


# STATISTICS AND SELECTION
def test_stats_ramp():
    tone = np.arange(256)
    p, e1, e2 = fixed.stats(np.ones(256), np.full(256, -2), tone, np.zeros(256))
    assert (p, e1, e2) == (1280, 255, 0)


def test_stats_alternating():
    sign = 1 - 2 * (np.arange(256) & 1)
    p, e1, e2 = fixed.stats(np.zeros(256), np.zeros(256), np.zeros(256), sign)
    assert (p, e1, e2) == (0, 255 * 4, 254 * 16)


def test_stats_differences_saturate():
    h = np.where(np.arange(256) & 1, -131072, 131071)
    _, e1, e2 = fixed.stats(np.zeros(256), np.zeros(256), h, np.zeros(256))
    assert e1 == 128 * (1 << 34) + 127 * 131071 ** 2
    assert e2 == 127 * 131071 ** 2 + 127 * (1 << 34)


def test_stats_widths():
    y = np.full(256, -32768)
    h = np.where(np.arange(256) & 1, -131072, 131071)
    p, e1, e2 = fixed.stats(y, y, h, h)
    assert p < 1 << 40 and e1 < 1 << 44 and e2 < 1 << 44


@pytest.mark.parametrize("p, e1, e2, thresholds, expected", [
    (1 << 20, 151552, 1 << 18, (70, -127, -82, -47), 4),    # snr 96, ds -128
    (1 << 20, 151552, 1 << 18, (70, -128, -82, -47), 5),    # ds equal to T_ds0
    (1 << 20, 151552, 1 << 18, (96, -128, -128, -128), 7),  # snr equal to T_snr
    (1 << 20, 151552, 1 << 18, (97, -128, -128, -129), 3),
    (1 << 20, 86016, 1 << 18, (70, -127, -82, -47), 4),     # D = 0
    (0, 0, 0, (1, 1, 2, 3), 0),
    (0, 0, 0, (0, 0, 0, 0), 7),
])
def test_select_set(p, e1, e2, thresholds, expected):
    assert fixed.select_set(p, e1, e2, *thresholds) == expected


def test_metrics_hand():
    assert fixed.metrics(1 << 20, 151552, 1 << 18) == (96, -128)
    assert fixed.metrics(1 << 20, 86016, 1 << 18) == (96, -384)


# FREQUENCY INTERPOLATION
@pytest.mark.parametrize("j, w, q", [
    (0, 0, 0), (6, 0, 6), (7, 0, 7), (8, 1, 6), (9, 1, 7), (200, 97, 6),
    (503, 248, 7), (504, 248, 8), (511, 248, 15),
])
def test_window(j, w, q):
    assert fixed.window(j) == (w, q)


def linear_coeffs():
    c_i = np.zeros((8, 16, 8), dtype=np.int64)
    c_q = np.zeros((8, 16, 8), dtype=np.int64)
    for q in range(16):
        if q % 2 == 0:
            c_i[:, q, q // 2] = 32768
        elif q < 15:
            c_i[:, q, q // 2] = 16384
            c_i[:, q, q // 2 + 1] = 16384
        else:
            c_i[:, q, 7] = 32768
    return c_i, c_q


def test_interpolate_linear():
    rng = np.random.default_rng(2)
    h_i = rng.integers(-100000, 100000, 256)
    h_q = rng.integers(-100000, 100000, 256)
    o_i, o_q = fixed.interpolate(h_i, h_q, linear_coeffs(), 3)
    assert np.array_equal(o_i[0::2], h_i) and np.array_equal(o_q[0::2], h_q)
    assert np.array_equal(o_i[1:-1:2], (h_i[:-1] + h_i[1:] + 1) >> 1)
    assert o_i[511] == h_i[255]


def test_interpolate_complex_tap():
    c_i, c_q = linear_coeffs()
    c_i, c_q = -c_q, c_i                    # multiply every tap by j
    h_i = np.arange(256) * 3
    h_q = -np.arange(256) * 5
    o_i, o_q = fixed.interpolate(h_i, h_q, (c_i, c_q), 0)
    assert np.array_equal(o_i[0::2], -h_q) and np.array_equal(o_q[0::2], h_i)


def test_interpolate_rounding_and_saturation():
    c_i = np.zeros((8, 16, 8), dtype=np.int64)
    c_q = np.zeros((8, 16, 8), dtype=np.int64)
    c_i[1, :, 0] = 1                        # 2**-15
    c_i[2] = 131071
    o_i, o_q = fixed.interpolate(np.full(256, 16384), np.full(256, -16384), (c_i, c_q), 1)
    assert set(as_list(o_i)) == {1} and set(as_list(o_q)) == {0}   # 0.5 -> 1, -0.5 -> 0
    o_i, o_q = fixed.interpolate(np.full(256, 131071), np.full(256, -131072), (c_i, c_q), 2)
    assert set(as_list(o_i)) == {131071} and set(as_list(o_q)) == {-131072}


def test_interpolate_batch_and_sets():
    rng = np.random.default_rng(3)
    coeffs = tables.interp_coeffs()
    h = rng.integers(-131072, 131072, size=(2, 4, 256))
    sets = np.array([0, 5, 7, 2])
    b_i, b_q = fixed.interpolate(h[0], h[1], coeffs, sets)
    for a in range(4):
        s_i, s_q = fixed.interpolate(h[0, a], h[1, a], coeffs, sets[a])
        assert np.array_equal(b_i[a], s_i) and np.array_equal(b_q[a], s_q)

    # one output by the formula
    w, q = fixed.window(301)
    c_i, c_q = coeffs
    acc_i = sum(int(c_i[5, q, i]) * int(h[0, 1, w + i]) - int(c_q[5, q, i]) * int(h[1, 1, w + i])
                for i in range(8))
    assert b_i[1, 301] == max(-131072, min(131071, (acc_i + (1 << 14)) >> 15))


# CALIBRATION
def test_calibrate_unity_and_corners():
    o = np.array([6, -6, 131071, -131072, 2, -2, 1, 5] * 64)
    z_i, z_q = fixed.calibrate(o, -o, np.full(32, 65536), np.zeros(32))
    assert as_list(z_i[:8]) == [2, -1, 32767, -32768, 1, 0, 0, 1]
    assert as_list(z_q[:8]) == [-1, 2, -32768, 32767, 0, 1, 0, -1]


def test_calibrate_groups():
    cal_i = np.zeros(32, dtype=np.int64)
    cal_q = np.arange(32) * 65536 // 16     # group g rotates by j*g/16
    o_i = np.full(512, 4000)
    o_q = np.full(512, 0)
    z_i, z_q = fixed.calibrate(o_i, o_q, cal_i, cal_q)
    for j in (0, 15, 16, 100, 511):
        g = j >> 4
        assert z_i[j] == 0
        assert z_q[j] == (4000 * int(cal_q[g]) + (1 << 17)) >> 18


# GENERATED TABLES
def test_bessel_j0():
    assert tables.bessel_j0(0.0) == 1.0
    assert abs(tables.bessel_j0(2.404825557695773)) < 1e-12     # first zero
    assert abs(tables.bessel_j0(1.0) - 0.7651976865579666) < 1e-14


def test_j0_integral_matches_series():
    for x in (0.0, 0.3, 1.0, 2.404825557695773, 7.5):
        assert abs(tables.bessel_j0_integral(x) - tables.bessel_j0(x)) < 1e-13
    assert abs(tables.bessel_j0_integral(100.0) - 0.019985850304223122) < 1e-13


def test_filtered_state_without_averaging():
    cross, power, noise = tables.filtered_state(0.0, 50.0)
    assert cross == power == 1.0
    assert abs(noise - 0.01) < 1e-15


def test_filtered_state_static_channel():
    # A channel that never changes keeps its full power behind a unit-gain filter
    cross, power, noise = tables.filtered_state(0.5, 0.0)
    assert abs(cross - 1.0) < 1e-12 and abs(power - 1.0) < 1e-12
    assert abs(noise - 0.01 / 3.0) < 1e-15


def test_best_pole_is_a_minimum():
    for doppler, spread in ((10.0, 30.0), (50.0, 1000.0)):
        pole = tables.best_pole(doppler, spread)
        at_best = tables.interp_mse(pole, doppler, spread)
        for step in (-0.01, 0.01):
            assert at_best < tables.interp_mse(pole + step, doppler, spread)


def test_design_pole_is_the_rounded_best_pole():
    for doppler in tables.DOPPLER_HZ:
        for spread in tables.DELAY_SPREAD_NS:
            pole = tables.design_pole(doppler, spread)
            assert abs(pole - tables.best_pole(doppler, spread)) <= 0.5 / tables.POLE_STEPS
            assert pole * tables.POLE_STEPS == int(pole * tables.POLE_STEPS)


def test_gain_codes():
    rho, g = tables.time_gain_codes()
    assert rho == [131071, 131071, 131071, 0] and g[3] == [131071] * 4
    for d, doppler in enumerate(tables.DOPPLER_HZ):
        assert all(0 <= c < 1 << 17 for c in g[d])
        for k, spread in enumerate(tables.DELAY_SPREAD_NS):
            assert g[d][k] == tables.gain_code(1.0 - tables.design_pole(doppler, spread))

        # wider channels average longer in time
        assert g[d] == sorted(g[d], reverse=True)
    for k in range(4):
        assert g[0][k] < g[1][k] < g[2][k]


def test_set_snr_follows_the_filters():
    for k, spread in enumerate(tables.DELAY_SPREAD_NS):
        assert tables.set_snr_db(k) == tables.state_snr_db(50.0, spread)
        assert tables.set_snr_db(4 + k) == tables.state_snr_db(10.0, spread)
        assert tables.set_snr_db(k) < tables.set_snr_db(4 + k)


def test_wiener_row_reproduces_pilot_without_noise():
    row = tables.wiener_row(6, 300.0, 200.0)
    assert abs(row[3] - 1.0) < 1e-6 and max(abs(c) for k, c in enumerate(row) if k != 3) < 1e-6


def test_coefficients_fit_and_match_memory():
    taps = tables.interp_taps()
    assert np.abs(taps.real).max() < 4.0 and np.abs(taps.imag).max() < 4.0
    c_i, c_q = tables.interp_coeffs()
    assert np.array_equal(c_i, np.floor(taps.real * 32768 + 0.5).astype(np.int64))
    m_i, m_q = tables.read_coeff_mem(os.path.join(ROOT, "rtl", "gen", "interp_coeffs.mem"))
    assert np.array_equal(m_i, c_i) and np.array_equal(m_q, c_q)


def test_thresholds_separate_design_points():
    t_snr, t_ds0, t_ds1, t_ds2 = tables.thresholds()
    table = tables.expected_metrics()
    assert tables.noise_limited_spreads() == [0, 1]
    for k in range(2):
        assert table[0][k][0] < t_snr <= table[1][k][0]
    for k in range(2, 4):
        assert table[1][k][0] < t_snr
    for s in range(2):
        assert table[s][0][1] < t_ds0 <= table[s][1][1]
        assert table[s][1][1] < t_ds1 <= table[s][2][1]
        assert table[s][2][2] < t_ds2 <= table[s][3][2]
    for s in range(2):
        for k in range(4):
            p, e1, e2 = tables.expected_sums(tables.set_snr_db(4 * s + k),
                                             tables.DELAY_SPREAD_NS[k])
            expected = 4 * s + k if k < 2 else k
            assert fixed.select_set(p, e1, e2, t_snr, t_ds0, t_ds1, t_ds2) == expected


def test_wide_threshold_sits_at_the_break_even_spread():
    spread = tables.break_even_spread(2)
    assert 300.0 < spread < 1000.0
    assert abs(tables.set_mse(2, spread) - tables.set_mse(3, spread)) < 1e-9
    assert tables.set_mse(2, 300.0) < tables.set_mse(3, 300.0)
    assert tables.set_mse(3, 1000.0) < tables.set_mse(2, 1000.0)
    t_ds2 = tables.thresholds()[3]
    for s in range(2):
        p, e1, _ = tables.expected_sums(tables.set_snr_db(4 * s + 2), spread)
        assert t_ds2 <= tables.wide_metric(p, e1) < t_ds2 + 2


def test_generated_files_up_to_date():
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_tables.py"),
                             "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
