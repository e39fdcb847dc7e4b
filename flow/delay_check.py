#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

PILOT_LANES = ["pl_data[%d]" % lane for lane in range(10)] + ["pl_frame"]

# nextpnr-ecp5 writes DEL_MODE ECLK_CENTERED into the IOLOGIC as the delay
# code 11. A numeric DEL_VALUE replaces that code, and USER_DEFINED or a
# missing DELAYG leaves 0.
ECLK_CENTERED_CODE = 11
EXPECTED = {"MODE": "IDDRXN", "DELAY.OUTDEL": "DISABLED"}


# DUMP
def load(path):
    cells = {}
    settings = {}
    pads = {}
    unparsed = []
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "C" and len(fields) == 5:
                cells[fields[1]] = fields[2]
            elif fields[0] == "S" and len(fields) >= 3 and all("=" in pair for pair in fields[2:]):
                settings.setdefault(fields[1], {}).update(pair.split("=", 1) for pair in fields[2:])
            elif fields[0] == "N" and len(fields) == 7:
                if fields[5] == "PADDI":
                    pads.setdefault(fields[4], []).append(fields[2])
            elif fields[0] != "P":
                unparsed.append("line %d: %s" % (number, line.rstrip("\n")[:120]))
    return cells, settings, pads, unparsed


def pad_port(cell):
    return re.sub(r"\$tr_io$", "", cell)


def delay_code(text):
    # The Python API gives every integer setting as its bit string, MSB first.
    if text is None or not re.fullmatch(r"[01]{7,32}", text):
        return None
    return int(text, 2)


# CHECK
def check(path):
    cells, settings, pads, problems = load(path)
    lines = ["%-12s %-28s %-8s %6s %-10s  %s" % ("lane", "input cell", "mode", "delay", "outdel", "result")]

    found = {}
    for iologic, drivers in pads.items():
        if cells.get(iologic) not in ("IOLOGIC", "SIOLOGIC"):
            continue
        for driver in drivers:
            if cells.get(driver) != "TRELLIS_IO":
                problems.append("%s takes PADDI from %s, which is no I/O cell" % (iologic, driver))
                continue
            found.setdefault(pad_port(driver), []).append(iologic)

    for lane in PILOT_LANES:
        cells_found = found.get(lane, [])
        if len(cells_found) != 1:
            problems.append("%s: %d input cells found, expected 1" % (lane, len(cells_found)))
            lines.append("%-12s %-28s %-8s %6s %-10s  %s" % (lane, "-", "-", "-", "-", "MISSING"))
            continue
        iologic = cells_found[0]
        setting = settings.get(iologic, {})
        code = delay_code(setting.get("DELAY.DEL_VALUE"))
        faults = []
        if code is None:
            faults.append("delay setting %r is not a delay code" % setting.get("DELAY.DEL_VALUE"))
        elif code != ECLK_CENTERED_CODE:
            faults.append("delay code %d, ECLK_CENTERED is %d" % (code, ECLK_CENTERED_CODE))
        for key, value in EXPECTED.items():
            if setting.get(key) != value:
                faults.append("%s is %s, expected %s" % (key, setting.get(key, "missing"), value))
        problems.extend("%s (%s): %s" % (lane, iologic, fault) for fault in faults)
        lines.append("%-12s %-28s %-8s %6s %-10s  %s" % (
            lane, iologic, setting.get("MODE", "-"), "-" if code is None else code,
            setting.get("DELAY.OUTDEL", "-"), "FAILED" if faults else "met"))
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Check the input delay of every pilot lane in a routed design.")
    parser.add_argument("dump", help="timing dump of the post-route script")
    args = parser.parse_args()

    try:
        lines, problems = check(args.dump)
    except (OSError, EOFError, UnicodeDecodeError) as error:
        lines, problems = [], ["cannot read %s: %s" % (args.dump, error)]
    for line in lines:
        print(line)
    sys.stdout.flush()
    for problem in problems:
        print("delay_check: %s" % problem, file=sys.stderr)
    if problems:
        print("delay_check: FAILED with %d problems" % len(problems), file=sys.stderr)
        return 1
    print("delay_check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
