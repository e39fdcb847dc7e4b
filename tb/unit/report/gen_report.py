#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chbuf_model import link  # noqa: E402

SETS = 3
ROWS = 128
LAYERS_PER_LANE = 4
REPORT_WORDS = 260
ENTRY_MASK = (1 << 36) - 1

# Sounding number and set of each report, in the order the testbench sends them
REPORTS = [(0x0000, 0), (0xFFFF, 1), (0x8001, 2), (0x1234, 0), (0x00FF, 2), (0x7FFE, 1),
           (0x4321, 1), (0x0002, 0)]

# Each exponent boundary and both ends of the range
EDGES = [0, 1, (1 << 36) - 1, 1 << 35]
for step in range(6):
    bound = 1 << (13 + 4 * step)
    EDGES += [bound - 1, bound, bound + 1]


def floating_code(x):
    exponent = 0
    while exponent < 6 and x >= 1 << (13 + 4 * exponent):
        exponent += 1
    return (exponent << 13) | (x >> (4 * exponent))


def check_code(x):
    code = floating_code(x)
    exponent, mantissa = code >> 13, code & 0x1FFF
    assert mantissa << (4 * exponent) <= x < (mantissa + 1) << (4 * exponent)
    assert exponent == 0 or x >= 1 << (9 + 4 * exponent)


def report_block(num, entry, count):
    """entry(lane, j, row) and count(lane, j) of the report's set."""
    words = [((num & 0xFFFF) << 16) | 1]
    for p in range(256):
        layer, subband, kind = p >> 5, (p >> 1) & 15, p & 1
        lane, j = layer % 2, layer >> 1
        row = 32 * j + 2 * subband + kind
        words.append((layer << 27) | (subband << 23) | (kind << 22) | (count(lane, j) << 16)
                     | floating_code(entry(lane, row)))
    words.append(link.crc32_words(words))
    return words + [0] * (REPORT_WORDS - len(words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    for x in EDGES:
        check_code(x)

    entries = {}
    for lane in range(2):
        for s in range(SETS):
            for row in range(ROWS):
                if rng.random() < 0.25:
                    value = rng.choice(EDGES)
                else:
                    value = rng.getrandbits(rng.randint(1, 36))
                check_code(value)
                entries[lane, s, row] = value & ENTRY_MASK
    counts = {}
    for lane in range(2):
        for s in range(SETS):
            for j in range(LAYERS_PER_LANE):
                counts[lane, s, j] = rng.choice([0, 32, rng.randint(1, 31)])

    with open(os.path.join(args.out, "entries.hex"), "w") as handle:
        for lane in range(2):
            for s in range(SETS):
                for row in range(ROWS):
                    handle.write("%09x\n" % entries[lane, s, row])
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        for lane in range(2):
            for s in range(SETS):
                for j in range(LAYERS_PER_LANE):
                    handle.write("%02x\n" % counts[lane, s, j])
    with open(os.path.join(args.out, "reports.hex"), "w") as handle:
        for num, s in REPORTS:
            handle.write("%08x\n%08x\n" % (num, s))
            words = report_block(num, lambda lane, row: entries[lane, s, row],
                                 lambda lane, j: counts[lane, s, j])
            assert link.crc_residue_ok(words[:258])
            for word in words:
                handle.write("%08x\n" % word)
    print("gen_report: %d reports, %d entries" % (len(REPORTS), len(entries)))


if __name__ == "__main__":
    main()
