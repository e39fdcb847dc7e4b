import numpy as np

NUM_TONES = 256
NUM_OUTPUTS = 512
NUM_TAPS = 8
NUM_GROUPS = 32
GAIN_BITS = 17
STATE_BITS = 18
DIFF_BITS = 18
TAP_FRAC_BITS = 15
CAL_FRAC_BITS = 16
OUTPUT_BITS = 16
LOG_MAX_EXPONENT = 62
SUBBANDS = 16
SUBBAND_TONES = 16
POWER_SHIFT = 5
RESIDUAL_SHIFT = 12


def _int(x):
    return np.asarray(x, dtype=np.int64)


def _scalar(x):
    return int(x) if np.ndim(x) == 0 else x


# ROUNDING AND SATURATION
def rnd(x, k):
    """(x + 2**(k-1)) >> k, halves towards plus infinity."""
    return (_int(x) + (1 << (k - 1))) >> k


def sat(x, n):
    return np.clip(_int(x), -(1 << (n - 1)), (1 << (n - 1)) - 1)


def to_signed(x, n):
    x = _int(x) & ((1 << n) - 1)
    return x - ((x >> (n - 1)) << n)


def pack(i, q, bits):
    """{Q, I} words with I in the low half."""
    mask = (1 << bits) - 1
    return ((_int(q) & mask) << bits) | (_int(i) & mask)


def unpack(words, bits):
    words = _int(words)
    return to_signed(words, bits), to_signed(words >> bits, bits)


# TIME UPDATE
def _per_block(x):
    return x[..., np.newaxis] if x.ndim else x


def time_update(h_i, h_q, y_i, y_q, rho, g, valid):
    """New states of one block, or of a batch of blocks with rho, g and valid
    given per block. An invalid AL takes h' = 4y."""
    rho = _per_block(_int(rho))
    g = _per_block(_int(g))
    valid = _per_block(np.asarray(valid, dtype=bool))

    def lane(h, y):
        t = rnd(rho * _int(h), GAIN_BITS)
        e = sat(4 * _int(y) - t, STATE_BITS)
        u = rnd(g * e, GAIN_BITS)
        return np.where(valid, sat(t + u, STATE_BITS), 4 * _int(y))

    return lane(h_i, y_i), lane(h_q, y_q)


# STATISTICS AND SELECTION
def log_metric(x):
    """L(x): 16*floor(log2 x) plus the four bits below the leading one, L(0) = 0."""
    x = _int(x)
    e = np.zeros(x.shape, dtype=np.int64)
    for k in range(1, LOG_MAX_EXPONENT + 1):
        e += x >= (np.int64(1) << k)
    down = np.maximum(e - 4, 0)
    up = np.maximum(4 - e, 0)
    f = ((x >> down) << up) & 15
    return _scalar(np.where(x > 0, 16 * e + f, 0))


def stats(y_i, y_q, h_i, h_q):
    """Block sums (P, E1, E2) from the pilots and the new states, in tone order."""
    y_i, y_q, h_i, h_q = _int(y_i), _int(y_q), _int(h_i), _int(h_q)
    p = np.sum(y_i * y_i + y_q * y_q, axis=-1)

    d1_i = sat(h_i[..., 1:] - h_i[..., :-1], DIFF_BITS)
    d1_q = sat(h_q[..., 1:] - h_q[..., :-1], DIFF_BITS)
    e1 = np.sum(d1_i * d1_i + d1_q * d1_q, axis=-1)

    d2_i = sat(h_i[..., 2:] - 2 * h_i[..., 1:-1] + h_i[..., :-2], DIFF_BITS)
    d2_q = sat(h_q[..., 2:] - 2 * h_q[..., 1:-1] + h_q[..., :-2], DIFF_BITS)
    e2 = np.sum(d2_i * d2_i + d2_q * d2_q, axis=-1)
    return _scalar(p), _scalar(e1), _scalar(e2)


def subband_sums(y_i, y_q, h_i, h_q):
    """Pilot power and interpolation residual of the 16 subbands of a block.
    The residual of a tone is the d2 of the statistics, so tones 0 and 255
    have none."""
    y_i, y_q, h_i, h_q = _int(y_i), _int(y_q), _int(h_i), _int(h_q)
    power = y_i * y_i + y_q * y_q

    d2_i = sat(h_i[..., 2:] - 2 * h_i[..., 1:-1] + h_i[..., :-2], DIFF_BITS)
    d2_q = sat(h_q[..., 2:] - 2 * h_q[..., 1:-1] + h_q[..., :-2], DIFF_BITS)
    residual = np.zeros(power.shape, dtype=np.int64)
    residual[..., 1:-1] = d2_i * d2_i + d2_q * d2_q

    shape = power.shape[:-1] + (SUBBANDS, SUBBAND_TONES)
    return power.reshape(shape).sum(axis=-1), residual.reshape(shape).sum(axis=-1)


def report_increments(y_i, y_q, h_i, h_q):
    """What a committed block adds to the report entries of its layer."""
    power, residual = subband_sums(y_i, y_q, h_i, h_q)
    return power >> POWER_SHIFT, residual >> RESIDUAL_SHIFT


def metrics(p, e1, e2):
    """(snr_metric, ds_metric) of a block."""
    p, e1, e2 = _int(p), _int(e1), _int(e2)
    q = 16 * p
    n3 = (e2 >> 2) + (e2 >> 4) + (e2 >> 6)
    d = np.where(e1 > n3, e1 - n3, 0)
    snr_metric = _int(log_metric(q)) - _int(log_metric(e2))
    ds_metric = _int(log_metric(d)) - _int(log_metric(q))
    return _scalar(snr_metric), _scalar(ds_metric)


def wide_metric(p, e1):
    """L(E1) - L(Q), the spread measure above 300 ns, where E1 is mostly channel."""
    return _scalar(_int(log_metric(_int(e1))) - _int(log_metric(16 * _int(p))))


def select_set(p, e1, e2, t_snr, t_ds0, t_ds1, t_ds2):
    snr_metric, ds_metric = metrics(p, e1, e2)
    wide = _int(wide_metric(p, e1))
    snr_bin = _int(snr_metric) >= t_snr
    above_ds1 = _int(ds_metric) >= t_ds1
    ds_bin = ((_int(ds_metric) >= t_ds0).astype(np.int64) + above_ds1
              + (above_ds1 & (wide >= t_ds2)))
    return _scalar(4 * snr_bin.astype(np.int64) + ds_bin)


# FREQUENCY INTERPOLATION
def window(j):
    """Window start tone w and tap row q of output j."""
    j = _int(j)
    w = np.clip(j // 2 - 3, 0, NUM_TONES - NUM_TAPS)
    return _scalar(w), _scalar(j - 2 * w)


_W, _Q = window(np.arange(NUM_OUTPUTS))


def interpolate(h_i, h_q, coeffs, set_index):
    """512 outputs from 256 states. coeffs is (c_i, c_q), each [set][row][tap]."""
    c_i, c_q = _int(coeffs[0]), _int(coeffs[1])
    set_index = _int(set_index)
    row_i = c_i[set_index][..., _Q, :]
    row_q = c_q[set_index][..., _Q, :]
    h_i, h_q = _int(h_i), _int(h_q)
    acc_i = 0
    acc_q = 0
    for i in range(NUM_TAPS):
        win_i = h_i[..., _W + i]
        win_q = h_q[..., _W + i]
        acc_i = acc_i + row_i[..., i] * win_i - row_q[..., i] * win_q
        acc_q = acc_q + row_i[..., i] * win_q + row_q[..., i] * win_i
    return sat(rnd(acc_i, TAP_FRAC_BITS), STATE_BITS), sat(rnd(acc_q, TAP_FRAC_BITS), STATE_BITS)


# CALIBRATION
def calibrate(o_i, o_q, cal_i, cal_q):
    """Apply the antenna's 32 group coefficients and round to pilot units."""
    group = np.arange(NUM_OUTPUTS) >> 4
    k_i = _int(cal_i)[..., group]
    k_q = _int(cal_q)[..., group]
    o_i, o_q = _int(o_i), _int(o_q)
    p_i = o_i * k_i - o_q * k_q
    p_q = o_i * k_q + o_q * k_i
    shift = CAL_FRAC_BITS + 2
    return sat(rnd(p_i, shift), OUTPUT_BITS), sat(rnd(p_q, shift), OUTPUT_BITS)
