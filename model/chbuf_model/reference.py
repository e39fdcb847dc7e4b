import numpy as np

from . import fixed, tables


class Reference:
    """The estimator in double precision with the unquantized time gains and
    taps. States are kept in state units (4 per pilot unit) like the fixed
    model, and outputs are returned in pilot units for a calibration of 1.0."""

    def __init__(self):
        self.gains = tables.time_gains()
        self.gains[3] = (0.0, 1.0)
        self.taps = tables.interp_taps()
        self.start, self.row = fixed.window(np.arange(fixed.NUM_OUTPUTS))

    def time_update(self, h, y, doppler_class, valid):
        """h complex states (..., 256), y complex pilots, valid per block."""
        rho, g = self.gains[doppler_class]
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
