#!/usr/bin/env python3
import argparse
import collections
import sys

from crossing_check import PERIODS, Design, Netlist, Untraceable, load
from path_census import CARRY_DELAY, FF_CLOCK_TO_Q, LUT_DELAY

# DOMAIN RESETS
# The synchronizer output of each domain, by its port name on clock_reset,
# and the copies that it must feed. Every copy is set by the domain reset and
# releases one clock later. The recovery time is the slice's LSR setup in the
# Trellis database (SLOGICB, speed 8, largest corner), which nextpnr also uses.
RECOVERY = 287
COPY_LOADS = 1500
DOMAINS = [
    ("rst_core", "core_clk", "u_clock_reset.rst_core", [
        "u_core_engine.rst_local",
        "u_core_engine.rst_table",
        "u_core_engine.rst_readout",
        "u_core_engine.u_out.rst_local",
        "u_core_engine.u_lane_0.rst_local",
        "u_core_engine.u_lane_1.rst_local",
        "u_core_engine.u_reader_0.rst_local",
        "u_core_engine.u_reader_1.rst_local",
        "u_core_engine.u_mem.g_half[0].u_half.rst_local",
        "u_core_engine.u_mem.g_half[0].u_half.rst_quad[0]",
        "u_core_engine.u_mem.g_half[0].u_half.rst_quad[1]",
        "u_core_engine.u_mem.g_half[0].u_half.rst_quad[2]",
        "u_core_engine.u_mem.g_half[0].u_half.rst_quad[3]",
        "u_core_engine.u_mem.g_half[1].u_half.rst_local",
        "u_core_engine.u_mem.g_half[1].u_half.rst_quad[0]",
        "u_core_engine.u_mem.g_half[1].u_half.rst_quad[1]",
        "u_core_engine.u_mem.g_half[1].u_half.rst_quad[2]",
        "u_core_engine.u_mem.g_half[1].u_half.rst_quad[3]",
        "g_lane[0].u_stats_select.rst_local",
        "g_lane[1].u_stats_select.rst_local",
        "g_lane[0].u_readout_dsp.rst_local",
        "g_lane[1].u_readout_dsp.rst_local",
        "u_report_writer.rst_local",
        "u_cal_store.rst_local",
        "u_rx_link.rst_core_local",
        "u_tx_link.rst_core_local",
        "u_host_port.rst_core_local",
    ]),
    ("rst_reg", "reg_clk", "u_clock_reset.rst_reg", [
        "u_host_port.rst_reg_local",
        "u_host_port.rst_reg_handshake",
    ]),
]
LOGIC_CELLS = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}


# NETLIST
# The copies of each domain reset and the flip-flops whose LSR each of them
# reaches, directly or through logic.
def netlist_resets(path):
    problems = []
    try:
        netlist = Netlist(path)
    except Untraceable as error:
        return None, [], [str(error)]
    bits = {name: bit for bit, names in netlist.names.items() for name in names}

    for cell in sorted(netlist.cells):
        if netlist.kind(cell) != "DCCA":
            continue
        source = netlist.driver.get(netlist.pin(cell, "CLKI"))
        if source is None or netlist.kind(source[0]) != "EHXPLLL":
            problems.append("DCCA %s in the netlist carries %s, which is not a PLL clock"
                            % (cell, netlist.label(netlist.pin(cell, "CLKI"))))

    domains = []
    for reset, clock, port, expected in DOMAINS:
        bit = bits.get(port)
        driver = netlist.driver.get(bit)
        if driver is None or netlist.kind(driver[0]) != "TRELLIS_FF":
            problems.append("%s (%s) is not driven by a flip-flop in the netlist" % (reset, port))
            continue
        synchronizer = driver[0]

        copies = {}
        for cell, pin in netlist.loads[bit]:
            kind = netlist.kind(cell)
            if kind == "TRELLIS_FF" and pin == "LSR":
                output = netlist.pin(cell, "Q")
                if (netlist.pin(cell, "DI") == "0" and netlist.parameter(cell, "REGSET", "RESET") == "SET"
                        and netlist.clock(cell) == clock):
                    copies[cell] = netlist.label(output)
                    # A copy set on the clock would not assert while the clock is stopped
                    if netlist.parameter(cell, "SRMODE", "LSR_OVER_CE") != "ASYNC":
                        problems.append("copy %s of %s is set synchronously, not asynchronously"
                                        % (netlist.label(output), reset))
                else:
                    problems.append("%s takes %s at its LSR directly, not through a copy"
                                    % (netlist.label(output), reset))
            elif kind in LOGIC_CELLS:
                for load in lsr_loads(netlist, bit):
                    problems.append("%s takes %s at its LSR through logic, not through a copy"
                                    % (netlist.label(netlist.pin(load, "Q")), reset))
            elif kind == "DCCA":
                problems.append("%s goes through DCCA %s" % (reset, cell))

        # Every listed copy once, and no other
        found = collections.Counter()
        for cell, name in copies.items():
            names = netlist.names[netlist.pin(cell, "Q")]
            listed = [copy for copy in expected if copy in names]
            if not listed:
                problems.append("%s has a copy %s that the check does not list" % (reset, name))
            elif len(listed) > 1:
                problems.append("copies %s of %s are merged into one flop" % (", ".join(listed), reset))
            for copy in listed:
                found[copy] += 1
        for copy in expected:
            if found[copy] == 0:
                problems.append("copy %s of %s is not in the netlist" % (copy, reset))
            elif found[copy] > 1:
                problems.append("copy %s of %s is in the netlist %d times" % (copy, reset, found[copy]))

        loads = {}
        for cell in copies:
            loads[cell] = lsr_loads(netlist, netlist.pin(cell, "Q"))
            if len(loads[cell]) > COPY_LOADS:
                problems.append("copy %s drives %d LSR inputs, more than %d"
                                % (copies[cell], len(loads[cell]), COPY_LOADS))

        # A load of a copy that resets other flops of its clock asynchronously
        # would be a copy of a copy, released a cycle later and not bounded
        # here. Synchronous sets and clears also use the LSR pin, and a
        # request into another domain's reset is that domain's source.
        for cell in copies:
            for load in sorted(loads[cell]):
                nested = [flop for flop in lsr_loads(netlist, netlist.pin(load, "Q"))
                          if netlist.parameter(flop, "SRMODE", "LSR_OVER_CE") == "ASYNC"
                          and netlist.clock(flop) == clock]
                if nested:
                    problems.append("%s, a load of copy %s, drives the LSR of %d flops such as %s"
                                    % (netlist.label(netlist.pin(load, "Q")), copies[cell], len(nested),
                                       netlist.label(netlist.pin(min(nested), "Q"))))
        domains.append((reset, clock, synchronizer, copies, loads))
    return netlist, domains, problems


# Flip-flops whose LSR a bit reaches through logic or at once
def lsr_loads(netlist, bit):
    found = set()
    seen = {bit}
    stack = [bit]
    while stack:
        current = stack.pop()
        for cell, pin in netlist.loads[current]:
            kind = netlist.kind(cell)
            if kind == "TRELLIS_FF" and pin == "LSR":
                found.add(cell)
            elif kind in LOGIC_CELLS:
                for output in netlist.outputs(cell):
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
    return found


# ROUTED RELEASE
# Latest arrival in ps after the copy's clock edge at every LSR that its
# output reaches, through the routed arcs and the logic cells of the dump.
def arrivals(design, copy):
    found = {}
    stack = [(arc, FF_CLOCK_TO_Q) for arc in design.fanout[copy] if arc[1] == "Q"]
    while stack:
        arc, start = stack.pop()
        cell, pin = arc[2], arc[3]
        arrival = start + arc[4]
        if design.kind(cell) == "TRELLIS_FF":
            if pin == "LSR" and arrival > found.get(cell, (-1, None))[0]:
                found[cell] = (arrival, arc)
        elif design.combinational(cell) and design.kind(cell) == "TRELLIS_COMB" and design.through(arc):
            step = CARRY_DELAY if pin == "FCI" else LUT_DELAY
            stack.extend((after, arrival + step) for after in design.fanout[cell])
    return found


def check(dump, netlist_path):
    lines = []
    netlist, domains, problems = netlist_resets(netlist_path)
    cells, settings, arcs, unparsed = load(dump)
    for line in unparsed[:10]:
        problems.append("unparsed dump %s" % line)
    if len(unparsed) > 10:
        problems.append("%d more unparsed lines" % (len(unparsed) - 10))
    if not cells or not arcs:
        problems.append("dump %s has no cells or no nets" % dump)
        return lines, problems
    design = Design(cells, settings, arcs)

    # Resets on a global network
    for cell in sorted(cells):
        if design.kind(cell) != "DCCA":
            continue
        feed = design.pin.get((cell, "CLKI"))
        if not design.clock_buffer(cell) or (feed and design.kind(feed[0]) == "TRELLIS_FF"):
            problems.append("DCCA %s carries %s, which is not a clock" % (cell, feed[5] if feed else "nothing"))
        for arc in design.fanout[cell]:
            if arc[3] == "LSR":
                problems.append("reset net %s reaches %s.LSR through DCCA %s" % (arc[5], arc[2], cell))

    lines.append("%-48s %-8s %6s %8s %8s %8s %8s  %-17s %s" % (
        "reset copy", "clock", "loads", "route", "release", "bound", "margin", "area (x, y)", "result"))
    for reset, clock, synchronizer, copies, loads in domains:
        period = PERIODS[clock] * 1000
        if synchronizer not in cells:
            problems.append("synchronizer %s of %s is not in the dump" % (synchronizer, reset))
            continue
        rows = []

        # Synchronizer to the copies
        worst = None
        for copy in copies:
            arc = design.pin.get((copy, "LSR"))
            if copy not in cells:
                problems.append("copy %s of %s is not in the dump" % (copies[copy], reset))
            elif arc is None or arc[0] != synchronizer:
                problems.append("copy %s is not set by %s in the dump" % (copies[copy], reset))
            elif worst is None or arc[4] > worst[4]:
                worst = arc
        if worst is not None:
            placed = [copy for copy in copies if copy in cells]
            rows.append(("%s to its copies" % reset, len(copies), worst[4], copies[worst[2]], placed))

        # Each copy to its loads
        for copy in sorted(copies, key=lambda cell: copies[cell]):
            if copy not in cells:
                continue
            if design.port_clock(copy, "Q", True) != clock:
                problems.append("copy %s is not clocked by %s in the dump" % (copies[copy], clock))
            found = arrivals(design, copy)
            for target in sorted(loads[copy] - set(found)):
                problems.append("load %s of copy %s has no routed path from it in the dump"
                                % (netlist.label(netlist.pin(target, "Q")), copies[copy]))
            for target in sorted(set(found) - loads[copy]):
                problems.append("%s.LSR is reached from copy %s in the dump but not in the netlist"
                                % (target, copies[copy]))
            for target in found:
                if design.port_clock(target, "LSR", False) != clock:
                    problems.append("load %s of copy %s is not clocked by %s" % (target, copies[copy], clock))
            if not found:
                problems.append("copy %s drives no LSR in the dump" % copies[copy])
                continue
            late = max(found, key=lambda target: found[target][0])
            label = netlist.label(netlist.pin(late, "Q")) if late in netlist.cells else design.name(late)
            rows.append((copies[copy], len(found), found[late][0] - FF_CLOCK_TO_Q, label, list(found)))

        for name, count, route, worst_load, placed in rows:
            release = FF_CLOCK_TO_Q + route + RECOVERY
            margin = period - release
            if margin < 0:
                problems.append("%s releases %s in %.2f ns, over the %.2f ns period"
                                % (name, worst_load, release / 1000, period / 1000))
            xs = [cells[cell][1] for cell in placed]
            ys = [cells[cell][2] for cell in placed]
            area = "%d-%d, %d-%d" % (min(xs), max(xs), min(ys), max(ys))
            lines.append("%-48s %-8s %6d %8.2f %8.2f %8.2f %8.2f  %-17s %s" % (
                name, clock, count, route / 1000, release / 1000, period / 1000, margin / 1000, area,
                "met" if margin >= 0 else "MISSED"))
            lines.append("%-48s worst load %s" % ("", worst_load))
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Bound the routed release of every copy of the domain resets.")
    parser.add_argument("dump", help="routed timing dump")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist that was routed")
    args = parser.parse_args()

    try:
        lines, problems = check(args.dump, args.netlist)
    except OSError as error:
        lines, problems = [], ["cannot read %s" % error]
    for line in lines:
        print(line)
    sys.stdout.flush()
    for problem in problems:
        print("reset_check: %s" % problem, file=sys.stderr)
    if problems:
        print("reset_check: FAILED with %d problems" % len(problems), file=sys.stderr)
        return 1
    print("reset_check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
