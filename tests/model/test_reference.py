import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chbuf_model import channel, tables  # noqa: E402
from chbuf_model.reference import WienerReference  # noqa: E402

OUTPUTS = np.arange(0, channel.NUM_USED, 2)


def test_taps_are_scaled_unit_gain_design():
    reference = WienerReference(300.0, 50.0)
    cross, power, noise = tables.filtered_state(reference.pole, 50.0)
    row = tables.wiener_row(7, 300.0, noise_ratio=noise / power,
                            correlation=channel.frequency_correlation)
    assert np.allclose(reference.taps[7], np.array(row) * cross / power, rtol=0, atol=1e-14)


def test_reference_pole_is_no_worse_than_the_product_pole():
    for spread in channel.DELAY_SPREAD_NS:
        for doppler in channel.DOPPLER_HZ:
            reference = WienerReference(spread, doppler)
            product = tables.interp_mse(tables.design_pole(doppler, spread), doppler, spread,
                                        channel.frequency_correlation)
            assert reference.mse <= product


def test_simulation_matches_theory():
    reference = WienerReference(300.0, 50.0)
    links = channel.Channel(300.0, 50.0, 16, 5, 20.0, OUTPUTS)
    state = np.zeros((16, 256), dtype=complex)
    error = power = 0.0
    for n in range(30):
        truth, y_i, y_q = links.sounding(n)
        state = reference.time_update(state, y_i + 1j * y_q, n > 0)
        if n >= 10:
            error += np.sum(np.abs(reference.output(state) - truth) ** 2)
            power += np.sum(np.abs(truth) ** 2)
    assert abs(10.0 * math.log10(error / power) - 10.0 * math.log10(reference.mse)) < 0.3
