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
from chbuf_model.reference import Reference  # noqa: E402

LIMIT_DB = 0.3
PILOT_SNR_DB = 20.0
UNITY = 65536
OUTPUT_SUBCARRIERS = np.arange(0, channel.NUM_USED, 2)


def run_class(delay_spread, doppler, links, soundings, settle, seed):
    """Error and signal energies of the fixed model and the reference for one seed."""
    doppler_class = tables.DOPPLER_HZ.index(doppler)
    rho, g = tables.time_gain_codes()
    thresholds = tables.thresholds()
    coeffs = tables.interp_coeffs()
    reference = Reference()
    cal_i = np.full((links, fixed.NUM_GROUPS), UNITY)
    cal_q = np.zeros((links, fixed.NUM_GROUPS), dtype=np.int64)
    link_channel = channel.Channel(delay_spread, doppler, links, seed, PILOT_SNR_DB,
                                   OUTPUT_SUBCARRIERS)

    h_i = np.zeros((links, fixed.NUM_TONES), dtype=np.int64)
    h_q = np.zeros((links, fixed.NUM_TONES), dtype=np.int64)
    h_ref = np.zeros((links, fixed.NUM_TONES), dtype=complex)
    valid = False
    err_fixed = err_ref = power = 0.0
    sets = np.zeros(tables.NUM_SETS, dtype=np.int64)

    for n in range(soundings):
        truth, y_i, y_q = link_channel.sounding(n)

        # Fixed-point model
        h_i, h_q = fixed.time_update(h_i, h_q, y_i, y_q, rho[doppler_class],
                                     g[doppler_class], valid)
        p, e1, e2 = fixed.stats(y_i, y_q, h_i, h_q)
        chosen = fixed.select_set(p, e1, e2, *thresholds)
        o_i, o_q = fixed.interpolate(h_i, h_q, coeffs, chosen)
        z_i, z_q = fixed.calibrate(o_i, o_q, cal_i, cal_q)

        # Reference with the same set
        h_ref = reference.time_update(h_ref, y_i + 1j * y_q, doppler_class, valid)
        z_ref = reference.output(h_ref, chosen)
        valid = True

        if n >= settle:
            err_fixed += np.sum(np.abs(z_i + 1j * z_q - truth) ** 2)
            err_ref += np.sum(np.abs(z_ref - truth) ** 2)
            power += np.sum(np.abs(truth) ** 2)
            sets += np.bincount(chosen, minlength=tables.NUM_SETS)

    return err_fixed, err_ref, power, sets


def decibels(ratio):
    return 10.0 * math.log10(ratio)


def main():
    parser = argparse.ArgumentParser(
        description="NMSE of the fixed-point model and the double-precision reference.")
    parser.add_argument("--quick", action="store_true", help="short run for CI")
    parser.add_argument("--links", type=int, help="ALs per seed")
    parser.add_argument("--soundings", type=int, help="soundings per seed, settling included")
    parser.add_argument("--settle", type=int, default=20, help="soundings left out at the start")
    parser.add_argument("--seeds", type=int, help="independent seeds per class")
    args = parser.parse_args()

    links = args.links or (32 if args.quick else 64)
    soundings = args.soundings or (60 if args.quick else 520)
    seeds = args.seeds or (1 if args.quick else 4)
    if soundings <= args.settle:
        parser.error("--soundings must exceed --settle")

    print("%d ALs x %d soundings (first %d left out) x %d seeds per class, pilot SNR %.0f dB"
          % (links, soundings, args.settle, seeds, PILOT_SNR_DB))
    print("%8s %8s %10s %10s %9s %14s  %s"
          % ("spread", "Doppler", "reference", "fixed", "diff", "seed spread", "sets 0-7"))

    failed = []
    start = time.time()
    for delay_spread in channel.DELAY_SPREAD_NS:
        for doppler in channel.DOPPLER_HZ:
            totals = np.zeros(3)
            per_seed = []
            sets = np.zeros(tables.NUM_SETS, dtype=np.int64)
            for seed in range(seeds):
                err_fixed, err_ref, power, seed_sets = run_class(
                    delay_spread, doppler, links, soundings, args.settle, seed)
                totals += (err_fixed, err_ref, power)
                per_seed.append((decibels(err_ref / power), decibels(err_fixed / power)))
                sets += seed_sets

            ref_db = decibels(totals[1] / totals[2])
            fixed_db = decibels(totals[0] / totals[2])
            diff = fixed_db - ref_db
            if seeds > 1:
                spread = "%8.3f dB" % (max(r for r, _ in per_seed) - min(r for r, _ in per_seed))
            else:
                spread = "one seed"
            ok = math.isfinite(diff) and abs(diff) <= LIMIT_DB
            if not ok:
                failed.append((delay_spread, doppler))
            print("%5.0f ns %5.0f Hz %7.2f dB %7.2f dB %6.3f dB %14s  %s%s"
                  % (delay_spread, doppler, ref_db, fixed_db, diff, spread,
                     " ".join(str(c) for c in sets), "" if ok else "  MISS"))
            sys.stdout.flush()

    print("elapsed %.1f s" % (time.time() - start))
    if failed:
        print("FAIL: %d classes differ from the reference by more than %.1f dB"
              % (len(failed), LIMIT_DB))
        return 1
    print("PASS: every class within %.1f dB of the reference" % LIMIT_DB)
    return 0


if __name__ == "__main__":
    sys.exit(main())
