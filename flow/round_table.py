#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CLOCKS = ["core_clk", "reg_clk", "rx_clk", "tx_clk"]
PASS = re.compile(r"Info:\s+iter=(\d+) wires=\d+ overused=(\d+) overuse=(\d+)")
PATH = re.compile(r"^\s+(\d+\.\d+)\s+\d+\s+\d+\s+(\d+\.\d+)\s+(\S+) \((\d+),(\d+)\) -> (\S+) \((\d+),(\d+)\)")


def overuse_by_pass(log):
    passes = {}
    with open(log) as handle:
        for line in handle:
            match = PASS.match(line)
            if match:
                passes[int(match.group(1))] = int(match.group(3))
    return passes


def fmax(report):
    with open(report) as handle:
        figures = json.load(handle)["fmax"]
    found = {}
    for net, entry in figures.items():
        for clock in CLOCKS:
            if net.endswith(clock):
                found[clock] = entry["achieved"]
    return found


def worst_path(census):
    with open(census) as handle:
        for line in handle:
            match = PATH.match(line)
            if match:
                return "%s ns (%s routing), %s (%s,%s) to %s (%s,%s)" % match.groups()
    return None


parser = argparse.ArgumentParser(description="Fmax, router2 overuse by pass and worst core path of routed seeds.")
parser.add_argument("seeds", nargs="+", help="seed folders of one round")
parser.add_argument("--passes", default="20,30", help="router2 passes to show")
parser.add_argument("--paths", action="store_true", help="add the worst core_clk path of each seed")
args = parser.parse_args()
shown = [int(number) for number in args.passes.split(",")]

header = ["Seed"] + ["`%s`" % clock for clock in CLOCKS] + ["overuse %d" % number for number in shown] + ["last pass"]
if args.paths:
    header.append("worst `core_clk` path")
print("| " + " | ".join(header) + " |")
print("|" + "---|" * len(header))
status = 0
for folder in args.seeds:
    seed = re.sub(r"^seed", "", os.path.basename(os.path.normpath(folder)))
    log = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(log):
        print("round_table: %s is missing" % log, file=sys.stderr)
        status = 1
        continue
    passes = overuse_by_pass(log)
    if not passes:
        print("round_table: %s has no router2 pass" % log, file=sys.stderr)
        status = 1
        continue
    report = os.path.join(folder, "report.json")
    figures = fmax(report) if os.path.exists(report) else {}
    row = [seed]
    row += ["%.1f" % figures[clock] if clock in figures else "not routed" if not figures else "missing"
            for clock in CLOCKS]
    row += [str(passes[number]) if number in passes else "-" for number in shown]
    last = max(passes)
    row.append("%d (%d)" % (last, passes[last]))
    if args.paths:
        census = os.path.join(folder, "census.txt")
        path = worst_path(census) if figures and os.path.exists(census) else None
        row.append(path or "-")
    print("| " + " | ".join(row) + " |")
sys.exit(status)
