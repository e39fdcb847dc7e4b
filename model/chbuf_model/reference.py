import numpy as np

from . import channel, fixed, tables


class Reference:
    """The estimator in double precision with the unquantized time gains and
    taps. States are kept in state units (4 per pilot unit) like the fixed
    model, and outputs are returned in pilot units for a calibration of 1.0."""

    def __init__(self):
        self.gains = np.array(tables.time_gains())          # [class][spread bin][rho, g]
        self.gains[3] = (0.0, 1.0)
        self.taps = tables.interp_taps()
        self.start, self.row = fixed.window(np.arange(fixed.NUM_OUTPUTS))

    def time_update(self, h, y, doppler_class, spread_bin, valid):
        """h complex states (..., 256), y complex pilots, spread_bin and valid
        per block."""
        rho, g = (self.gains[doppler_class][np.asarray(spread_bin)][..., np.newaxis, k]
                  for k in range(2))
        t = rho * h
        filtered = t + g * (4.0 * y - t)
        valid = np.asarray(valid, dtype=bool)
        if valid.ndim:
            valid = valid[..., np.newaxis]
        return np.where(valid, filtered, 4.0 * y)

    def interpolate(self, h, set_index):
        rows = self.taps[np.asarray(set_index)][..., self.row, :]
        acc = 0
        for i in range(fixed.NUM_TAPS):
            acc = acc + rows[..., i] * h[..., self.start + i]
        return acc

    def output(self, h, set_index):
        return self.interpolate(h, set_index) / 4.0


class WienerReference:
    """Single-pole time filter and 8-tap interpolator of the product, both
    designed in double precision for the true statistics of one class. States
    and outputs are in pilot units."""

    def __init__(self, delay_spread_ns, doppler_hz, snr_db=20.0):
        self.correlation = channel.frequency_correlation
        self.pole = tables.best_pole(doppler_hz, delay_spread_ns, self.correlation, snr_db)
        self.mse = tables.interp_mse(self.pole, doppler_hz, delay_spread_ns, self.correlation,
                                     snr_db)
        cross, power, noise = tables.filtered_state(self.pole, doppler_hz, snr_db)

        # Unit-gain taps for the state SNR, scaled by the regression of the channel on the state
        self.taps = np.array([tables.wiener_row(q, delay_spread_ns, noise_ratio=noise / power,
                                                correlation=self.correlation)
                              for q in range(tables.NUM_ROWS)]) * (cross / power)
        self.start, self.row = fixed.window(np.arange(fixed.NUM_OUTPUTS))

    def time_update(self, s, y, valid):
        if not valid:
            return y
        return self.pole * s + (1.0 - self.pole) * y

    def output(self, s):
        rows = self.taps[self.row]
        acc = 0
        for i in range(fixed.NUM_TAPS):
            acc = acc + rows[:, i] * s[..., self.start + i]
        return acc
