#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Soundings that each full-length case must report, and whether it sends
# its pilots at the raw link rate.
CASES = {
    "full_sounding": (1, True),
    "full_two_soundings": (2, True),
    "full_spread": (2, False),
}

RAW_ONLY = {"ingest_us"}

# Figure, limit, whether it is a maximum or a minimum, and its source. A limit
# of None marks a figure that is reported against a nominal value only.
SPEC = "Channel buffer specification"
FIGURES = [
    ("ingest_us", 500.0, "max",
     SPEC + ", Rates and margins (a sounding within 0.5 ms)"),
    ("update{p}_busy_us", 355.0, "max",
     SPEC + ", Rates and margins (receive at the raw rate 355 us, update about 330 us)"),
    ("update{p}_busy_fraction", None, None,
     SPEC + ", Rates and margins (nominal 330 of 355 us at the raw rate)"),
    ("update{p}_cycles_per_block", 277.0, "max",
     SPEC + ", Readout bound (U = 277 cycles per AL at the raw rate)"),
    ("readout{p}_als_bounded", 1.0, "min",
     SPEC + ", Readout bound (definition of the readout cycles)"),
    ("readout{p}_mean_cycles", 67218.0 / 128.0, "max",
     SPEC + ", Readout bound (67,218 cycles per lane and sounding over 128 ALs)"),
    ("readout{p}_worst_cycles", 521.0, "max",
     SPEC + ", Readout bound (AL without a meeting)"),
    ("readout{p}_meetings", 3.0, "max",
     SPEC + ", Readout bound (meetings per lane and sounding)"),
    ("readout{p}_worst_meeting_cycles", 781.0, "max",
     SPEC + ", Readout bound (AL with a meeting)"),
    ("link_busy_us", 256 * 412 / 150.0 + 0.01, "max",
     SPEC + ", Rates and margins (transmit at the raw rate, 256 x 412 beats at 150 MHz)"),
    ("latency_us", 1000.0, "max",
     SPEC + ", Rates and margins (1 ms)"),
    ("report_latency_us", 1000.0, "max",
     SPEC + ", Quality report (the report inherits the 1 ms of the last output)"),
    ("report_after_last_us", None, None,
     SPEC + ", Quality report (one 260-word block, 208 beats, after AL 255)"),
]

LINE = re.compile(r"^RATE (\S+) ([0-9a-f]{4}) (\S+) (-?[0-9.]+)\s*(\S*)$")
END = re.compile(r"^RATE (\S+) end (\d+) soundings$")


def figure_names():
    names = []
    for pattern, limit, kind, source in FIGURES:
        lanes = (0, 1) if "{p}" in pattern else (None,)
        for lane in lanes:
            name = pattern.format(p=lane) if lane is not None else pattern
            names.append((name, limit, kind, source))
    return names


def parse(path):
    figures = {}
    ends = {}
    with open(path) as handle:
        for text in handle:
            text = text.rstrip("\n")
            match = LINE.match(text)
            if match:
                case, sounding, name, value, _ = match.groups()
                figures[(case, sounding, name)] = float(value)
                continue
            match = END.match(text)
            if match:
                ends[match.group(1)] = int(match.group(2))
            elif text.startswith("RATE ") and " skipped " not in text:
                raise ValueError("%s: unparsed line '%s'" % (path, text))
    return figures, ends


def main():
    parser = argparse.ArgumentParser(description="Table of the rates measured in the full-length runs.")
    parser.add_argument("logs", help="folder with one log per case")
    args = parser.parse_args()

    failures = []
    rows = []
    for case, (count, raw) in CASES.items():
        path = os.path.join(args.logs, case + ".log")
        if not os.path.isfile(path):
            failures.append("%s: no log" % case)
            continue
        try:
            figures, ends = parse(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        if ends.get(case) != count:
            failures.append("%s: %s soundings reported, %d expected" % (case, ends.get(case, "no"), count))
        soundings = sorted({key[1] for key in figures if key[0] == case})
        for sounding in soundings:
            for name, limit, kind, source in figure_names():
                value = figures.get((case, sounding, name))
                if value is None:
                    failures.append("%s %s: %s missing" % (case, sounding, name))
                    continue
                applies = limit is not None and (raw or name not in RAW_ONLY)
                verdict = "-"
                if applies:
                    good = value <= limit if kind == "max" else value >= limit
                    verdict = "met" if good else "MISSED"
                    if not good:
                        failures.append("%s %s: %s = %.3f, limit %.3f" % (case, sounding, name, value, limit))
                bound = ("%s %.3f" % ("<=" if kind == "max" else ">=", limit)) if applies else "-"
                rows.append((case, sounding, name, "%.3f" % value, bound, verdict, source))

    widths = [max(len(row[i]) for row in rows + [("case", "snd", "figure", "value", "limit", "state", "")])
              for i in range(6)]
    header = ("case", "snd", "figure", "value", "limit", "state")
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)) + "  source")
    for row in rows:
        print("  ".join(cell.ljust(w) for cell, w in zip(row[:6], widths)) + "  " + row[6])
    for failure in failures:
        print("rates: " + failure)
    print("rates: %d figures, %d failures" % (len(rows), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
