import functools
import math

import numpy as np

# DESIGN POINTS
SOUNDING_PERIOD = 1e-3                  # s
PILOT_SNR_DB = 20.0
DOPPLER_HZ = (10.0, 50.0, 150.0)        # classes 0 to 2, class 3 passes through
SUBCARRIER_SPACING = 30e3               # Hz
PILOT_SPACING = 4                       # subcarriers per pilot tone
DELAY_SPREAD_NS = (30.0, 100.0, 300.0, 1000.0)  # set bits 1:0
MAX_POLE = 0.95
POLE_STEPS = 1024
JAKES_LAGS = 400                        # MAX_POLE**400 is below 1e-8

# FORMATS
GAIN_FRAC_BITS = 17
GAIN_MAX = (1 << GAIN_FRAC_BITS) - 1
TAP_FRAC_BITS = 15
TAP_BITS = 18
NUM_SETS = 8
NUM_ROWS = 16
NUM_TAPS = 8
PILOT_RMS = 4096                        # pilot units
NUM_TONES = 256


def bessel_j0(x):
    term = 1.0
    total = 1.0
    k = 0
    while abs(term) > 1e-18 * max(1.0, abs(total)):
        k += 1
        term *= -(x * x) / (4.0 * k * k)
        total += term
    return total


def bessel_j0_integral(x, points=1024):
    """J0 from its integral over a half period. The power series loses every
    digit to cancellation beyond x = 30, and the 150 Hz lags reach x = 376."""
    step = math.pi / points
    return sum(math.cos(x * math.sin((m + 0.5) * step)) for m in range(points)) / points


@functools.lru_cache(maxsize=None)
def jakes_correlation(doppler_hz, lags=JAKES_LAGS):
    """J0(2*pi*fD*k*T) for k = 0 .. lags-1."""
    return tuple(bessel_j0_integral(2.0 * math.pi * doppler_hz * k * SOUNDING_PERIOD)
                 for k in range(lags))


def filtered_state(pole, doppler_hz, snr_db=PILOT_SNR_DB):
    """(cross, power, noise) of s[n] = pole*s[n-1] + (1 - pole)*y[n] on a
    unit-power Jakes channel: E[H s*], the power of the channel part of s and
    the power of the noise part."""
    corr = jakes_correlation(doppler_hz)
    gain = 1.0 - pole
    cross = gain * sum(pole ** k * r for k, r in enumerate(corr))
    tail = sum(pole ** k * r for k, r in enumerate(corr) if k)
    power = gain * gain * (1.0 + 2.0 * tail) / (1.0 - pole * pole)
    noise = gain * gain * 10.0 ** (-snr_db / 10.0) / (1.0 - pole * pole)
    return cross, power, noise


def row_weights():
    """Number of outputs that use each tap row, from the window rule."""
    weights = [0] * NUM_ROWS
    for j in range(2 * NUM_TONES):
        start = min(max(j // 2 - 3, 0), NUM_TONES - NUM_TAPS)
        weights[j - 2 * start] += 1
    return weights


def interp_mse(pole, doppler_hz, delay_spread_ns, correlation=None, snr_db=PILOT_SNR_DB):
    """Mean error power over all outputs of the time filter with this pole
    followed by the Wiener interpolator designed for the filtered state."""
    cross, power, noise = filtered_state(pole, doppler_hz, snr_db)
    weights = row_weights()
    total = 0.0
    for q in range(NUM_ROWS):
        taps = wiener_row(q, delay_spread_ns, noise_ratio=noise / power, correlation=correlation)
        target = [frequency_correlation(2 * q - PILOT_SPACING * i, delay_spread_ns, correlation)
                  for i in range(NUM_TAPS)]
        captured = sum(c * t.conjugate() for c, t in zip(taps, target)).real
        total += weights[q] * (1.0 - cross * cross / power * captured)
    return total / sum(weights)


def golden_section(function, low, high, tolerance=1e-5):
    ratio = (math.sqrt(5.0) - 1.0) / 2.0
    a = high - ratio * (high - low)
    b = low + ratio * (high - low)
    fa, fb = function(a), function(b)
    while high - low > tolerance:
        if fa < fb:
            high, b, fb = b, a, fa
            a = high - ratio * (high - low)
            fa = function(a)
        else:
            low, a, fa = a, b, fb
            b = low + ratio * (high - low)
            fb = function(b)
    return (low + high) / 2.0


def best_pole(doppler_hz, delay_spread_ns, correlation=None, snr_db=PILOT_SNR_DB):
    return golden_section(
        lambda p: interp_mse(p, doppler_hz, delay_spread_ns, correlation, snr_db), 0.0, MAX_POLE)


@functools.lru_cache(maxsize=None)
def design_pole(doppler_hz, delay_spread_ns):
    """Pole of one gain-table entry, rounded to a multiple of 2**-10. That is
    far inside the flat optimum, so a last-bit difference in the search cannot
    move a code."""
    pole = best_pole(doppler_hz, delay_spread_ns)
    return math.floor(pole * POLE_STEPS + 0.5) / POLE_STEPS


def gain_code(value):
    return min(GAIN_MAX, max(0, int(math.floor(value * (1 << GAIN_FRAC_BITS) + 0.5))))


def time_gains():
    """(rho, g) float pairs indexed [class][spread bin]."""
    gains = [[(1.0, 1.0 - design_pole(doppler, spread)) for spread in DELAY_SPREAD_NS]
             for doppler in DOPPLER_HZ]
    gains.append([(0.0, GAIN_MAX / float(1 << GAIN_FRAC_BITS))] * len(DELAY_SPREAD_NS))
    return gains


def time_gain_codes():
    """Reset codes in Q0.17: rho[class] and g[class][spread bin]."""
    gains = time_gains()
    rho = [gain_code(entry[0][0]) for entry in gains]
    g = [[gain_code(k) for _, k in entry] for entry in gains]
    rho[3] = 0
    g[3] = [GAIN_MAX] * len(DELAY_SPREAD_NS)
    return rho, g


def state_snr_db(doppler_hz, delay_spread_ns):
    """SNR of the filtered state of one gain entry, channel part over noise."""
    pole = design_pole(doppler_hz, delay_spread_ns)
    _, power, noise = filtered_state(pole, doppler_hz)
    return 10.0 * math.log10(power / noise)


def set_snr_db(set_index):
    """Design state SNR of a set: that of the 50 Hz entry for set bit 2 = 0
    and of the 10 Hz entry for bit 2 = 1, in the set's own spread bin."""
    doppler = DOPPLER_HZ[0] if set_index >> 2 else DOPPLER_HZ[1]
    return state_snr_db(doppler, DELAY_SPREAD_NS[set_index & 3])


# FREQUENCY CORRELATION
def exp_pdp_correlation(subcarriers, delay_spread_ns):
    """Correlation E[H(f + df) H*(f)] of an exponential PDP starting at zero delay."""
    x = 2.0 * math.pi * subcarriers * SUBCARRIER_SPACING * delay_spread_ns * 1e-9
    return 1.0 / complex(1.0, x)


def frequency_correlation(subcarriers, delay_spread_ns, correlation=None):
    if correlation is None:
        return exp_pdp_correlation(subcarriers, delay_spread_ns)
    return complex(correlation(delay_spread_ns, subcarriers))


def solve(matrix, rhs):
    """Gaussian elimination with partial pivoting, kept in plain Python to avoid
    library-dependent rounding in the generated tables."""
    n = len(matrix)
    a = [list(row) + [rhs[i]] for i, row in enumerate(matrix)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(a[r][col]))
        a[col], a[pivot] = a[pivot], a[col]
        for r in range(col + 1, n):
            factor = a[r][col] / a[col][col]
            for c in range(col, n + 1):
                a[r][c] -= factor * a[col][c]
    x = [0j] * n
    for r in range(n - 1, -1, -1):
        acc = a[r][n]
        for c in range(r + 1, n):
            acc -= a[r][c] * x[c]
        x[r] = acc / a[r][r]
    return x


def wiener_row(q, delay_spread_ns, state_snr_db=None, noise_ratio=None, correlation=None):
    """Taps c[i] that estimate H at q/2 tones from the window start as sum c[i] h[i],
    for a state that is the channel plus white noise."""
    noise = noise_ratio if noise_ratio is not None else 10.0 ** (-state_snr_db / 10.0)
    target = 2 * q                      # subcarriers from the window start
    taps = [PILOT_SPACING * i for i in range(NUM_TAPS)]
    matrix = [[frequency_correlation(fi - fk, delay_spread_ns, correlation)
               + (noise if i == k else 0.0)
               for k, fk in enumerate(taps)] for i, fi in enumerate(taps)]
    cross = [frequency_correlation(target - fk, delay_spread_ns, correlation) for fk in taps]

    # c = r_tp R^-1, so solve R^T c^T = r_tp^T
    transposed = [[matrix[k][i] for k in range(NUM_TAPS)] for i in range(NUM_TAPS)]
    return solve(transposed, cross)


def set_design(set_index):
    return set_snr_db(set_index), DELAY_SPREAD_NS[set_index & 3]


def interp_taps():
    """Unquantized taps as a complex array [set][row][tap]."""
    taps = np.zeros((NUM_SETS, NUM_ROWS, NUM_TAPS), dtype=complex)
    for s in range(NUM_SETS):
        snr_db, spread = set_design(s)
        for q in range(NUM_ROWS):
            taps[s, q, :] = wiener_row(q, spread, snr_db)
    return taps


def quantize_tap(value):
    limit = 1 << (TAP_BITS - 1)
    code = int(math.floor(value * (1 << TAP_FRAC_BITS) + 0.5))
    return min(limit - 1, max(-limit, code))


def interp_coeffs():
    """Quantized taps (c_i, c_q), int64 arrays [set][row][tap] in Q3.15."""
    taps = interp_taps()
    c_i = np.zeros(taps.shape, dtype=np.int64)
    c_q = np.zeros(taps.shape, dtype=np.int64)
    for index in np.ndindex(taps.shape):
        c_i[index] = quantize_tap(taps[index].real)
        c_q[index] = quantize_tap(taps[index].imag)
    return c_i, c_q


def pack_coeff_word(c_i, c_q):
    mask = (1 << TAP_BITS) - 1
    return ((int(c_q) & mask) << TAP_BITS) | (int(c_i) & mask)


def unpack_coeff_word(word):
    mask = (1 << TAP_BITS) - 1
    half = 1 << (TAP_BITS - 1)
    c_i = word & mask
    c_q = (word >> TAP_BITS) & mask
    return c_i - (c_i >= half) * (1 << TAP_BITS), c_q - (c_q >= half) * (1 << TAP_BITS)


def read_coeff_mem(path):
    """Read interp_coeffs.mem back into (c_i, c_q) arrays [set][row][tap]."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if len(words) != NUM_SETS * NUM_ROWS * NUM_TAPS:
        raise ValueError("%s holds %d words, expected %d"
                         % (path, len(words), NUM_SETS * NUM_ROWS * NUM_TAPS))
    pairs = [unpack_coeff_word(w) for w in words]
    shape = (NUM_SETS, NUM_ROWS, NUM_TAPS)
    c_i = np.array([p[0] for p in pairs], dtype=np.int64).reshape(shape)
    c_q = np.array([p[1] for p in pairs], dtype=np.int64).reshape(shape)
    return c_i, c_q


# SELECTION THRESHOLDS
def log_metric(x):
    x = int(x)
    if x <= 0:
        return 0
    e = x.bit_length() - 1
    f = (x >> (e - 4)) & 15 if e >= 4 else (x << (4 - e)) & 15
    return 16 * e + f


def curvature(delay_spread_ns):
    """Expected |second difference|**2 of a unit-power channel along the pilots."""
    r1 = exp_pdp_correlation(PILOT_SPACING, delay_spread_ns).real
    r2 = exp_pdp_correlation(2 * PILOT_SPACING, delay_spread_ns).real
    return 6.0 - 8.0 * r1 + 2.0 * r2


def expected_sums(state_snr_db, delay_spread_ns):
    """Expected (P, E1, E2) of one block for a state that is the channel plus
    white noise at the given state SNR, with pilots at the design pilot SNR."""
    pilot_power = PILOT_RMS ** 2
    state_power = 16.0 * pilot_power
    noise = 10.0 ** (-state_snr_db / 10.0)
    r1 = exp_pdp_correlation(PILOT_SPACING, delay_spread_ns).real
    p = NUM_TONES * pilot_power * (1.0 + 10.0 ** (-PILOT_SNR_DB / 10.0))
    e1 = (NUM_TONES - 1) * state_power * (2.0 * noise + 2.0 - 2.0 * r1)
    e2 = (NUM_TONES - 2) * state_power * (6.0 * noise + curvature(delay_spread_ns))
    return int(round(p)), int(round(e1)), int(round(e2))


def wide_metric(p, e1):
    return log_metric(e1) - log_metric(16 * p)


def metrics(p, e1, e2):
    q = 16 * p
    n3 = (e2 >> 2) + (e2 >> 4) + (e2 >> 6)
    d = e1 - n3 if e1 > n3 else 0
    return log_metric(q) - log_metric(e2), log_metric(d) - log_metric(q)


def expected_metrics():
    """(snr_metric, ds_metric, wide_metric) for every set's design point, indexed [s][k]."""
    table = []
    for s in range(2):
        row = []
        for k, spread in enumerate(DELAY_SPREAD_NS):
            p, e1, e2 = expected_sums(set_snr_db(4 * s + k), spread)
            row.append(metrics(p, e1, e2) + (wide_metric(p, e1),))
        table.append(row)
    return table


def noise_limited_spreads():
    """Delay spread indices at which E2 is dominated by noise at the higher state
    SNR. Above them the channel curvature swamps E2 and the SNR metric reads low
    whatever the noise, so those points cannot place T_snr."""
    return [k for k, spread in enumerate(DELAY_SPREAD_NS)
            if curvature(spread) < 6.0 * 10.0 ** (-set_snr_db(4 + k) / 10.0)]


def set_mse(set_index, delay_spread_ns):
    """Mean output error of a set's unquantized taps on an exponential profile,
    for a state that is the channel plus white noise at the set's SNR."""
    snr_db, design_spread = set_design(set_index)
    noise = 10.0 ** (-snr_db / 10.0)
    weights = row_weights()
    taps = [PILOT_SPACING * i for i in range(NUM_TAPS)]
    total = 0.0
    for q in range(NUM_ROWS):
        c = wiener_row(q, design_spread, snr_db)
        target = [exp_pdp_correlation(2 * q - f, delay_spread_ns) for f in taps]
        quadratic = sum(c[i] * (exp_pdp_correlation(taps[i] - taps[k], delay_spread_ns)
                                + (noise if i == k else 0.0)) * c[k].conjugate()
                        for i in range(NUM_TAPS) for k in range(NUM_TAPS)).real
        cross = sum(c[i] * target[i].conjugate() for i in range(NUM_TAPS)).real
        total += weights[q] * (1.0 + quadratic - 2.0 * cross)
    return total / sum(weights)


def break_even_spread(set_index):
    """Delay spread at which a set and the next wider one give the same error."""
    low, high = DELAY_SPREAD_NS[set_index & 3], DELAY_SPREAD_NS[(set_index & 3) + 1]
    for _ in range(40):
        middle = math.sqrt(low * high)
        if set_mse(set_index, middle) < set_mse(set_index + 1, middle):
            low = middle
        else:
            high = middle
    return math.sqrt(low * high)


def thresholds():
    """Default (T_snr, T_ds0, T_ds1, T_ds2)."""
    table = expected_metrics()
    usable = noise_limited_spreads()
    t_snr = sum(table[0][k][0] + table[1][k][0] for k in usable) / (2.0 * len(usable))
    t_ds = []
    for k in range(2):
        mid = sum(table[s][k][1] + table[s][k + 1][1] for s in range(2)) / 4.0
        t_ds.append(int(math.floor(mid)))

    # T_ds2 compares wide_metric and sits at the break-even spread of sets 2 and 3
    spread = break_even_spread(2)
    wide = [wide_metric(*expected_sums(set_snr_db(4 * s + 2), spread)[:2]) for s in range(2)]
    t_ds.append(int(math.floor(sum(wide) / 2.0)))
    return int(math.floor(t_snr + 0.5)), t_ds[0], t_ds[1], t_ds[2]
