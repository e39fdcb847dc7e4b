#!/usr/bin/env python3
"""Runs the cases from the pins at chosen points of their input ranges."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402
from make_cases import Ambiguous  # noqa: E402


class ScriptedRandom:
    """Stands in for the case's random source and returns the chosen values
    in the order the case asks for them. A value outside the range the case
    asks with is refused, so a point never leaves the case's own range."""

    def __init__(self, values):
        self.values = list(values)
        self.asked = []

    def randint(self, low, high):
        if not self.values:
            raise ValueError("case asked for more values than the point gives")
        value = self.values.pop(0)
        if not low <= value <= high:
            raise ValueError("value %d outside the case's range %d to %d" % (value, low, high))
        self.asked.append((low, high, value))
        return value


# POINTS
# Each point lists the values in the order the case draws them.
def crc_points():
    points = []
    for bad, pattern in ((2, "low"), (12, "high"), (2, "high"), (12, "low"), (3, "mixed"),
                         (5, "low"), (7, "mixed"), (9, "high"), (11, "mixed")):
        if pattern == "low":
            idles = [300] * bad
        elif pattern == "high":
            idles = [400] * bad
        else:
            idles = [300 + (37 * al) % 101 for al in range(bad)]
        points.append(("k%d_%s" % (bad, pattern), [bad] + idles, {}))
    return points


def late_take_points():
    return [("d%d_m%d" % (delay, m), [delay, m], {})
            for delay, m in ((1000, 2), (1010, 6), (1000, 6), (1010, 2), (1005, 3),
                             (1003, 4), (1007, 5), (1000, 4), (1010, 3))]


def tx_reset_points():
    return [("n%d_a%d_r%d" % (blocks, asserted, released), [blocks, asserted, released], {})
            for blocks, asserted, released in ((8, 500, 1100), (30, 650, 1200), (8, 650, 1200),
                                               (30, 500, 1100), (19, 575, 1150), (12, 620, 1180),
                                               (25, 520, 1120), (8, 500, 1200), (30, 650, 1100))]


def link_alarm_points():
    return [("h%d_%d_%d" % holds, list(holds), {})
            for holds in ((0, 0, 0), (25, 25, 25), (0, 25, 0), (25, 0, 25), (0, 0, 25),
                          (25, 0, 0), (0, 25, 25), (12, 7, 3), (3, 18, 11))]


def last_group_points():
    # Bits before the block's end where the link stops, 1 to 16 covering
    # every bit of the last group, for the output block and for the report.
    points = []
    for hold, al, block_end, report_end in ((400, 150, 1, 1), (30000, 230, 16, 16),
                                            (400, 230, 4, 12), (30000, 150, 12, 4),
                                            (2000, 190, 7, 7), (15000, 170, 2, 15),
                                            (800, 210, 10, 2), (5000, 160, 15, 10),
                                            (25000, 222, 5, 9)):
        points.append(("h%d_al%d_b%d_r%d" % (hold, al, block_end, report_end), [hold, al],
                       {"block_end": block_end, "report_end": report_end}))
    return points


def case_tx_reset_last_group(case, block_end, report_end):
    """The committed case with the stop point in the last group as a choice."""
    number = 0x3A00
    case.sounding(number, range(256))
    case.reset_in_block(case.random.randint(400, 30000), number, case.random.randint(150, 230),
                        16 * make_cases.OUTPUT_GROUPS - block_end - make_cases.CUT_LEAD_BITS)
    case.reset_in_block(11600, number, None,
                        16 * make_cases.REPORT_GROUPS - report_end - make_cases.CUT_LEAD_BITS)
    case.lost_read()
    case.sent_read()


def past_end_points():
    # Stops just after the block's end and the report's end, where the sent
    # event races the flush. The cut check misses here by design, and only
    # the CORE_LOST and TX_SENT reads judge the point.
    return [("h2000_al190_after%d" % after, [2000, 190], {"block_end": -after, "report_end": -after})
            for after in (2, 6, 10, 14, 18, 26, 34)]


def held_reset_points():
    # Reset times from the first sounding's block: before the second opens
    # (800), while the second's AL 255 block waits in the dispatcher (1100,
    # 1200) and after it reached its lane (1400). Only the first keeps the
    # second sounding's watch. The first sounding's AL 255 leaves late at
    # about 1355 us, so the last reset finds it counted already.
    return [("at%d_h%d" % (at, hold), [], {"at": at, "hold": hold, "counted": counted})
            for at, hold, counted in ((800, 2000, 1), (1100, 2000, 0), (1200, 20000, 0),
                                      (1400, 2000, 1))]


def case_deadline_held_reset(case, at, hold, counted):
    """deadline_late_take with a held transmit reset at a chosen time."""
    make_cases.settle_alarms(case)
    case.config("INGEST_WINDOW", 650)
    number = 0x3800
    first = case.now
    case.block(number, 0, first=True)
    if at < 1000:
        case.wait_us(int(first + at - make_cases.SPI_FRAME_US - case.now))
        case.tx_reset_held(hold)
    case.wait_us(int(first + 1000 - case.now) + 1)
    for al in range(4):
        case.block(number + 1, al, first=(al == 0))
    case.block(number + 1, 255, stall=True)
    taken = case.now
    if at >= 1000:
        case.wait_us(int(first + at - make_cases.SPI_FRAME_US - case.now))
        case.tx_reset_held(hold)
    for sounding, start in ((number, first), (number + 1, taken)):
        index = max(i for i, block in enumerate(case.model.outputs)
                    if (block.number, block.al) == (sounding, 255))
        print("%s: %04x AL 255 leaves about %.0f us after its take, %.0f us after time 0"
              % (case.name, sounding, case.link_end[index] - start, case.link_end[index] - first),
              file=sys.stderr)
    case.drain()
    case.spi_read("CORE_DEADLINE", counted)
    case.alarm_read(make_cases.ALARM_DEADLINE if counted else 0, make_cases.ALARM_DEADLINE)


def multi_reset_points():
    # Held transmit resets at chosen times of the readout, then a cut in the
    # last group of a later block and in the report.
    return [("t%s_h%s" % ("_".join(str(t) for t in times), "_".join(str(h) for h in holds)), [],
             {"times": times, "holds": holds})
            for times, holds in (((370, 440, 510), (400, 30000, 5000)),
                                 ((380, 460, 540), (30000, 400, 12000)),
                                 ((400, 450, 500), (1000, 1000, 1000)))]


def case_tx_reset_multi(case, times, holds):
    number = 0x3A00
    start = case.now
    case.sounding(number, range(256))
    for time, hold in zip(times, holds):
        wait = start + time - case.now
        if wait > 1:
            case.wait_us(int(wait))
        case.tx_reset_held(hold)
    case.reset_in_block(2000, number, 225,
                        16 * make_cases.OUTPUT_GROUPS - make_cases.CUT_BEFORE_END_BITS
                        - make_cases.CUT_LEAD_BITS)
    case.reset_in_block(11600, number, None,
                        16 * make_cases.REPORT_GROUPS - make_cases.CUT_BEFORE_END_BITS
                        - make_cases.CUT_LEAD_BITS)
    case.lost_read()
    case.sent_read()


class RecordedRandom:
    def __init__(self, seed):
        import random
        self.source = random.Random(seed)
        self.values = []

    def randint(self, low, high):
        value = self.source.randint(low, high)
        self.values.append(value)
        return value


def committed_point(base, options=None):
    """The point that the committed case draws, written again through the
    scripted source and compared with tests/cases."""
    function, seed = make_cases.CASES[base]
    if make_cases.COEFFS is None:
        make_cases.COEFFS = make_cases.buffer.tables.interp_coeffs()
    case = make_cases.Case(base, seed)
    case.random = RecordedRandom(seed)
    function(case)
    return ("committed", case.random.values, options or {})


# A section may fail only with its expected miss, as a listed miss does in
# tb/top/run, and then reads MISS.
EXPECTED_MISSES = {"4p": r"the transmit reset did not stop the output link inside"}

SECTIONS = {
    "1": ("crc_error_next_block", make_cases.case_crc_error_next_block,
          lambda: [committed_point("crc_error_next_block")] + crc_points()),
    "2a": ("deadline_late_take", make_cases.case_deadline_late_take,
           lambda: [committed_point("deadline_late_take")] + late_take_points()),
    "2b": ("deadline_tx_reset", make_cases.case_deadline_tx_reset,
           lambda: [committed_point("deadline_tx_reset")] + tx_reset_points()),
    "3": ("core_reset_rx_reset_link_alarm", make_cases.case_core_reset_rx_reset_link_alarm,
          lambda: [committed_point("core_reset_rx_reset_link_alarm")] + link_alarm_points()),
    "4": ("tx_reset_last_group", case_tx_reset_last_group,
          lambda: [committed_point("tx_reset_last_group",
                                   {"block_end": make_cases.CUT_BEFORE_END_BITS,
                                    "report_end": make_cases.CUT_BEFORE_END_BITS})]
          + last_group_points()),
    "2c": ("deadline_held_reset", case_deadline_held_reset, held_reset_points),
    "4p": ("tx_reset_last_group", case_tx_reset_last_group, past_end_points),
    "4m": ("tx_reset_multi", case_tx_reset_multi, multi_reset_points),
}


# WRITING
def write_point(section, label, values, options, folder):
    base, function, _ = SECTIONS[section]
    name = "%s__%s" % (base, label)
    seed = make_cases.CASES.get(base, (None, 60))[1]
    if make_cases.COEFFS is None:
        make_cases.COEFFS = make_cases.buffer.tables.interp_coeffs()
    case = make_cases.Case(name, seed)
    case.random = ScriptedRandom(values)
    function(case, **options)
    if case.random.values:
        raise ValueError("case left %d values unused" % len(case.random.values))
    stimulus, expected = case.finish()
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    for filename, text in (("stimulus.txt", stimulus), ("expected.txt", expected)):
        with open(os.path.join(path, filename), "w") as handle:
            handle.write(text)
    return name, path


# RUNNING
# The verdict follows tb/top/run: exit 0, no design assertion, and the PASS line.
def defaults(name):
    checksum = int(subprocess.run(["cksum"], input=name.encode(), capture_output=True,
                                  check=True).stdout.split()[0])
    sign = 1 if (checksum // 1000) % 2 == 0 else -1
    return ["+ppm=%d" % (sign * (150 + checksum % 151)), "+seed=%d" % (checksum % 100000)]


def run_point(binary, name, path, logs, timeout, clock=None, expected=None):
    # A plusarg given twice takes its first value, so a chosen clock goes first.
    log = os.path.join(logs, name + ".log")
    chosen = []
    if clock is not None:
        log = os.path.join(logs, "%s.ppm%d_seed%d.log" % ((name,) + clock))
        chosen = ["+ppm=%d" % clock[0], "+seed=%d" % clock[1]]
    try:
        with open(log, "w") as handle:
            result = subprocess.run([binary, "+case=" + path] + chosen + defaults(name), stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        return "FAIL", ["time-out after %d s" % timeout], log
    with open(log, errors="replace") as handle:
        text = handle.read().splitlines()
    design_error = any(re.search(r"%Error: .*Assertion failed", line)
                       and "in tb_top.finish_run" not in line for line in text)
    passed = result == 0 and not design_error and ("PASS tb_top %s" % name) in text
    lines = [line for line in text
             if re.match(r"^(MISS|RESULT|%Error|%Fatal)", line) or "Assertion failed" in line]
    misses = [line for line in text if line.startswith("MISS")]
    if (not passed and expected and not design_error and misses
            and all(re.search(expected, line) for line in misses)
            and re.search(r"^FAIL tb_top %s: [0-9]+ misses$" % re.escape(name), "\n".join(text),
                          re.M)):
        return "MISS", misses[:25], log
    return ("PASS" if passed else "FAIL"), lines[:25], log


def main():
    parser = argparse.ArgumentParser(description="Run the cases from the pins across their ranges.")
    parser.add_argument("--section", action="append", choices=sorted(SECTIONS))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "probe_ranges"))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("TB_JOBS", "1")))
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--write-only", action="store_true")
    parser.add_argument("--committed-only", action="store_true",
                        help="only the points that the committed cases draw")
    parser.add_argument("--clock", action="append", default=[], metavar="PPM:SEED",
                        help="run every point with this pilot clock offset and seed as well")
    args = parser.parse_args()

    binary = os.path.join(os.environ.get("TB_TOP_BUILD", os.path.join(ROOT, "build", "tb_top")),
                          "fast", "obj", "Vtb_top")
    if not args.write_only and not os.access(binary, os.X_OK):
        print("probe: %s is missing, run tb/top/run --build-only first" % binary, file=sys.stderr)
        sys.exit(1)
    cases = os.path.join(args.out, "cases")
    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)

    # WRITE
    written, results = [], {}
    for section in args.section or list(SECTIONS):
        for label, values, options in SECTIONS[section][2]():
            if args.committed_only and label != "committed":
                continue
            name = "%s__%s" % (SECTIONS[section][0], label)
            try:
                point = write_point(section, label, values, options, cases)
                if label == "committed":
                    for filename in ("stimulus.txt", "expected.txt"):
                        if not make_cases.same_file(
                                os.path.join(cases, name, filename),
                                os.path.join(make_cases.CASES_DIR, SECTIONS[section][0], filename)):
                            raise ValueError("the committed point differs from tests/cases in "
                                             + filename)
                written.append((section,) + point)
            except (Ambiguous, make_cases.buffer.ModelError, ValueError) as error:
                results[name] = (section, "NOCASE", ["%s: %s" % (type(error).__name__, error)], "")
            except Exception:
                results[name] = (section, "NOCASE", traceback.format_exc().splitlines()[-3:], "")
    if args.write_only:
        for section, name, path in written:
            print("wrote %s" % path)
        for name, (section, verdict, lines, log) in sorted(results.items()):
            print("%-6s %s %s" % (verdict, name, " ".join(lines)))
        sys.exit(1 if results else 0)

    # RUN
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        clocks = [None] + [tuple(int(v) for v in text.split(":")) for text in args.clock]
        futures = {pool.submit(run_point, binary, name, path, logs, args.timeout, clock,
                               EXPECTED_MISSES.get(section)):
                   (section, name, clock)
                   for section, name, path in written for clock in clocks}
        for future in concurrent.futures.as_completed(futures):
            section, name, clock = futures[future]
            verdict, lines, log = future.result()
            if clock is not None:
                name = "%s ppm %d seed %d" % ((name,) + clock)
            results[name] = (section, verdict, lines, log)

    # REPORT
    status = 0
    for section in args.section or list(SECTIONS):
        names = sorted(n for n, r in results.items() if r[0] == section)
        passed = sum(1 for n in names if results[n][1] == "PASS")
        listed = sum(1 for n in names if results[n][1] == "MISS")
        print("== section %s: %d of %d pass, %d with only the expected miss"
              % (section, passed, len(names), listed))
        for name in names:
            _, verdict, lines, log = results[name]
            print("%-6s %s" % (verdict, name))
            if verdict != "PASS":
                status = status or verdict != "MISS"
                for line in lines:
                    print("         " + line)
    sys.exit(1 if status else 0)


if __name__ == "__main__":
    main()
