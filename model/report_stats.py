#!/usr/bin/env python3
import argparse
import math
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chbuf_model import channel, fixed, link, tables  # noqa: E402

DOPPLER_HZ = 50.0
SNR_DB = (20.0, 10.0)


def code_values(entries):
    return np.array([[link.float_value(link.float_code(x)) for x in row] for row in entries],
                    dtype=np.float64)


def measure(delay_spread, snr_db, antennas=32, soundings=30, settle=20, seeds=2):
    """One layer of antennas through the time filter and set selection of
    the model. Returns the largest error of the reported pilot power against
    a double-precision sum of the same pilots, as a fraction of what the
    floors of the shift and the code's truncation allow and as a fraction of
    the sum, and the mean ratio of the reported R to P."""
    doppler_class = tables.DOPPLER_HZ.index(DOPPLER_HZ)
    rho, g = tables.time_gain_codes()
    g = np.array(g)
    thresholds = tables.thresholds()
    worst = 0.0
    relative = 0.0
    ratios = []
    for seed in range(seeds):
        generator = channel.Channel(delay_spread, DOPPLER_HZ, antennas, seed, snr_db,
                                    subcarriers=np.arange(0))
        h_i = np.zeros((antennas, fixed.NUM_TONES), dtype=np.int64)
        h_q = np.zeros((antennas, fixed.NUM_TONES), dtype=np.int64)
        chosen = np.zeros(antennas, dtype=np.int64)
        for n in range(soundings):
            _, y_i, y_q = generator.sounding(n)
            h_i, h_q = fixed.time_update(h_i, h_q, y_i, y_q, np.full(antennas, rho[doppler_class]),
                                         g[doppler_class][chosen & 3], np.full(antennas, n > 0))
            chosen = fixed.select_set(*fixed.stats(y_i, y_q, h_i, h_q), *thresholds)
            if n < settle:
                continue

            power, residual = (x.sum(axis=0) for x in fixed.report_increments(y_i, y_q, h_i, h_q))
            reported_power, reported_residual = code_values([power, residual])

            # Exact sum of the pilots in double precision, in entry units
            exact = (y_i.astype(np.float64) ** 2 + y_q.astype(np.float64) ** 2)
            exact = exact.reshape(antennas, fixed.SUBBANDS, -1).sum(axis=(0, 2)) / 32.0
            exponent = np.array([link.float_code(x) >> 13 for x in power])
            allowed = antennas + 16.0 ** exponent
            error = exact - reported_power
            if (error < 0).any():
                return math.inf, math.inf, math.nan
            worst = max(worst, float(np.max(error / allowed)))
            relative = max(relative, float(np.max(error / exact)))
            ratios.append(reported_residual / reported_power)
    return worst, relative, float(np.mean(ratios))


def main():
    parser = argparse.ArgumentParser(
        description="Reported pilot power and residual on generated channels.")
    parser.add_argument("--soundings", type=int, default=30, help="soundings per seed")
    parser.add_argument("--settle", type=int, default=20, help="soundings left out at the start")
    parser.add_argument("--seeds", type=int, default=2)
    args = parser.parse_args()

    print("one layer of 32 antennas, %.0f Hz, %d seeds, soundings %d to %d"
          % (DOPPLER_HZ, args.seeds, args.settle, args.soundings - 1))
    print("%8s %8s %14s %12s %10s" % ("spread", "SNR", "P error/bound", "P error", "R/P"))
    failed = False
    for spread in channel.DELAY_SPREAD_NS:
        for snr in SNR_DB:
            worst, relative, ratio = measure(spread, snr, soundings=args.soundings,
                                             settle=args.settle, seeds=args.seeds)
            failed |= not worst <= 1.0
            print("%5.0f ns %5.0f dB %14.3f %10.3f %% %7.2f dB"
                  % (spread, snr, worst, 100.0 * relative, 10.0 * math.log10(ratio)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
