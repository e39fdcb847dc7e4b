import math

import numpy as np

# DESIGN POINTS
SOUNDING_PERIOD = 1e-3                  # s
PILOT_SNR_DB = 20.0
DOPPLER_HZ = (10.0, 50.0, 150.0)        # classes 0 to 2, class 3 passes through
SUBCARRIER_SPACING = 30e3               # Hz
PILOT_SPACING = 4                       # subcarriers per pilot tone
STATE_SNR_DB = (15.0, 30.0)             # set bit 2
DELAY_SPREAD_NS = (30.0, 100.0, 300.0, 1000.0)  # set bits 1:0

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


def ar1_rho(doppler_hz, period=SOUNDING_PERIOD):
    return bessel_j0(2.0 * math.pi * doppler_hz * period)


def kalman_gain(rho, snr_db=PILOT_SNR_DB):
    """Steady-state gain on the predicted state of a unit-power AR(1) channel."""
    noise = 10.0 ** (-snr_db / 10.0)
    drive = 1.0 - rho * rho
    if drive <= 0.0:
        return 0.0
    b = noise - rho * rho * noise - drive
    prior = (-b + math.sqrt(b * b + 4.0 * drive * noise)) / 2.0
    return prior / (prior + noise)


def gain_code(value):
    return min(GAIN_MAX, max(0, int(math.floor(value * (1 << GAIN_FRAC_BITS) + 0.5))))


def time_gains():
    """Return (rho, g) float pairs for the four Doppler table entries."""
    gains = []
    for doppler in DOPPLER_HZ:
        rho = ar1_rho(doppler)
        gains.append((rho, kalman_gain(rho)))
    gains.append((0.0, GAIN_MAX / float(1 << GAIN_FRAC_BITS)))
    return gains


def time_gain_codes():
    """Return the reset codes (rho[4], g[4]) in Q0.17."""
    gains = time_gains()
    rho = [gain_code(r) for r, _ in gains]
    g = [gain_code(k) for _, k in gains]
    rho[3] = 0
    g[3] = GAIN_MAX
    return rho, g


# FREQUENCY CORRELATION
def exp_pdp_correlation(subcarriers, delay_spread_ns):
    """Correlation E[H(f + df) H*(f)] of an exponential PDP starting at zero delay."""
    x = 2.0 * math.pi * subcarriers * SUBCARRIER_SPACING * delay_spread_ns * 1e-9
    return 1.0 / complex(1.0, x)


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


def wiener_row(q, delay_spread_ns, state_snr_db):
    """Taps c[i] that estimate H at q/2 tones from the window start as sum c[i] h[i]."""
    noise = 10.0 ** (-state_snr_db / 10.0)
    target = 2 * q                      # subcarriers from the window start
    taps = [PILOT_SPACING * i for i in range(NUM_TAPS)]
    matrix = [[exp_pdp_correlation(fi - fk, delay_spread_ns) + (noise if i == k else 0.0)
               for k, fk in enumerate(taps)] for i, fi in enumerate(taps)]
    cross = [exp_pdp_correlation(target - fk, delay_spread_ns) for fk in taps]

    # c = r_tp R^-1, so solve R^T c^T = r_tp^T
    transposed = [[matrix[k][i] for k in range(NUM_TAPS)] for i in range(NUM_TAPS)]
    return solve(transposed, cross)


def set_design(set_index):
    return STATE_SNR_DB[set_index >> 2], DELAY_SPREAD_NS[set_index & 3]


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


def metrics(p, e1, e2):
    q = 16 * p
    n3 = (e2 >> 2) + (e2 >> 4) + (e2 >> 6)
    d = e1 - n3 if e1 > n3 else 0
    return log_metric(q) - log_metric(e2), log_metric(d) - log_metric(q)


def expected_metrics():
    """(snr_metric, ds_metric) for every design point, indexed [s][k]."""
    return [[metrics(*expected_sums(snr, spread)) for spread in DELAY_SPREAD_NS]
            for snr in STATE_SNR_DB]


def noise_limited_spreads():
    """Delay spread indices at which E2 is dominated by noise at the higher state
    SNR. Above them the channel curvature swamps E2 and the SNR metric reads low
    whatever the noise, so those points cannot place T_snr."""
    noise = 10.0 ** (-max(STATE_SNR_DB) / 10.0)
    return [k for k, spread in enumerate(DELAY_SPREAD_NS) if curvature(spread) < 6.0 * noise]


def thresholds():
    """Default (T_snr, T_ds0, T_ds1, T_ds2), each halfway between the metrics of
    neighbouring design points and averaged over the other dimension."""
    table = expected_metrics()
    usable = noise_limited_spreads()
    t_snr = sum(table[0][k][0] + table[1][k][0] for k in usable) / (2.0 * len(usable))
    t_ds = []
    for k in range(len(DELAY_SPREAD_NS) - 1):
        mid = sum(table[s][k][1] + table[s][k + 1][1] for s in range(2)) / 4.0
        t_ds.append(int(math.floor(mid + 0.5)))
    return int(math.floor(t_snr + 0.5)), t_ds[0], t_ds[1], t_ds[2]
