#!/usr/bin/env python3
import argparse
import math
import os
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chbuf_model import channel, fixed, tables  # noqa: E402
from chbuf_model.reference import Reference, WienerReference  # noqa: E402

LIMIT_DB = 0.3
DESIGN_SNR_DB = 20.0
UNITY = 65536
OUTPUT_SUBCARRIERS = np.arange(0, channel.NUM_USED, 2)


def run_class(delay_spread, doppler, links, soundings, settle, seed, wiener, snr_db):
    """Error energies of the fixed model, the same-set reference and the Wiener
    reference, and the signal energy, for one seed."""
    doppler_class = tables.DOPPLER_HZ.index(doppler)
    rho, g = tables.time_gain_codes()
    g = np.array(g)
    thresholds = tables.thresholds()
    coeffs = tables.interp_coeffs()
    same_set = Reference()
    cal_i = np.full((links, fixed.NUM_GROUPS), UNITY)
    cal_q = np.zeros((links, fixed.NUM_GROUPS), dtype=np.int64)
    link_channel = channel.Channel(delay_spread, doppler, links, seed, snr_db,
                                   OUTPUT_SUBCARRIERS)

    h_i = np.zeros((links, fixed.NUM_TONES), dtype=np.int64)
    h_q = np.zeros((links, fixed.NUM_TONES), dtype=np.int64)
    h_same = np.zeros((links, fixed.NUM_TONES), dtype=complex)
    s_wiener = np.zeros((links, fixed.NUM_TONES), dtype=complex)
    chosen = np.zeros(links, dtype=np.int64)
    valid = False
    errors = np.zeros(3)
    power = 0.0
    sets = np.zeros(tables.NUM_SETS, dtype=np.int64)

    for n in range(soundings):
        truth, y_i, y_q = link_channel.sounding(n)
        y = y_i + 1j * y_q

        # Fixed-point model, with the gain of the spread bin of each AL's last set
        spread_bin = chosen & 3
        h_i, h_q = fixed.time_update(h_i, h_q, y_i, y_q, np.full(links, rho[doppler_class]),
                                     g[doppler_class][spread_bin], np.full(links, valid))
        h_same = same_set.time_update(h_same, y, doppler_class, spread_bin, valid)
        p, e1, e2 = fixed.stats(y_i, y_q, h_i, h_q)
        chosen = fixed.select_set(p, e1, e2, *thresholds)
        o_i, o_q = fixed.interpolate(h_i, h_q, coeffs, chosen)
        z_i, z_q = fixed.calibrate(o_i, o_q, cal_i, cal_q)

        # Same estimator in double precision with the same gains and sets
        z_same = same_set.output(h_same, chosen)

        # Wiener design for the true class
        s_wiener = wiener.time_update(s_wiener, y, valid)
        z_wiener = wiener.output(s_wiener)
        valid = True

        if n >= settle:
            for k, estimate in enumerate((z_i + 1j * z_q, z_same, z_wiener)):
                errors[k] += np.sum(np.abs(estimate - truth) ** 2)
            power += np.sum(np.abs(truth) ** 2)
            sets += np.bincount(chosen, minlength=tables.NUM_SETS)

    return errors, power, sets


def decibels(ratio):
    return 10.0 * math.log10(ratio)


def main():
    parser = argparse.ArgumentParser(
        description="NMSE of the fixed-point model against a Wiener reference of each class.")
    parser.add_argument("--quick", action="store_true", help="short run for CI")
    parser.add_argument("--links", type=int, help="ALs per seed")
    parser.add_argument("--soundings", type=int, help="soundings per seed, settling included")
    parser.add_argument("--settle", type=int, default=20, help="soundings left out at the start")
    parser.add_argument("--seeds", type=int, help="independent seeds per class")
    parser.add_argument("--snr", type=float, default=DESIGN_SNR_DB,
                        help="pilot SNR in dB; the tables stay designed for %.0f dB" % DESIGN_SNR_DB)
    args = parser.parse_args()

    links = args.links or (32 if args.quick else 64)
    soundings = args.soundings or (60 if args.quick else 520)
    seeds = args.seeds or (1 if args.quick else 4)
    if soundings <= args.settle:
        parser.error("--soundings must exceed --settle")

    print("%d ALs x %d soundings (first %d left out) x %d seeds per class, pilot SNR %.0f dB"
          % (links, soundings, args.settle, seeds, args.snr))
    print("%8s %8s %8s %10s %10s %9s %10s %9s %11s  %s"
          % ("spread", "Doppler", "pole", "Wiener", "fixed", "loss", "same set", "arith",
             "seed range", "sets 0-7"))

    failed = []
    start = time.time()
    for delay_spread in channel.DELAY_SPREAD_NS:
        for doppler in channel.DOPPLER_HZ:
            wiener = WienerReference(delay_spread, doppler, args.snr)
            errors = np.zeros(3)
            power = 0.0
            per_seed = []
            sets = np.zeros(tables.NUM_SETS, dtype=np.int64)
            for seed in range(seeds):
                seed_errors, seed_power, seed_sets = run_class(
                    delay_spread, doppler, links, soundings, args.settle, seed, wiener, args.snr)
                errors += seed_errors
                power += seed_power
                per_seed.append(decibels(seed_errors[2] / seed_power))
                sets += seed_sets

            fixed_db, same_db, wiener_db = (decibels(e / power) for e in errors)
            loss = fixed_db - wiener_db
            if seeds > 1:
                spread = "%8.3f dB" % (max(per_seed) - min(per_seed))
            else:
                spread = "one seed"
            ok = math.isfinite(loss) and abs(loss) <= LIMIT_DB
            if not ok:
                failed.append((delay_spread, doppler))
            print("%5.0f ns %5.0f Hz %8.4f %7.2f dB %7.2f dB %6.3f dB %7.2f dB %6.3f dB %11s  %s%s"
                  % (delay_spread, doppler, wiener.pole, wiener_db, fixed_db, loss, same_db,
                     fixed_db - same_db, spread, " ".join(str(c) for c in sets),
                     "" if ok else "  MISS"))
            print("%26s theory %7.2f dB" % ("", decibels(wiener.mse)))
            sys.stdout.flush()

    print("elapsed %.1f s" % (time.time() - start))
    if failed:
        print("FAIL: %d classes lose more than %.1f dB against the Wiener reference"
              % (len(failed), LIMIT_DB))
        return 1
    print("PASS: every class within %.1f dB of the Wiener reference" % LIMIT_DB)
    return 0


if __name__ == "__main__":
    sys.exit(main())
