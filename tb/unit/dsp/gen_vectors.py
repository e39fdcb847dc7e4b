#!/usr/bin/env python3
"""Write the stimulus and expected words of the DSP unit testbench."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chbuf_model import fixed, link, tables  # noqa: E402

STATE_MAX = (1 << 17) - 1
STATE_MIN = -(1 << 17)
COEFF_PATH = os.path.join(ROOT, "rtl", "gen", "interp_coeffs.mem")


def in_range(values, bits):
    values = np.asarray(values)
    if np.any(values < -(1 << (bits - 1))) or np.any(values >= 1 << (bits - 1)):
        raise SystemExit("vector value outside %d bits" % bits)
    return values


def hex_word(value, bits):
    return "%0*x" % ((bits + 3) // 4, int(value) & ((1 << bits) - 1))


def smooth_channel(rng, spread, amplitude):
    """States of a channel with a few paths, spread in tones of delay."""
    tones = np.arange(256)
    h = np.zeros(256, dtype=complex)
    for _ in range(4):
        delay = rng.exponential(spread)
        h += rng.normal() * np.exp(-2j * np.pi * delay * tones / 256 + 2j * np.pi * rng.random())
    return amplitude * h / max(1e-9, np.max(np.abs(h)))


def quantize(values, bits):
    limit = 1 << (bits - 1)
    i = np.clip(np.round(values.real), -limit, limit - 1).astype(np.int64)
    q = np.clip(np.round(values.imag), -limit, limit - 1).astype(np.int64)
    return i, q


# STATISTICS BLOCKS
def stats_blocks(rng):
    t_reset = tables.thresholds()
    blocks = []

    def add(kind, y_i, y_q, h_i, h_q, thresholds=None, gap=0, start=0):
        blocks.append(dict(kind=kind, y_i=y_i, y_q=y_q, h_i=h_i, h_q=h_q,
                           thresholds=thresholds or t_reset, gap=gap, start=start))

    # channels over the design points
    for n in range(24):
        spread = [0.3, 1.0, 3.0, 10.0][n % 4]
        snr_db = [10.0, 18.0, 35.0][(n // 4) % 3]
        amplitude = 4096 * 4 * rng.uniform(0.3, 1.5)
        h = smooth_channel(rng, spread, amplitude)
        h += (rng.normal(size=256) + 1j * rng.normal(size=256)) * amplitude * 10 ** (-snr_db / 20)
        h_i, h_q = quantize(h, 18)
        y_i, y_q = quantize(h / 4 + (rng.normal(size=256) + 1j * rng.normal(size=256)) * 400, 16)
        add("channel", y_i, y_q, h_i, h_q, gap=n % 3, start=n % 2)

    # full-scale noise saturates d1 and d2
    for n in range(4):
        h_i = rng.integers(STATE_MIN, STATE_MAX + 1, 256)
        h_q = rng.integers(STATE_MIN, STATE_MAX + 1, 256)
        y_i = rng.integers(-32768, 32768, 256)
        y_q = rng.integers(-32768, 32768, 256)
        add("noise", y_i, y_q, h_i, h_q, gap=n % 3)

    # alternating limits, largest squares
    alt = np.where(np.arange(256) % 2 == 0, STATE_MAX, STATE_MIN)
    anti = np.where(np.arange(256) % 2 == 0, STATE_MIN, STATE_MAX)
    add("limits", np.full(256, -32768), np.full(256, -32768), alt, anti)
    add("limits", np.full(256, 32767), np.full(256, -32768), anti, alt, gap=1)

    # zero and tiny blocks reach L(0) and the short mantissa
    zero = np.zeros(256, dtype=np.int64)
    add("zero", zero, zero, zero, zero)
    tiny = np.zeros(256, dtype=np.int64)
    tiny[100] = 1
    add("tiny", tiny, zero, tiny, zero, gap=2)
    tiny2 = np.zeros(256, dtype=np.int64)
    tiny2[7] = 3
    add("tiny", zero, tiny2, zero, tiny2)

    # thresholds placed exactly on the metrics, and one below each
    for n in range(6):
        b = blocks[n]
        p, e1, e2 = fixed.stats(b["y_i"], b["y_q"], b["h_i"], b["h_q"])
        snr_metric, ds_metric = fixed.metrics(p, e1, e2)
        wide = fixed.wide_metric(p, e1)
        if n % 2 == 0:
            thresholds = (snr_metric, ds_metric - 20, ds_metric, wide + 1)
        else:
            thresholds = (snr_metric + 1, ds_metric - 1, ds_metric, wide)
        thresholds = tuple(int(np.clip(t, -1024, 1023)) for t in thresholds)
        add("edge", b["y_i"], b["y_q"], b["h_i"], b["h_q"], thresholds, gap=n % 3, start=n % 2)

    # the wide step counts only above T_ds1
    for n in range(2):
        b = blocks[4 * n + 1]
        p, e1, e2 = fixed.stats(b["y_i"], b["y_q"], b["h_i"], b["h_q"])
        snr_metric, ds_metric = fixed.metrics(p, e1, e2)
        wide = fixed.wide_metric(p, e1)
        thresholds = (snr_metric + 5, ds_metric - 5, ds_metric + 1 - n, wide - 5 + 10 * n)
        add("gate", b["y_i"], b["y_q"], b["h_i"], b["h_q"], thresholds, gap=n, start=n)

    # every set from swept thresholds
    base = blocks[1]
    p, e1, e2 = fixed.stats(base["y_i"], base["y_q"], base["h_i"], base["h_q"])
    snr_metric, ds_metric = fixed.metrics(p, e1, e2)
    wide = fixed.wide_metric(p, e1)
    for target in range(8):
        snr_bin, ds_bin = target >> 2, target & 3
        t_snr = snr_metric - 5 if snr_bin else snr_metric + 5
        t_ds = [ds_metric - 5 if k < ds_bin else ds_metric + 5 for k in range(2)]
        t_ds.append(wide - 5 if ds_bin == 3 else wide + 5)
        add("sweep", base["y_i"], base["y_q"], base["h_i"], base["h_q"],
            (t_snr, t_ds[0], t_ds[1], t_ds[2]), gap=target % 3, start=target % 2)
    return blocks


def write_stats(out, rng):
    blocks = stats_blocks(rng)
    sets_seen = set()
    sat = dict(d1_hi=0, d1_lo=0, d2_hi=0, d2_lo=0)
    gated = 0
    with open(os.path.join(out, "stats_in.txt"), "w") as fin, \
         open(os.path.join(out, "stats_exp.txt"), "w") as fexp:
        fin.write("%d\n" % len(blocks))
        for n, b in enumerate(blocks):
            al = (2 * n) % 256
            p, e1, e2 = fixed.stats(b["y_i"], b["y_q"], b["h_i"], b["h_q"])
            t_snr, t_ds0, t_ds1, t_ds2 = b["thresholds"]
            set_index = fixed.select_set(p, e1, e2, t_snr, t_ds0, t_ds1, t_ds2)
            snr_metric, ds_metric = fixed.metrics(p, e1, e2)
            gated += ds_metric < t_ds1 and fixed.wide_metric(p, e1) >= t_ds2
            record = ((1 << 31) | (set_index << 24) | ((ds_metric & 0x7FF) << 11)
                      | (snr_metric & 0x7FF))
            sets_seen.add(set_index)
            for h in (b["h_i"], b["h_q"]):
                d1 = np.diff(h)
                d2 = h[2:] - 2 * h[1:-1] + h[:-2]
                sat["d1_hi"] += int(np.sum(d1 > STATE_MAX))
                sat["d1_lo"] += int(np.sum(d1 < STATE_MIN))
                sat["d2_hi"] += int(np.sum(d2 > STATE_MAX))
                sat["d2_lo"] += int(np.sum(d2 < STATE_MIN))
            fin.write("%s %s %s %s %s %d %d\n" % (hex_word(al, 8), hex_word(t_snr, 11),
                                                  hex_word(t_ds0, 11), hex_word(t_ds1, 11),
                                                  hex_word(t_ds2, 11), b["gap"], b["start"]))
            for values, bits in ((b["y_i"], 16), (b["y_q"], 16), (b["h_i"], 18), (b["h_q"], 18)):
                in_range(values, bits)
            for t in range(256):
                fin.write("%s %s\n" % (hex_word(fixed.pack(b["y_i"][t], b["y_q"][t], 16), 32),
                                       hex_word(fixed.pack(b["h_i"][t], b["h_q"][t], 18), 36)))
            fexp.write("%d %s %s %s %s\n" % (set_index, hex_word(p, 40), hex_word(e1, 44),
                                             hex_word(e2, 44), hex_word(record, 36)))
    missing = [s for s in range(8) if s not in sets_seen]
    if missing or min(sat.values()) == 0 or not gated:
        raise SystemExit("statistics vectors miss sets %s, saturation %s or a gated wide step %d"
                         % (missing, sat, gated))
    return len(blocks)


# CALIBRATION TABLES
def cal_tables(rng):
    cal_i = np.zeros((2, 32, 32), dtype=np.int64)
    cal_q = np.zeros((2, 32, 32), dtype=np.int64)
    # set 0 near unity, set 1 large enough to saturate the output
    cal_i[0] = rng.integers(40000, 90000, (32, 32))
    cal_q[0] = rng.integers(-30000, 30000, (32, 32))
    cal_i[1] = rng.integers(-131072, 131072, (32, 32))
    cal_q[1] = rng.integers(-131072, 131072, (32, 32))
    cal_i[1, :, 0] = 131071
    cal_q[1, :, 0] = -131072
    cal_i[1, :, 31] = -131072
    cal_q[1, :, 31] = 131071
    return cal_i, cal_q


# READOUT STREAMS
def readout_states(rng, kind):
    if kind == "limits":
        h_i = np.where(rng.random(256) < 0.5, STATE_MAX, STATE_MIN)
        h_q = np.where(rng.random(256) < 0.5, STATE_MAX, STATE_MIN)
        return h_i.astype(np.int64), h_q.astype(np.int64)
    if kind == "flat":
        return np.full(256, STATE_MAX, dtype=np.int64), np.full(256, STATE_MIN, dtype=np.int64)
    if kind == "random":
        return rng.integers(STATE_MIN, STATE_MAX + 1, 256), rng.integers(STATE_MIN, STATE_MAX + 1, 256)
    h = smooth_channel(rng, rng.choice([0.3, 1.0, 3.0, 10.0]), rng.uniform(2e4, 1.3e5))
    return quantize(h, 18)


def write_readout(out, rng, coeffs, cal_i, cal_q):
    """Each lane gets a steady phase, a phase with gaps and a reset phase."""
    cover = dict(interp_hi=0, interp_lo=0, out_hi=0, out_lo=0, noest=0, rows=set(), sets=set())
    kinds = ["channel", "limits", "flat", "random"]
    sequence = 0
    lane_lines = {0: [], 1: []}
    lane_expect = {0: [], 1: []}
    for n in range(64):
        lane = n % 2
        al = (n * 37 + lane) % 256
        al = al - (al % 2) + lane
        index = n // 2
        phase = 0 if index < 10 else (1 if index < 30 else 2)
        noest = index in (3, 4, 13, 17, 18, 25)
        abort = index == 30
        stale = noest or index % 7 == 5
        set_index = (index + lane * 3) % 8
        calset = (index // 2) % 2
        num = int(rng.integers(0, 1 << 16))
        slot = sequence % 8
        sequence += 1
        gap = 0 if phase == 0 else (35 if index % 2 else 10)
        delay = 0 if phase != 1 else int(rng.integers(0, 700))
        if noest:
            h_i = h_q = np.zeros(256, dtype=np.int64)
        else:
            h_i, h_q = readout_states(rng, kinds[index % 4])
        in_range(h_i, 18)
        in_range(h_q, 18)
        o_i, o_q = fixed.interpolate(h_i, h_q, coeffs, set_index)
        antenna = al >> 3
        z_i, z_q = fixed.calibrate(o_i, o_q, cal_i[calset, antenna], cal_q[calset, antenna])
        words = link.output_block(num, al, stale, noest, set_index, calset, (z_i, z_q))[:514]

        if not noest:
            w, q = fixed.window(np.arange(512))
            tones = w[:, None] + np.arange(8)
            c_i = coeffs[0][set_index][q]
            c_q = coeffs[1][set_index][q]
            for acc in (np.sum(c_i * h_i[tones] - c_q * h_q[tones], axis=1),
                        np.sum(c_i * h_q[tones] + c_q * h_i[tones], axis=1)):
                r = fixed.rnd(acc, 15)
                cover["interp_hi"] += int(np.sum(r > STATE_MAX))
                cover["interp_lo"] += int(np.sum(r < STATE_MIN))
            group = np.arange(512) >> 4
            k_i = cal_i[calset, antenna][group]
            k_q = cal_q[calset, antenna][group]
            for p in (o_i * k_i - o_q * k_q, o_i * k_q + o_q * k_i):
                r = fixed.rnd(p, 18)
                cover["out_hi"] += int(np.sum(r > 32767))
                cover["out_lo"] += int(np.sum(r < -32768))
            cover["rows"].update(int(x) for x in q)
            cover["sets"].add(set_index)
        else:
            cover["noest"] += 1

        lines = ["%s %s %d %d %d %d %d %d %d %d %d" % (
            hex_word(al, 8), hex_word(num, 16), stale, noest, set_index, calset, slot,
            gap, delay, abort, phase)]
        if not noest:
            lines += [hex_word(fixed.pack(h_i[t], h_q[t], 18), 36) for t in range(256)]
        lane_lines[lane].append(lines)
        lane_expect[lane].append(words)

    for lane in (0, 1):
        with open(os.path.join(out, "rd%d_in.txt" % lane), "w") as handle:
            handle.write("%d\n" % len(lane_lines[lane]))
            for lines in lane_lines[lane]:
                handle.write("\n".join(lines) + "\n")
        with open(os.path.join(out, "rd%d_exp.txt" % lane), "w") as handle:
            for words in lane_expect[lane]:
                handle.write("\n".join(hex_word(w, 32) for w in words) + "\n")

    short = [k for k in ("interp_hi", "interp_lo", "out_hi", "out_lo", "noest") if cover[k] == 0]
    if short or len(cover["rows"]) != 16 or len(cover["sets"]) != 8:
        raise SystemExit("readout vectors miss %s, rows %d, sets %d"
                         % (short, len(cover["rows"]), len(cover["sets"])))
    return cover


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "dsp", "vectors"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    coeffs = tables.read_coeff_mem(COEFF_PATH)
    cal_i, cal_q = cal_tables(rng)
    in_range(cal_i, 18)
    in_range(cal_q, 18)
    with open(os.path.join(args.out, "cal.txt"), "w") as handle:
        for s in range(2):
            for antenna in range(32):
                for group in range(32):
                    handle.write("%s %s\n" % (hex_word(cal_i[s, antenna, group], 18),
                                              hex_word(cal_q[s, antenna, group], 18)))

    count = write_stats(args.out, rng)
    cover = write_readout(args.out, rng, coeffs, cal_i, cal_q)
    print("vectors: %d statistics blocks, 64 output blocks, saturation interp %d/%d output %d/%d"
          % (count, cover["interp_hi"], cover["interp_lo"], cover["out_hi"], cover["out_lo"]))


if __name__ == "__main__":
    main()
