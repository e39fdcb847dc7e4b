"""Summarize router2 congestion heatmaps: hottest tiles and the nets and units on them."""

import argparse
import collections
import glob
import os
import re
import signal
import sys

# A reader that stops early, such as head, ends the listing quietly
signal.signal(signal.SIGPIPE, signal.SIG_DFL)


def read_grid(path):
    grid = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.strip().rstrip(",").split(",")
            try:
                grid.append([int(field) for field in fields])
            except ValueError:
                sys.exit("congestion: %s line %d is not a row of counts" % (path, number))
    if not grid:
        sys.exit("congestion: %s is empty" % path)
    return grid


def read_nets(path):
    nets = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name, _, count = line.strip().rpartition(",")
            if not name or not count.isdigit():
                sys.exit("congestion: %s line %d is not 'net,count'" % (path, number))
            nets.append((int(count), name))
    return nets


def unit(name):
    # Group a net by the first two levels of its hierarchy. The index of a
    # generate block such as g_lane[1] is kept, because the lanes sit apart.
    parts = []
    for part in re.sub(r"_TRELLIS_.*|_LUT4_.*", "", name).split("."):
        parts.append(part if re.fullmatch(r"g_\w+\[\d+\]", part) else re.sub(r"\[.*", "", part))
    return ".".join(parts[:2]) if len(parts) > 1 else parts[0]


parser = argparse.ArgumentParser()
parser.add_argument("prefix", help="the --router2-heatmap prefix of a run")
parser.add_argument("--iteration", type=int, help="default: the last one written")
parser.add_argument("--top", type=int, default=12)
parser.add_argument("--netlist", help="synthesized JSON netlist, to split the overuse by the pins that each net drives")
args = parser.parse_args()

pattern = re.compile(re.escape(os.path.basename(args.prefix)) + r"_congestion_by_coordinate_(\d+)\.csv$")
found = {}
for path in glob.glob(args.prefix + "_congestion_by_coordinate_*.csv"):
    match = pattern.search(os.path.basename(path))
    if match:
        found[int(match.group(1))] = path
if not found:
    sys.exit("congestion: no heatmap under %s" % args.prefix)
iteration = args.iteration if args.iteration is not None else max(found)
if iteration not in found:
    sys.exit("congestion: no heatmap of iteration %d" % iteration)

# The file has one line per column x and one count per row y
grid = read_grid(found[iteration])
tiles = sorted(((count, x, y) for x, line in enumerate(grid) for y, count in enumerate(line) if count),
               reverse=True)
nets = read_nets(args.prefix + "_congestion_by_net_%d.csv" % iteration)

print("iteration %d: %d overused wires on %d tiles, %d nets" % (
    iteration, sum(count for count, _, _ in tiles), len(tiles), len(nets)))
print("hottest tiles (x, y: overuse)")
for count, x, y in tiles[:args.top]:
    print("  %3d, %3d: %d" % (x, y, count))
if tiles:
    top = tiles[:args.top]
    print("bounding box of those: x %d to %d, y %d to %d" % (
        min(t[1] for t in top), max(t[1] for t in top), min(t[2] for t in top), max(t[2] for t in top)))
print("units of the overused nets (nets, overuse)")
units = collections.defaultdict(lambda: [0, 0])
for count, name in nets:
    units[unit(name)][0] += 1
    units[unit(name)][1] += count
for name, (count, overuse) in sorted(units.items(), key=lambda item: -item[1][1])[:args.top]:
    print("  %-40s %3d %4d" % (name, count, overuse))

# BY LOAD PIN
# A net that reaches a flip-flop's LSR counts as a reset or clear net, one
# that reaches a CE as an enable, any other as data.
if args.netlist:
    import json

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"]["chbuf_top"]
    pins = collections.defaultdict(set)
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            kind = pin if cell["type"] == "TRELLIS_FF" and pin in ("LSR", "CE") else "data"
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].add(kind)
    bits = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bits["%s[%d]" % (name, index + net.get("offset", 0))] = bit
                if len(net["bits"]) == 1:
                    bits[name] = bit
    classes = collections.defaultdict(lambda: [0, 0])
    for count, name in nets:
        found = pins.get(bits.get(name), set())
        kind = "LSR" if "LSR" in found else "CE" if "CE" in found else "data" if name in bits else "not in netlist"
        classes[kind][0] += 1
        classes[kind][1] += count
    print("overused nets by load pin (nets, overuse)")
    for kind in ("LSR", "CE", "data", "not in netlist"):
        print("  %-40s %3d %4d" % (kind, classes[kind][0], classes[kind][1]))
