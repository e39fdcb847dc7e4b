#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

# RTL BLOCKS
# An always_ff block has an asynchronous reset when its event list names a
# second edge, and a synchronous one when its first statement tests a reset.
EVENT = re.compile(r"\balways_ff\s*@\s*\(([^)]*)\)")
RESET_NAME = r"!?\s*(rst\w*|reset\w*)\s*\)"


def rtl_blocks(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    counts = collections.Counter()
    for match in EVENT.finditer(text):
        events = match.group(1)
        if re.search(r"\bor\b|,", events):
            counts["asynchronous"] += 1
            continue
        body = text[match.end():match.end() + 200]
        if re.match(r"\s*(begin\s*)?if\s*\(\s*" + RESET_NAME, body):
            counts["synchronous"] += 1
        else:
            counts["none"] += 1
    return counts


def rtl_table(root):
    paths = sorted(glob.glob(os.path.join(root, "*", "*.sv")))
    if not paths:
        sys.exit("reset_census: no RTL under %s" % root)
    total = collections.Counter()
    print("%-36s %6s %12s %11s %8s" % ("file", "blocks", "asynchronous", "synchronous", "no reset"))
    for path in paths:
        counts = rtl_blocks(path)
        blocks = sum(counts.values())
        if not blocks:
            continue
        total.update(counts)
        print("%-36s %6d %12d %11d %8d" % (os.path.relpath(path, os.path.dirname(root)), blocks,
                                           counts["asynchronous"], counts["synchronous"], counts["none"]))
    print("%-36s %6d %12d %11d %8d" % ("total", sum(total.values()), total["asynchronous"],
                                       total["synchronous"], total["none"]))


# NETLIST LOADS
# The LSR inputs that each copy of a domain reset reaches, as the reset
# check counts them.
def netlist_table(path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from reset_check import netlist_resets

    netlist, domains, problems = netlist_resets(path)
    if netlist is None or not domains:
        sys.exit("reset_census: %s" % "; ".join(problems or ["no domain reset found"]))
    print("%-50s %-9s %6s" % ("copy", "clock", "loads"))
    for reset, clock, _, copies, loads in domains:
        for cell in sorted(copies, key=lambda cell: copies[cell]):
            print("%-50s %-9s %6d" % (copies[cell], clock, len(loads[cell])))
        print("%-50s %-9s %6d" % (reset + " total", clock, sum(len(found) for found in loads.values())))
    for problem in problems:
        print("reset_census: %s" % problem, file=sys.stderr)
    return 1 if problems else 0


parser = argparse.ArgumentParser(description="Count resets in the RTL and the LSR loads of each reset copy.")
parser.add_argument("--rtl", help="RTL folder, one subfolder per unit group")
parser.add_argument("--netlist", help="synthesized JSON netlist")
args = parser.parse_args()
if not args.rtl and not args.netlist:
    parser.error("give --rtl, --netlist or both")
status = 0
if args.rtl:
    rtl_table(args.rtl)
if args.netlist:
    status = netlist_table(args.netlist)
sys.exit(status)
