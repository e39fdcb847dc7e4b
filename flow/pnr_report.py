#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# Clocks that carry register paths and must appear in the timing report.
LOGIC_CLOCKS = ["core_clk", "reg_clk", "rx_clk", "tx_clk"]

RESOURCES = [
    ("TRELLIS_COMB", "LUT"),
    ("TRELLIS_FF", "FF"),
    ("TRELLIS_RAMW", "RAM write"),
    ("DP16KD", "EBR"),
    ("MULT18X18D", "MULT18"),
    ("ALU54B", "ALU54"),
    ("TRELLIS_IO", "I/O"),
    ("IOLOGIC", "IOLOGIC"),
    ("SIOLOGIC", "SIOLOGIC"),
    ("EHXPLLL", "PLL"),
    ("ECLKSYNCB", "ECLKSYNCB"),
    ("CLKDIVF", "CLKDIVF"),
    ("DCCA", "DCCA"),
]


def clock_name(net):
    # Global promotion renames a clock net, and a clock from a pad keeps the
    # name of the pad buffer output.
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def lpf_clocks(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    clocks = {}
    for match in re.finditer(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ', text, re.I):
        clocks[match.group(1)] = float(match.group(2))
    return clocks


def log_constraints(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    applied = set(re.findall(r"constraining clock net '([^']+)'", text))
    derived = set(re.findall(r"Derived frequency constraint of [\d.]+ MHz for net (\S+)", text))
    errors = re.findall(r"^ERROR: .*$", text, re.M)
    pattern = r"Overriding derived constraint of ([\d.]+) MHz on net (\S+) with user-specified constraint of ([\d.]+) MHz"
    for derived_value, net, user_value in re.findall(pattern, text):
        if abs(float(derived_value) - float(user_value)) > 0.05:
            errors.append(f"{net}: derived and constrained frequencies differ, {derived_value} and {user_value} MHz")
    hold = re.findall(r"^.*Hold/min time violation.*$", text, re.M)

    # The PLL site follows the dedicated reference input and cannot be set in
    # the constraint file, so its placement is checked here.
    plls = re.findall(r"placed PLL '([^']+)' at bel '([^']+)'", text)
    if len(plls) != 1:
        errors.append(f"{len(plls)} PLL placements reported, expected 1")
    for cell, bel in plls:
        if not bel.endswith("EHXPLL_UR"):
            errors.append(f"PLL {cell} placed at {bel}, not in the upper-right corner")
    return applied, derived, errors, hold


# ONE RUN
def summarize(report_path, lpf, log, pack_only):
    problems = []
    lines = []
    if not os.path.exists(report_path):
        return [f"report {report_path} is missing"], lines, {}
    with open(report_path) as handle:
        report = json.load(handle)
    if "utilization" not in report:
        problems.append("report has no utilization section")
    if not pack_only and "fmax" not in report:
        problems.append("report has no fmax section")

    utilization = report.get("utilization", {})
    lines.append(f"{'resource':12} {'used':>7} {'available':>10} {'share':>6}")
    for cell, name in RESOURCES:
        entry = utilization.get(cell)
        if entry is None:
            problems.append(f"utilization has no {cell} entry")
            continue
        used, available = entry["used"], entry["available"]
        share = 100.0 * used / available if available else 0.0
        lines.append(f"{name:12} {used:7d} {available:10d} {share:5.1f}%")
        if used > available:
            problems.append(f"{name}: {used} used, {available} available")

    constraints = lpf_clocks(lpf) if lpf else {}
    applied, derived, errors, hold = log_constraints(log) if log else (set(), set(), [], [])
    if log is None:
        problems.append("no nextpnr log given")
    for line in errors:
        problems.append(f"nextpnr: {line}")
    for name in sorted(constraints):
        if name not in applied:
            problems.append(f"FREQUENCY on {name} was not applied to any net")

    fmax = {clock_name(net): value for net, value in report.get("fmax", {}).items()}
    results = {}
    if not pack_only:
        lines.append("")
        lines.append(f"{'clock':24} {'target':>8} {'achieved':>9}  result")
        for clock in sorted(fmax):
            target = fmax[clock]["constraint"]
            achieved = fmax[clock]["achieved"]
            results[clock] = (target, achieved)
            verdict = "met" if achieved >= target else "MISSED"
            lines.append(f"{clock:24} {target:8.1f} {achieved:9.1f}  {verdict}")
            if achieved < target:
                problems.append(f"clock {clock} missed, {achieved:.1f} MHz against {target:.1f} MHz")
            if clock not in applied and clock not in derived:
                problems.append(f"clock {clock} has no constraint of its own")
        for clock in LOGIC_CLOCKS:
            if clock not in fmax:
                problems.append(f"clock {clock} is missing from the timing report")
        for clock in sorted((applied | derived) - set(fmax)):
            lines.append(f"{clock:24} constrained, no register-to-register path")
        for line in hold:
            problems.append(f"nextpnr: {line.strip()}")
        crossing_lines, crossing_problems = crossings(report, fmax)
        lines.extend(crossing_lines)
        problems.extend(crossing_problems)
    return problems, lines, results


# CLOCK CROSSINGS
# nextpnr reports the longest path between every pair of clocks but checks
# none of them. Each must stay within the period of the faster clock of the
# pair, which bounds the skew between the bits of a gray pointer.
def crossings(report, fmax):
    lines = ["", f"{'crossing':40} {'delay':>7} {'bound':>7}  result"]
    problems = []
    for path in report.get("critical_paths", []):
        source = path["from"].split()[-1]
        target = path["to"].split()[-1]
        if source == target or "<async>" in (source, target):
            continue
        source, target = clock_name(source), clock_name(target)
        delay = sum(step.get("delay", 0.0) for step in path["path"])
        periods = [1000.0 / fmax[clock]["constraint"] for clock in (source, target) if clock in fmax]
        if len(periods) != 2:
            problems.append(f"crossing {source} -> {target} has an unconstrained clock")
            continue
        bound = min(periods)
        verdict = "met" if delay <= bound else "MISSED"
        lines.append(f"{source + ' -> ' + target:40} {delay:7.2f} {bound:7.2f}  {verdict}")
        if delay > bound:
            problems.append(f"crossing {source} -> {target} takes {delay:.2f} ns, bound {bound:.2f} ns")
    return lines, problems


# The crossing, reset and input delay checks of each seed write their tables
# and verdicts beside the report.
def check_result(path, name):
    if not os.path.exists(path):
        return [f"{name.replace('_', ' ')} {path} is missing"]
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != f"{name}: passed":
        return [f"{name.replace('_', ' ')} failed, {path}"]
    return []


# SEEDS SIDE BY SIDE
def seed_rows(folders, lpf):
    rows = []
    clocks = set()
    for folder in folders:
        seed = os.path.basename(folder.rstrip("/")).replace("seed", "")
        report_path = os.path.join(folder, "report.json")
        log = os.path.join(folder, "nextpnr.log")
        problems, _, results = summarize(report_path, lpf, log if os.path.exists(log) else None, False)
        problems.extend(check_result(os.path.join(folder, "crossings.txt"), "crossing_check"))
        problems.extend(check_result(os.path.join(folder, "resets.txt"), "reset_check"))
        problems.extend(check_result(os.path.join(folder, "delays.txt"), "delay_check"))
        clocks.update(results)
        rows.append((seed, problems, results))
    return rows, clocks


def print_rows(rows, clocks):
    for seed, problems, results in rows:
        cells = []
        for clock in clocks:
            if clock in results:
                cells.append(f"{results[clock][1]:12.1f}")
            else:
                cells.append(f"{'-':>12}")
        print(f"{seed:5} " + "  ".join(cells) + ("  met" if not problems else "  FAILED"))
        for problem in problems:
            print(f"      {problem}")


# The release seeds decide the result. The spread seeds run on the same
# netlist to show how far closure depends on the seed, and a given number of
# them must meet. A bar is a figure that the release aims at on the committed
# and release seeds, reported and not part of the result.
def compare(folders, lpf, spread=(), spread_needed=0, bars=()):
    rows, clocks = seed_rows(folders, lpf)
    spread_rows, spread_clocks = seed_rows(spread, lpf)
    clocks = sorted(clocks | spread_clocks)
    print("seed  " + "  ".join(f"{clock:>12}" for clock in clocks) + "  result")
    print_rows(rows, clocks)
    if spread_rows:
        print("spread seeds")
        print_rows(spread_rows, clocks)
    committed = not rows[0][1]
    others = sum(1 for row in rows[1:] if not row[1])
    print(f"committed seed {'met' if committed else 'FAILED'}, {others} of {len(rows) - 1} other seeds met")
    status = 0 if committed and others >= 1 else 1
    for clock, target in bars:
        reached = [row[0] for row in rows if clock in row[2] and row[2][clock][1] >= target]
        print(f"bar {clock} {target:.1f} MHz: reached on {len(reached)} of {len(rows)} seeds"
              + (f" ({', '.join(reached)})" if reached else ""))
    if spread_rows:
        met = sum(1 for row in spread_rows if not row[1])
        enough = met >= spread_needed
        print(f"spread seeds {'met' if enough else 'FAILED'}: {met} of {len(spread_rows)} met, {spread_needed} needed")
        if not enough:
            status = 1
    return status


def parse_bar(text):
    clock, _, target = text.partition("=")
    try:
        return clock, float(target)
    except ValueError:
        raise argparse.ArgumentTypeError(f"a bar is CLOCK=MHZ, not {text}")


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr report and check it.")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--lpf")
    parser.add_argument("--log")
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--compare", nargs="+", metavar="FOLDER")
    parser.add_argument("--spread", nargs="+", default=[], metavar="FOLDER")
    parser.add_argument("--spread-needed", type=int, default=0)
    parser.add_argument("--bar", type=parse_bar, action="append", default=[], metavar="CLOCK=MHZ")
    args = parser.parse_args()

    if args.spread and not args.compare:
        parser.error("--spread needs --compare")
    if args.spread_needed > len(args.spread):
        parser.error("--spread-needed is larger than the number of spread seeds")
    if args.compare:
        return compare(args.compare, args.lpf, args.spread, args.spread_needed, args.bar)
    if not args.report:
        parser.error("a report is needed")
    problems, lines, _ = summarize(args.report, args.lpf, args.log, args.pack_only)
    for line in lines:
        print(line)
    for problem in problems:
        print(f"pnr_report: {problem}", file=sys.stderr)
    if problems:
        print(f"pnr_report: FAILED with {len(problems)} problems", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
