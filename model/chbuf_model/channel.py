import numpy as np

from . import fixed

# CLASSES
DELAY_SPREAD_NS = (30.0, 300.0, 1000.0)
DOPPLER_HZ = (10.0, 50.0, 150.0)

# GRID
NUM_USED = 1024
SUBCARRIER_SPACING = 30e3
PILOT_SPACING = 4
SOUNDING_PERIOD = 1e-3
PILOT_RMS = 4096.0
PILOT_BITS = 16

# PATHS
TAPS_PER_SPREAD = 16                    # delay bins per rms delay spread
SPREADS = 8                             # profile cut at 8 rms delay spreads
SINUSOIDS = 16                          # per path


class Channel:
    """Independent fading channels of a batch of ALs, one delay-spread and
    Doppler class, evaluated sounding by sounding.

    Every path has an exponential-profile delay drawn inside its own bin and a
    sum-of-sinusoids Jakes process. The channel has unit mean power, and the
    truth and pilots are scaled so that its rms pilot magnitude is PILOT_RMS.
    """

    def __init__(self, delay_spread_ns, doppler_hz, num_links, seed,
                 snr_db=20.0, subcarriers=None):
        self.delay_spread = delay_spread_ns * 1e-9
        self.doppler = doppler_hz
        self.num_links = num_links
        self.seed = seed
        self.snr_db = snr_db
        self.subcarriers = np.arange(NUM_USED) if subcarriers is None else np.asarray(subcarriers)
        self.pilot_subcarriers = np.arange(0, NUM_USED, PILOT_SPACING)
        rng = np.random.default_rng([seed, 0])

        # Path powers and delays
        num_paths = TAPS_PER_SPREAD * SPREADS
        edges = np.arange(num_paths + 1) / TAPS_PER_SPREAD
        mass = np.exp(-edges[:-1]) - np.exp(-edges[1:])
        self.power = mass / mass.sum()

        # Delay inside each bin drawn from the exponential density, so the
        # ensemble frequency correlation is that of the continuous profile.
        u = rng.random((num_links, num_paths))
        low = np.exp(-edges[:-1])
        high = np.exp(-edges[1:])
        self.delay = -np.log(low - u * (low - high)) * self.delay_spread

        # Jakes sinusoids
        shape = (num_links, num_paths, SINUSOIDS)
        self.cos_angle = np.cos(rng.uniform(0.0, 2.0 * np.pi, shape))
        self.phase = rng.uniform(0.0, 2.0 * np.pi, shape)
        self.amplitude = np.sqrt(self.power / SINUSOIDS)

        # Pilot subcarriers are often among the chosen ones, so evaluate the union once
        union = np.union1d(self.subcarriers, self.pilot_subcarriers)
        self.truth_index = np.searchsorted(union, self.subcarriers)
        self.pilot_index = np.searchsorted(union, self.pilot_subcarriers)
        frequency = union * SUBCARRIER_SPACING
        self.steering = np.exp(-2j * np.pi * self.delay[:, :, np.newaxis] * frequency)

    def paths(self, n):
        t = n * SOUNDING_PERIOD
        arg = 2.0 * np.pi * self.doppler * t * self.cos_angle + self.phase
        return self.amplitude * np.exp(1j * arg).sum(axis=-1)

    def sounding(self, n):
        """Truth on the chosen subcarriers and the pilots (y_i, y_q) of sounding n."""
        response = np.matmul(self.paths(n)[:, np.newaxis, :], self.steering)[:, 0, :] * PILOT_RMS
        truth = response[:, self.truth_index]
        clean = response[:, self.pilot_index]

        rng = np.random.default_rng([self.seed, 1, n])
        sigma = PILOT_RMS * np.sqrt(10.0 ** (-self.snr_db / 10.0) / 2.0)
        noisy_i = clean.real + sigma * rng.standard_normal(clean.shape)
        noisy_q = clean.imag + sigma * rng.standard_normal(clean.shape)
        y_i = fixed.sat(np.floor(noisy_i + 0.5).astype(np.int64), PILOT_BITS)
        y_q = fixed.sat(np.floor(noisy_q + 0.5).astype(np.int64), PILOT_BITS)
        return truth, y_i, y_q


def frequency_correlation(delay_spread_ns, subcarriers):
    """Ensemble correlation E[H(f + df) H*(f)] of the generated profile."""
    edges = np.arange(TAPS_PER_SPREAD * SPREADS + 1) / TAPS_PER_SPREAD
    total = 1.0 - np.exp(-edges[-1])
    x = 2.0 * np.pi * np.asarray(subcarriers) * SUBCARRIER_SPACING * delay_spread_ns * 1e-9
    return (1.0 - np.exp(-edges[-1] * (1.0 + 1j * x))) / ((1.0 + 1j * x) * total)
