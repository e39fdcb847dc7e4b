import argparse
import collections
import gzip
import json
import re
import sys

# Cell delays in ps. LUT, flip-flop and multiply figures are the ones nextpnr
# prints for the speed 8 part. Block RAM and multiplier register outputs are
# an estimate.
LUT_DELAY = 180
CARRY_DELAY = 60
FF_CLOCK_TO_Q = 400
HARD_CLOCK_TO_Q = 1000
MULT_DELAY = 3070
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "CLKI", "ECLK", "SCLK"}
# A LUT used as distributed RAM is written on the clock, so its write ports
# have no path to its outputs.
WRITE_PORTS = {"WRE", "WCK", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}
REGISTERED = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "PDPW16KD", "IOLOGIC", "SIOLOGIC"}
MAPPED_NAME = re.compile(r"_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|PFUMX|L6MUX21|DPR16X4)_|\$")
FLOP_CELL = re.compile(r"^(.+)_TRELLIS_FF_Q(_\d+)?$")


def load(path):
    cells = {}
    multipliers = {}
    drivers = {}
    fanin = collections.defaultdict(list)
    fanout = collections.defaultdict(list)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "C":
                cells[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif fields[0] == "P":
                multipliers[fields[1]] = [value != "NONE" for value in fields[2:6]]
            elif fields[0] == "N" and len(fields) == 7:
                _, net, dcell, dport, ucell, uport, delay = fields
                arc = (dcell, dport, ucell, uport, int(delay), net)
                fanin[ucell].append(arc)
                fanout[dcell].append(arc)
                drivers[(ucell, uport)] = arc
            elif fields[0] != "S":
                sys.exit("unparsed dump line: " + line.rstrip("\n")[:120])
    return cells, multipliers, fanin, fanout, drivers


def load_sources(path):
    """Source line of each cell of the netlist, without the cell library's."""
    with open(path) as handle:
        netlist = json.load(handle)
    sources = {}
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            text = cell.get("attributes", {}).get("src", "")
            lines = []
            for part in text.split("|"):
                if not part or "/share/" in part:
                    continue
                if ":" in part:
                    file, position = part.rsplit(":", 1)
                    part = file + ":" + position.split(".")[0]
                lines.append(part)
            sources[name] = ",".join(lines)
    if not sources:
        sys.exit("no cells in netlist " + path)
    return sources


def clock_of(cell, fanin):
    for arc in fanin[cell]:
        if arc[3] in CLOCK_PORTS:
            return arc[5]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, default=10.0, help="ns")
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--margin", type=float, default=1.0, help="ns of slack listed as near")
    parser.add_argument("--paths", type=int, default=10, help="full paths to print")
    parser.add_argument("--match", help="print the worst path to each endpoint whose cell or name matches this")
    parser.add_argument("--netlist", help="synthesized JSON netlist, to name the source line of each start and end")
    args = parser.parse_args()
    sources = load_sources(args.netlist) if args.netlist else {}

    cells, multipliers, fanin, fanout, drivers = load(args.dump)
    if not cells:
        sys.exit("no cells in " + args.dump)

    # Sequential cells of the clock are the start and end points. A
    # multiplier is sequential at its outputs only with an output or pipeline
    # register, and at an input only with that input's register. Otherwise
    # the product adds MULT_DELAY.
    clocked = {}
    for name, (kind, _, _) in cells.items():
        if kind in REGISTERED:
            net = clock_of(name, fanin)
            if net and args.clock in net:
                clocked[name] = kind

    def input_registered(name, port):
        setting = multipliers.get(name)
        if setting is None:
            return True
        return setting[0] if port.startswith("A") else setting[1] if port.startswith("B") else True

    def output_registered(name):
        setting = multipliers.get(name)
        return setting is None or setting[2] or setting[3]
    if not clocked:
        sys.exit("no sequential cell on a clock net matching " + args.clock)

    # A multiplier without an output or pipeline register is a combinational
    # step of MULT_DELAY. An input with its own register starts at the clock.
    def combinational(name):
        kind = cells[name][0]
        if kind == "TRELLIS_COMB":
            return True
        return kind == "MULT18X18D" and name in multipliers and not output_registered(name)

    def source_time(arc):
        kind = cells[arc[0]][0]
        if kind == "TRELLIS_COMB" or (kind == "MULT18X18D" and combinational(arc[0])):
            return arrival.get((arc[0], "P" if kind == "MULT18X18D" else arc[1]))
        if arc[0] in clocked:
            return FF_CLOCK_TO_Q if kind == "TRELLIS_FF" else HARD_CLOCK_TO_Q
        return None

    # Arrival at each combinational output, in topological order
    arrival = {}
    previous = {}
    pending = {}
    ready = collections.deque()
    for name in cells:
        if combinational(name):
            pending[name] = sum(1 for arc in fanin[name] if arc[0] in cells and combinational(arc[0]))
            if pending[name] == 0:
                ready.append(name)

    while ready:
        name = ready.popleft()
        best = {}
        multiplier = cells[name][0] == "MULT18X18D"
        if multiplier and name in clocked:
            best["P"] = (HARD_CLOCK_TO_Q + MULT_DELAY, None)
        for arc in fanin[name]:
            port = arc[3]
            if port in WRITE_PORTS or port in CLOCK_PORTS:
                continue
            if multiplier and input_registered(name, port):
                continue
            start = source_time(arc)
            if start is None:
                continue
            time = start + arc[4]
            if multiplier:
                outputs = ("P",)
            elif port == "FCI":
                outputs = ("FCO", "F0", "F1", "F")
            else:
                outputs = ("F", "F0", "F1", "OFX", "OFX0", "OFX1", "FCO")
            for output in outputs:
                if multiplier:
                    step = MULT_DELAY
                elif port == "FCI" and output == "FCO":
                    step = CARRY_DELAY
                else:
                    step = LUT_DELAY
                if time + step > best.get(output, (-1,))[0]:
                    best[output] = (time + step, arc)
        for output, (time, arc) in best.items():
            arrival[(name, output)] = time
            if arc is not None:
                previous[(name, output)] = arc
        for arc in fanout[name]:
            if arc[2] in pending:
                pending[arc[2]] -= 1
                if pending[arc[2]] == 0:
                    ready.append(arc[2])
    loops = sum(1 for name, count in pending.items() if count > 0)
    if loops:
        sys.exit("%d combinational cells never became ready: a loop or a parse error" % loops)

    # Endpoints. An unregistered multiplier input ends at the output
    # register, MULT_DELAY later.
    endpoints = []
    for name in clocked:
        for arc in fanin[name]:
            if arc[3] in CLOCK_PORTS:
                continue
            extra = 0
            if cells[name][0] == "MULT18X18D" and not input_registered(name, arc[3]):
                if combinational(name):
                    continue
                extra = MULT_DELAY
            start = source_time(arc)
            if start is None:
                continue
            endpoints.append((start + arc[4] + extra, name, arc[3], arc))
    endpoints.sort(reverse=True)
    if not endpoints:
        sys.exit("no register-to-register path on a clock net matching " + args.clock)
    period = args.period * 1000

    def trace(arc):
        steps = []
        while True:
            steps.append(arc)
            key = (arc[0], "P" if cells[arc[0]][0] == "MULT18X18D" else arc[1])
            if key not in previous:
                return list(reversed(steps))
            arc = previous[key]

    def short(name):
        return re.sub(r"(_LUT4|_CCU2C|_TRELLIS_COMB|\$).*", "", name)

    # A flip-flop is named by its output net. Where logic mapping left that
    # net a made-up name, a cell named after its output ("_TRELLIS_FF_Q")
    # still carries the register. A cell named after its data input
    # ("_TRELLIS_FF_DI") names the flop before it, so its made-up output
    # name is printed as it is.
    def flop_name(cell):
        outputs = sorted(arc[5] for arc in fanout[cell] if arc[1] == "Q")
        if outputs and not MAPPED_NAME.search(outputs[0]):
            return outputs[0]
        found = FLOP_CELL.match(cell)
        if found and not MAPPED_NAME.search(found.group(1)):
            return found.group(1)
        return outputs[0] if outputs else cell

    def label(cell):
        kind = cells[cell][0]
        if kind == "TRELLIS_FF":
            return flop_name(cell)
        return cell if kind == "TRELLIS_COMB" else short(cell)

    def register(cell):
        return re.sub(r"\[\d+\]$", "", flop_name(cell)) if cells[cell][0] == "TRELLIS_FF" else short(cell)

    near = [e for e in endpoints if period - e[0] < args.margin * 1000]
    print("clock %s, period %.2f ns: %d endpoints, %d within %.2f ns of the period, worst estimate %.2f ns"
          % (args.clock, args.period, len(endpoints), len(near), args.margin, endpoints[0][0] / 1000))
    print("cell delays: LUT %d ps, flip-flop clock to Q %d ps, multiply %d ps, block RAM and multiplier "
          "register outputs %d ps (estimate)" % (LUT_DELAY, FF_CLOCK_TO_Q, MULT_DELAY, HARD_CLOCK_TO_Q))

    # Group by start and end register names
    groups = collections.OrderedDict()
    for time, name, port, arc in endpoints[: max(args.top * 20, len(near))]:
        path = trace(arc)
        start = register(path[0][0])
        key = (start, register(name))
        if key not in groups:
            groups[key] = (time, path, port, 0)
        groups[key] = groups[key][:3] + (groups[key][3] + 1,)
    print()
    print("%8s %5s %5s %6s  %s -> %s" % ("arrival", "LUTs", "count", "route", "start", "end"))
    for (start, end), (time, path, port, count) in list(groups.items())[: args.top]:
        route = sum(step[4] for step in path) / 1000
        luts = len(path) - 1
        print("%8.2f %5d %5d %6.2f  %s (%d,%d) -> %s.%s (%d,%d)" % (
            time / 1000, luts, count, route, start, cells[path[0][0]][1], cells[path[0][0]][2],
            end, port, cells[path[-1][2]][1], cells[path[-1][2]][2]))
        if sources:
            print("%27s from %s to %s" % ("", sources.get(path[0][0], "?"), sources.get(path[-1][2], "?")))

    shown = endpoints[: args.paths]
    if args.match:
        shown = [e for e in endpoints if re.search(args.match, e[1]) or re.search(args.match, label(e[1]))]
        shown = shown[: args.paths]
    for time, name, port, arc in shown:
        print()
        print("path to %s.%s, %.2f ns" % (label(name), port, time / 1000))
        if sources:
            print("  from %s to %s" % (sources.get(trace(arc)[0][0], "?"), sources.get(name, "?")))
        for step in trace(arc):
            print("  %6.2f  %s.%s (%d,%d) -> %s.%s (%d,%d)  %s" % (
                step[4] / 1000, label(step[0]), step[1], cells[step[0]][1], cells[step[0]][2],
                label(step[2]), step[3], cells[step[2]][1], cells[step[2]][2], step[5]))


if __name__ == "__main__":
    main()
