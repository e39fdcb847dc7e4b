#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import sys

import numpy

from path_census import CARRY_DELAY, FF_CLOCK_TO_Q, HARD_CLOCK_TO_Q, LUT_DELAY

# CLOCKS
# Every clock net is traced through its buffers to one of these roots. The
# edge clocks belong to the logic clock that their divider makes.
CLOCK_ROOTS = {
    "core_clk": "core_clk",
    "reg_clk": "reg_clk",
    "pl_clk$TRELLIS_IO_IN": "rx_clk",
    "pll_eclk": "tx_clk",
    "pll_eclk90": "tx_clk",
    "ref_clk$TRELLIS_IO_IN": "ref_clk",
}
PERIODS = {"core_clk": 10.0, "reg_clk": 20.0, "rx_clk": 1000 / 150, "tx_clk": 1000 / 150}

# Input pins that are sampled by a logic clock. Every other input pin, and
# the PLL lock output, is asynchronous to every clock.
PAD_CLOCKS = [(r"^pl_(data\[\d+\]|frame)\$", "rx_clk")]
ASYNC = "async"

CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI", "CLKDIVF": "CLKI",
                 "ECLKBRIDGECS": "CLK0"}
CLOCK_OUTPUTS = {"CLKO", "ECLKO", "CDIVX", "ECLKSYNC", "ECSOUT", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "DELAYG", "DELAYF"}
WRITE_PORTS = re.compile(r"^(WD\d*|WAD\d+|WRE)$")

# ROWS
# Each row is a line of the crossings table in the clock and reset plan:
# name, kind, launching clocks, capturing clocks, endpoint, pin and source
# patterns, bounds as (clock, cycles) of which the smallest holds, whether
# paths are expected, the endpoint cell types and, for a word held by a
# handshake, the synchronizer of the level that its capture must wait for.
# "source", "capture" and "faster" stand for the clocks of each path.
# Flip-flops are matched by their output net, which carries the RTL register
# name.
Row = collections.namedtuple("Row", "name kind launch capture endpoint pin source bound expected types enable",
                             defaults=(None,))

LOGIC = ("core_clk", "reg_clk", "rx_clk", "tx_clk")
DATA = r"^(DI|M|CE)$"
RESET = r"^LSR$"
ANY = r"."
FASTER = ("faster", 1)
SEQUENCE_CELLS = ("ECLKSYNCB", "CLKDIVF", "IOLOGIC", "ECLKBRIDGECS")


# The last stage of the core and register synchronizers can carry the port
# name of clock_reset, and synthesis names the register reset's first stage
# after it.
RESET_SYNCHRONIZERS = (r"^(u_clock_reset\.(core|reg)_sync.*|rst_(core|reg)(_TRELLIS_FF_Q_DI_\w+)?(\[\d+\])?"
                       r"|u_host_port\.(rst_(rx|tx)|u_(rx|tx)_reset\.chain.*)"
                       r"|u_(rx|tx)_link\.(rst_(rx|tx)|(rx|tx)_reset\.chain.*)"
                       r"|u_tx_link\.(start_request|start_reset\.chain.*))$")


def synchronizer(*paths):
    return r"^(%s)\.meta(\[\d+\])?$" % "|".join(paths)


ROWS = [
    Row("block FIFO commit pointer", "gray", ("rx_clk",), ("core_clk",),
        synchronizer(r"u_rx_link\.commit_sync"), DATA, ANY, (("source", 1), FASTER), True, ()),
    Row("block FIFO release pointer", "gray", ("core_clk",), ("rx_clk",),
        synchronizer(r"u_rx_link\.release_sync"), DATA, ANY, (("source", 1), FASTER), True, ()),
    Row("output buffer commit pointer", "gray", ("core_clk",), ("tx_clk",),
        synchronizer(r"u_tx_link\.commit_sync"), DATA, ANY, (("source", 1), FASTER), True, ()),
    Row("output buffer sent pointer", "gray", ("tx_clk",), ("core_clk",),
        synchronizer(r"u_tx_link\.sent_sync"), DATA, ANY, (("source", 1), FASTER), True, ()),
    Row("block FIFO header words", "held", ("rx_clk",), ("core_clk",),
        ANY, DATA, r"^u_rx_link\.header_word\.", (("capture", 2),), True, ()),
    Row("output buffer header and CRC words", "held", ("core_clk",), ("tx_clk",),
        r"^u_tx_link\.(header|crc)_half\[", DATA, r"^u_tx_link\.(header|crc)_word\[", (("capture", 2),), True, ()),
    Row("FIFO flush handshakes", "level", LOGIC, LOGIC,
        synchronizer(r"u_rx_link\.(core|rx)_side\.sync", r"u_tx_link\.(core|tx)_side\.sync"), DATA, ANY,
        (FASTER,), True, ()),
    Row("receive status to core_clk", "level", ("rx_clk",), ("core_clk",),
        synchronizer(r"u_rx_link\.status_sync"), DATA, ANY, (FASTER,), True, ()),
    Row("realign hold to rx_clk", "level", ("core_clk",), ("rx_clk",),
        synchronizer(r"u_rx_link\.realign_crossing"), DATA, ANY, (FASTER,), True, ()),
    Row("receive relock controls", "sequence", ("core_clk",), ("rx_clk",),
        r"^(u_rx_link\.edge_sync|u_rx_link\.divider|pl_(data\[\d+\]|frame)\$tr_io\$IOL)$", r"^(STOP|RST|LSR)$",
        r"^u_rx_link\.(eclk_stop|divider_reset)$", (("core_clk", 16),), True, SEQUENCE_CELLS),
    Row("transmit start sequence", "sequence", ("core_clk",), ("tx_clk",),
        r"^(u_tx_link\.(edge_data|edge_clock_lane|divider|rst_tx|tx_reset\.chain.*)|ol_.*\$IOL)$",
        r"^(STOP|RST|LSR)$", r"^u_tx_link\.(eclk_stop|divider_reset|gearbox_reset|start_hold|tx_reset\.rst_async.*)$",
        (("core_clk", 2),), True, SEQUENCE_CELLS + ("TRELLIS_FF",)),
    Row("configuration request and acknowledge", "level", ("reg_clk", "core_clk"), ("reg_clk", "core_clk"),
        synchronizer(r"u_host_port\.u_cfg_xfer\.u_(req|ack|ready)_sync", r"u_host_port\.u_cfg_loaded"), DATA, ANY,
        (FASTER,), True, ()),
    Row("configuration word", "held", ("reg_clk",), ("core_clk",),
        ANY, DATA, r"^u_host_port\.(u_cfg_xfer\.req_hold|cfg_far)\[", (("capture", 2), FASTER), True, (),
        synchronizer(r"u_host_port\.u_cfg_xfer\.u_req_sync")),
    Row("command request and acknowledge", "level", ("reg_clk", "core_clk"), ("reg_clk", "core_clk"),
        synchronizer(r"u_host_port\.u_cmd_xfer\.u_(req|ack|ready)_sync"), DATA, ANY, (FASTER,), True, ()),
    Row("command word", "held", ("reg_clk",), ("core_clk",),
        ANY, DATA, r"^u_host_port\.(u_cmd_xfer\.req_hold|cmd_far)\[", (("capture", 2), FASTER), True, (),
        synchronizer(r"u_host_port\.u_cmd_xfer\.u_req_sync")),
    Row("command response", "held", ("core_clk",), ("reg_clk",),
        ANY, DATA, r"^u_host_port\.u_cmd_xfer\.rsp_hold\[", (("capture", 2), FASTER), True, (),
        synchronizer(r"u_host_port\.u_cmd_xfer\.u_ack_sync")),
    Row("snapshot request and acknowledge", "level", LOGIC, LOGIC,
        synchronizer(r"u_host_port\.u_(core|rx|tx)_snap\.u_handshake\.u_(req|ack|ready)_sync"), DATA, ANY,
        (FASTER,), True, ()),
    Row("core snapshot", "held", ("core_clk",), ("reg_clk",),
        ANY, DATA, r"^u_host_port\.u_core_snap\.u_handshake\.rsp_hold\[", (("capture", 2), FASTER), True, (),
        synchronizer(r"u_host_port\.u_core_snap\.u_handshake\.u_ack_sync")),
    Row("receive snapshot", "held", ("rx_clk",), ("reg_clk",),
        ANY, DATA, r"^u_host_port\.u_rx_snap\.u_handshake\.rsp_hold\[", (("capture", 2), FASTER), True, (),
        synchronizer(r"u_host_port\.u_rx_snap\.u_handshake\.u_ack_sync")),
    Row("transmit snapshot", "held", ("tx_clk",), ("reg_clk",),
        ANY, DATA, r"^u_host_port\.u_tx_snap\.u_handshake\.rsp_hold\[", (("capture", 2), FASTER), True, (),
        synchronizer(r"u_host_port\.u_tx_snap\.u_handshake\.u_ack_sync")),
    Row("domain reset status to reg_clk", "level", ("core_clk", ASYNC), ("reg_clk",),
        synchronizer(r"u_host_port\.u_reset_status"), DATA, ANY, (FASTER,), True, ()),
    Row("SPI pins to reg_clk", "level", (ASYNC,), ("reg_clk",),
        r"^u_host_port\.u_spi\.(sck|mosi|cs)_sync(\[\d+\])?$", DATA, r"^spi_(sck|mosi|cs_n)\$tr_io$",
        (FASTER,), True, ()),
    Row("frame_pulse to core_clk", "level", (ASYNC,), ("core_clk",),
        r"^u_host_port\.frame_sync(\[\d+\])?$", DATA, r"^frame_pulse\$tr_io$", (FASTER,), True, ()),
    Row("reset_n and PLL lock release", "reset", (ASYNC,), LOGIC,
        RESET_SYNCHRONIZERS, RESET, r"^(reset_n\$tr_io|u_clock_reset\.u_pll)$", (("reg_clk", 1),), True, ()),
    Row("domain reset request release", "reset", ("reg_clk",), ("core_clk", "rx_clk", "tx_clk"),
        RESET_SYNCHRONIZERS, RESET, ANY, (("reg_clk", 1),), True, ("TRELLIS_FF",)),
]


# DUMP
def load(path):
    cells = {}
    settings = {}
    arcs = []
    unparsed = []
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as dump:
        for number, line in enumerate(dump, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "C" and len(fields) == 5:
                    cells[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
                elif fields[0] == "P" and len(fields) == 6:
                    settings.setdefault(fields[1], {}).update(zip(
                        ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"), fields[2:]))
                elif fields[0] == "S" and len(fields) >= 3 and all("=" in pair for pair in fields[2:]):
                    settings.setdefault(fields[1], {}).update(pair.split("=", 1) for pair in fields[2:])
                elif fields[0] == "N" and len(fields) == 7:
                    _, net, dcell, dport, ucell, uport, delay = fields
                    arcs.append((dcell, dport, ucell, uport, int(delay), net))
                else:
                    raise ValueError
            except ValueError:
                unparsed.append("line %d: %s" % (number, line.rstrip("\n")[:120]))
    for arc in arcs:
        for cell in (arc[0], arc[2]):
            if cell not in cells:
                unparsed.append("net %s names cell %s, which has no C line" % (arc[5], cell))
    return cells, settings, arcs, unparsed


class Design:
    def __init__(self, cells, settings, arcs):
        self.cells = cells
        self.settings = settings
        self.fanin = collections.defaultdict(list)
        self.fanout = collections.defaultdict(list)
        self.pin = {}
        for arc in arcs:
            self.fanin[arc[2]].append(arc)
            self.fanout[arc[0]].append(arc)
            self.pin[(arc[2], arc[3])] = arc
        self.problems = []
        self.assumed_wide = set()
        self.clock_ports = self.find_clock_ports()

    def kind(self, cell):
        return self.cells[cell][0]

    # CLOCK NETS
    # A port is a clock port when its net traces back through clock buffers
    # to a root, or when the cell type samples on it.
    def find_clock_ports(self):
        fixed = {"TRELLIS_FF": {"CLK"}, "TRELLIS_COMB": {"WCK"}, "DP16KD": {"CLKA", "CLKB"},
                 "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"}, "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
                 "IOLOGIC": {"CLK", "ECLK"}, "SIOLOGIC": {"CLK"}, "ECLKSYNCB": {"ECLKI"},
                 "CLKDIVF": {"CLKI"}, "TRELLIS_ECLKBUF": {"ECLKI"}, "EHXPLLL": {"CLKI", "CLKFB"},
                 "ECLKBRIDGECS": {"CLK0", "CLK1"}}
        ports = set()
        for cell, (kind, _, _) in self.cells.items():
            for port in fixed.get(kind, ()):
                if (cell, port) in self.pin:
                    ports.add((cell, port))

        # A DCCA is a clock buffer when it drives a clock port. Any other DCCA
        # is traced as logic here, and the reset check fails it.
        changed = True
        while changed:
            changed = False
            for cell, (kind, _, _) in self.cells.items():
                if kind != "DCCA" or (cell, "CLKI") in ports:
                    continue
                if any((arc[2], arc[3]) in ports for arc in self.fanout[cell]):
                    ports.add((cell, "CLKI"))
                    changed = True
        return ports

    def clock_buffer(self, cell):
        kind = self.kind(cell)
        return kind in CLOCK_BUFFERS and (cell, CLOCK_BUFFERS[kind]) in self.clock_ports

    def root(self, arc):
        seen = set()
        while True:
            cell, port = arc[0], arc[1]
            kind = self.kind(cell)
            if port in CLOCK_OUTPUTS and kind in CLOCK_BUFFERS and cell not in seen:
                seen.add(cell)
                source = self.pin.get((cell, CLOCK_BUFFERS[kind]))
                if source is None:
                    return None
                arc = source
                continue
            return arc[5]

    def clock_of_port(self, cell, port):
        arc = self.pin.get((cell, port))
        if arc is None:
            return None
        net = self.root(arc)
        if net not in CLOCK_ROOTS:
            self.problems.append("clock port %s.%s has root %s, which no clock table entry names"
                                 % (cell, port, net))
            return None
        return CLOCK_ROOTS[net]

    # Clock that samples an input port, or launches an output port. None
    # marks a combinational port, "" a port that is neither.
    def port_clock(self, cell, port, output):
        kind = self.kind(cell)
        if (cell, port) in self.clock_ports:
            return ""
        if kind == "TRELLIS_FF":
            return self.clock_of_port(cell, "CLK")
        if kind == "TRELLIS_COMB":
            if (cell, "WCK") in self.pin and (output or WRITE_PORTS.match(port)):
                return self.clock_of_port(cell, "WCK")
            return None
        if kind in COMBINATIONAL:
            return None
        if kind == "DP16KD":
            side = re.match(r"^(AD|DI|DO|CE|OCE|WE|CS|RST)([AB])", port)
            if side is None:
                self.problems.append("block RAM port %s.%s has no side" % (cell, port))
                return ""
            letter = side.group(2)
            if side.group(1) in ("DI", "DO") and self.wide(cell):
                letter = "A" if side.group(1) == "DI" else "B"
            return self.clock_of_port(cell, "CLK" + letter)
        if kind in ("MULT18X18D", "ALU54B"):
            clocks = {self.clock_of_port(cell, clock) for clock in ("CLK0", "CLK1", "CLK2", "CLK3")
                      if (cell, clock) in self.pin}
            if len(clocks) != 1:
                self.problems.append("multiplier %s has clocks %s" % (cell, sorted(map(str, clocks))))
                return ""
            return clocks.pop()
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port in ("IOLDO", "IOLTO"):
                return ""
            return self.clock_of_port(cell, "CLK")
        if kind in ("ECLKSYNCB", "CLKDIVF", "DCCA", "ECLKBRIDGECS"):
            if output:
                return ""
            return self.clock_of_port(cell, CLOCK_BUFFERS[kind]) if self.clock_buffer(cell) else None
        if kind == "TRELLIS_IO":
            if not output:
                return ""
            for pattern, clock in PAD_CLOCKS:
                if re.search(pattern, cell):
                    return clock
            return ASYNC
        if kind == "EHXPLLL":
            return ASYNC if port == "LOCK" else ""
        if kind == "TRELLIS_ECLKBUF":
            return ""
        self.problems.append("cell %s has type %s, which the check does not know" % (cell, kind))
        return ""

    # In the 36-bit form port A writes all 36 bits and port B reads them. A
    # dump without block RAM settings is taken to hold only that form, the
    # one the design instantiates.
    def wide(self, cell):
        widths = self.settings.get(cell)
        if widths is None or "DATA_WIDTH_A" not in widths:
            self.assumed_wide.add(cell)
            return True
        try:
            return number(widths["DATA_WIDTH_A"]) == 36
        except ValueError:
            self.problems.append("block RAM %s has width %s" % (cell, widths["DATA_WIDTH_A"]))
            return True

    def name(self, cell):
        if self.kind(cell) == "TRELLIS_FF":
            for arc in self.fanout[cell]:
                if arc[1] == "Q":
                    return arc[5]
        return cell

    def combinational(self, cell):
        kind = self.kind(cell)
        return kind in COMBINATIONAL or (kind == "DCCA" and not self.clock_buffer(cell))

    # CLOCKS INTO EACH COMBINATIONAL CELL
    def propagate(self):
        domains = {}
        pending = {}
        ready = collections.deque()
        for cell in self.cells:
            if self.combinational(cell):
                # A write port of a LUT RAM is sampled by its write clock, so
                # the arc into it is no combinational dependence: a counter
                # that writes back its own read value is no loop.
                pending[cell] = sum(1 for arc in self.fanin[cell]
                                    if self.combinational(arc[0]) and self.through(arc))
                if pending[cell] == 0:
                    ready.append(cell)
        while ready:
            cell = ready.popleft()
            found = set()
            if self.kind(cell) == "TRELLIS_COMB" and (cell, "WCK") in self.pin:
                found.add(self.clock_of_port(cell, "WCK"))
            for arc in self.fanin[cell]:
                if self.through(arc):
                    found |= self.arc_domains(arc, domains)
            domains[cell] = found
            for arc in self.fanout[cell]:
                if arc[2] in pending and self.through(arc):
                    pending[arc[2]] -= 1
                    if pending[arc[2]] == 0:
                        ready.append(arc[2])
        loops = [cell for cell, count in pending.items() if count > 0]
        if loops:
            self.problems.append("%d combinational cells never became ready, first %s" % (len(loops), loops[0]))
        self.domains = domains

    # An arc into a combinational cell passes to its outputs unless it is a
    # clock or a distributed RAM write port.
    def through(self, arc):
        return (arc[2], arc[3]) not in self.clock_ports and not (
            self.kind(arc[2]) == "TRELLIS_COMB" and WRITE_PORTS.match(arc[3]))

    def arc_domains(self, arc, domains):
        if self.combinational(arc[0]):
            return domains.get(arc[0], set())
        clock = self.port_clock(arc[0], arc[1], True)
        return {clock} if clock else set()

    # SOURCES OF ONE ENDPOINT
    # Launching cells of a foreign clock with their largest and smallest
    # arrival in ps after the launching edge.
    def sources(self, arc, capture, memo):
        if not self.combinational(arc[0]):
            clock = self.port_clock(arc[0], arc[1], True)
            if not clock or clock == capture:
                return {}
            kind = self.kind(arc[0])
            start = 0 if clock == ASYNC else FF_CLOCK_TO_Q if kind == "TRELLIS_FF" else HARD_CLOCK_TO_Q
            return {(arc[0], arc[1], clock): (start + arc[4], start + arc[4], [arc])}
        cell = arc[0]
        if self.domains.get(cell, set()) <= {capture}:
            return {}
        if (cell, capture) not in memo:
            found = {}
            step = 0 if self.kind(cell) in ("DCCA", "TRELLIS_RAMW") else LUT_DELAY
            if self.kind(cell) == "TRELLIS_COMB" and (cell, "WCK") in self.pin:
                clock = self.clock_of_port(cell, "WCK")
                if clock and clock != capture:
                    found[(cell, "WCK", clock)] = (LUT_DELAY, LUT_DELAY, [])
            for inner in self.fanin[cell]:
                if not self.through(inner):
                    continue
                add = CARRY_DELAY if inner[3] == "FCI" else step
                for key, (late, early, path) in self.sources(inner, capture, memo).items():
                    late, early = late + add, early + add
                    if key in found:
                        old = found[key]
                        found[key] = (max(late, old[0]), min(early, old[1]), path if late > old[0] else old[2])
                    else:
                        found[key] = (late, early, path)
            memo[(cell, capture)] = found
        result = {}
        for key, (late, early, path) in memo[(cell, capture)].items():
            result[key] = (late + arc[4], early + arc[4], path + [arc])
        return result

    # Every endpoint pin of a sequential cell with its foreign sources
    def crossings(self):
        for cell, port in sorted(self.clock_ports):
            if not self.clock_buffer(cell) and self.kind(cell) != "EHXPLLL":
                self.clock_of_port(cell, port)
        self.propagate()
        memo = {}
        found = []
        for cell in self.cells:
            if self.combinational(cell):
                continue
            for arc in self.fanin[cell]:
                if (cell, arc[3]) in self.clock_ports:
                    continue
                capture = self.port_clock(cell, arc[3], False)
                if not capture:
                    continue
                for (source, port, launch), (late, early, path) in self.sources(arc, capture, memo).items():
                    found.append(Crossing(source, port, launch, cell, arc[3], capture, late, early, path))
        return found


# nextpnr writes a numeric parameter as a string of 32 bits
def number(value):
    if len(value) == 32 and set(value) <= {"0", "1"}:
        return int(value, 2)
    return int(value)


Crossing = collections.namedtuple("Crossing", "source port launch endpoint pin capture late early path register",
                                  defaults=("",))

# Yosys names a mapped flip-flop after the net on its Q pin at mapping time,
# "<register>_TRELLIS_FF_Q" with an optional count. nextpnr keeps one of the
# net's names, which after logic mapping can be a name that the LUT mapper
# made up. The register's own name is then only in the cell name. A cell
# named after its D net ("_TRELLIS_FF_DI") names another signal and is not
# taken.
FLOP_CELL = re.compile(r"^(.+)_TRELLIS_FF_Q(_\d+)?$")


def register_of(cell):
    found = FLOP_CELL.match(cell)
    return found.group(1) + "[" if found else ""


def period(clock, crossing):
    if clock == "faster":
        clocks = [name for name in (crossing.launch, crossing.capture) if name in PERIODS]
        return min(PERIODS[name] for name in clocks)
    clock = {"source": crossing.launch, "capture": crossing.capture}.get(clock, clock)
    return PERIODS[clock]


# The smallest of the row's bounds holds
def bound_ns(row, crossing):
    return min(cycles * period(clock, crossing) for clock, cycles in row.bound)


def match(row, crossing, kinds):
    return ((not row.types or kinds[crossing.endpoint] in row.types)
            and crossing.launch in row.launch and crossing.capture in row.capture
            and re.search(row.pin, crossing.pin) and re.search(row.endpoint, crossing.endpoint)
            and (re.search(row.source, crossing.source)
                 or (crossing.register and re.search(row.source, crossing.register))))


# CAPTURE ENABLES
# A word held by a handshake may be taken only while the synchronized level
# that holds it is high. The synthesized netlist gives every flip-flop that
# the word reaches through logic in another clock, and the truth table of
# its next value over the flops, RAM outputs and pins that feed it. In every
# state in which a bit of the word can change that next value, the second
# stage of the row's synchronizer, or a flop of the capture clock that can
# be set only while that stage is high, must be high. Synthesis can drop the
# name of the second stage but keeps that of the first, so the second stage
# is found as the flop whose data input is the first stage.
CONE_INPUTS = 20
CONE_NETS = 4000
LOGIC_CELLS = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
CLOCK_PINS = {"TRELLIS_FF": ("CLK",), "TRELLIS_DPR16X4": ("WCK",), "DP16KD": ("CLKA", "CLKB"),
              "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"), "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
              "IDDRX2F": ("SCLK",), "ODDRX2F": ("SCLK",)}
MAPPED_NAME = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21)_")


class Untraceable(Exception):
    pass


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                modules = json.load(handle).get("modules", {})
        except (OSError, ValueError, AttributeError) as error:
            raise Untraceable("cannot read netlist %s: %s" % (path, error))
        tops = [module for module in modules.values()
                if str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1"]
        if len(tops) != 1:
            raise Untraceable("netlist %s has %d top modules" % (path, len(tops)))
        self.cells = tops[0].get("cells", {})
        if not self.cells:
            raise Untraceable("netlist %s has no cells" % path)

        # Names, driver and loads of each bit
        self.names = collections.defaultdict(list)
        self.marked = set()
        for name, net in tops[0].get("netnames", {}).items():
            if flag(net.get("attributes", {}).get("async_reg")):
                self.marked.update(bit for bit in net["bits"] if not isinstance(bit, str))
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if len(bits) == 1:
                    self.names[bit].append(name)
                else:
                    position = net.get("offset", 0) + (len(bits) - 1 - index if net.get("upto") else index)
                    self.names[bit].append("%s[%d]" % (name, position))
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell, body in self.cells.items():
            directions = body.get("port_directions", {})
            for port, bits in body.get("connections", {}).items():
                for bit in bits:
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell, port)
                    else:
                        self.loads[bit].append((cell, port))
        self.flops = {self.pin(cell, "Q"): cell for cell in self.cells if self.kind(cell) == "TRELLIS_FF"}
        self.leaf_memo = {}

    def kind(self, cell):
        return self.cells[cell]["type"]

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port)
        return bits[0] if bits else None

    def outputs(self, cell):
        body = self.cells[cell]
        return [bit for port, bits in body["connections"].items()
                if body.get("port_directions", {}).get(port) == "output" for bit in bits]

    def parameter(self, cell, name, default):
        return str(self.cells[cell].get("parameters", {}).get(name, default)).strip()

    def matches(self, bit, pattern):
        return any(re.search(pattern, name) for name in self.names[bit])

    # A flop by the RTL name of its output, else by its cell and source line
    def label(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        kept = [name for name in self.names[bit] if not MAPPED_NAME.search(name)]
        if kept:
            return min(kept, key=lambda name: (name.count("."), len(name), name))
        if bit in self.flops:
            cell = self.flops[bit]
            lines = [re.sub(r":(\d+)\.[-.\d]*$", r":\1", part)
                     for part in self.cells[cell].get("attributes", {}).get("src", "").split("|")
                     if part and "/share/" not in part]
            return "%s (%s)" % (cell, ", ".join(lines)) if lines else cell
        return self.names[bit][0] if self.names[bit] else "net %d" % bit

    # Clock of a sequential cell, by the names of its clock nets
    def clock(self, cell):
        clocks = set()
        for port in CLOCK_PINS.get(self.kind(cell), ()):
            bit = self.pin(cell, port)
            if bit is None or isinstance(bit, str):
                continue
            named = [name for name in self.names[bit] if name in LOGIC]
            clocks.add(named[0] if named else None)
        return clocks.pop() if len(clocks) == 1 else None

    def logic(self, bit):
        return not isinstance(bit, str) and bit in self.driver and self.kind(self.driver[bit][0]) in LOGIC_CELLS

    def inputs(self, cell, port):
        kind = self.kind(cell)
        if kind == "LUT4":
            return [self.pin(cell, name) for name in "ABCD"]
        if kind == "PFUMX":
            return [self.pin(cell, name) for name in ("ALUT", "BLUT", "C0")]
        if kind == "L6MUX21":
            return [self.pin(cell, name) for name in ("D0", "D1", "SD")]
        halves = "0" if port == "S0" else "01"
        return [self.pin(cell, name + half) for half in halves for name in "ABCD"] + [self.pin(cell, "CIN")]

    # Flops, RAM outputs, pins and other cells that feed a bit through logic.
    # A distributed RAM read is logic, but its contents are state, so its
    # output is a leaf.
    def leaves(self, bit):
        if bit not in self.leaf_memo:
            found = set()
            seen = set()
            stack = [bit]
            while stack:
                current = stack.pop()
                if current in ("0", "1") or current in seen:
                    continue
                if current is None or isinstance(current, str):
                    raise Untraceable("logic before %s has an open or undefined input" % self.label(bit))
                seen.add(current)
                if len(seen) > CONE_NETS:
                    raise Untraceable("logic before %s spans more than %d nets" % (self.label(bit), CONE_NETS))
                if self.logic(current):
                    stack.extend(self.inputs(*self.driver[current]))
                else:
                    found.add(current)
            self.leaf_memo[bit] = found
        return self.leaf_memo[bit]

    # Value of a bit over every assignment of the leaves
    def evaluate(self, bit, values, memo):
        if isinstance(bit, str):
            return numpy.full(len(next(iter(values.values()))), bit == "1")
        if bit in values:
            return values[bit]
        if bit not in memo:
            cell, port = self.driver[bit]
            kind = self.kind(cell)
            value = lambda name: self.evaluate(self.pin(cell, name), values, memo)
            if kind == "LUT4":
                memo[bit] = lut(self.parameter(cell, "INIT", "0"), [value(name) for name in "ABCD"])
            elif kind == "PFUMX":
                memo[bit] = numpy.where(value("C0"), value("ALUT"), value("BLUT"))
            elif kind == "L6MUX21":
                memo[bit] = numpy.where(value("SD"), value("D1"), value("D0"))
            else:
                memo[bit] = self.carry(cell, port, value)
        return memo[bit]

    # Each half of a CCU2C is a LUT4 that propagates, with the low LUT2 of
    # the same table as generate unless INJECT1 is set
    def carry(self, cell, port, value):
        carry = value("CIN")
        for half in "01":
            table = self.parameter(cell, "INIT" + half, "0")
            propagate = lut(table, [value(name + half) for name in "ABCD"])
            injected = self.parameter(cell, "INJECT1_" + half, "YES") == "YES"
            if port == "S" + half:
                return propagate ^ (False if injected else carry)
            generate = False if injected else lut(table[-4:], [value("A" + half), value("B" + half)])
            carry = (~propagate & generate) | (propagate & carry)
        return carry

    # Leaves of the next value of a flip-flop
    def next_leaves(self, flop):
        if self.parameter(flop, "LSRMODE", "LSR") == "PRLD":
            raise Untraceable("%s loads its M input on reset" % self.label(self.pin(flop, "Q")))
        pins = [self.pin(flop, "DI")]
        if self.pin(flop, "LSR") is not None:
            pins.append(self.pin(flop, "LSR"))
        if self.parameter(flop, "CEMUX", "1") not in ("0", "1"):
            pins.append(self.pin(flop, "CE"))
        found = {self.pin(flop, "Q")}
        for bit in pins:
            found |= self.leaves(bit)
        return sorted(found, key=str)

    def next_value(self, flop, values):
        memo = {}
        data = self.evaluate(self.pin(flop, "DI"), values, memo)
        mode = self.parameter(flop, "CEMUX", "1")
        if mode in ("0", "1"):
            enable = numpy.full(len(data), mode == "1")
        else:
            enable = self.evaluate(self.pin(flop, "CE"), values, memo) ^ (mode == "INV")
        reset = self.evaluate(self.pin(flop, "LSR") or "0", values, memo) ^ (
            self.parameter(flop, "LSRMUX", "LSR") == "INV")
        kept = numpy.where(enable, data, values[self.pin(flop, "Q")])
        return numpy.where(reset, self.parameter(flop, "REGSET", "RESET") == "SET", kept)


# Yosys writes an attribute as a string, or as 32 bits where it was a number
def flag(value):
    text = str(value or "").strip().lower()
    return text in ("true", "yes") or (text != "" and set(text) <= {"0", "1"} and int(text, 2) != 0)


def lut(table, inputs):
    index = sum(inputs[position].astype(int) << position for position in range(len(inputs)))
    bits = numpy.array([table[-1 - position] == "1" for position in range(2 ** len(inputs))])
    return bits[index]


def assignments(leaves):
    if len(leaves) > CONE_INPUTS:
        raise Untraceable("%d inputs, more than the %d that the check evaluates" % (len(leaves), CONE_INPUTS))
    index = numpy.arange(2 ** len(leaves))
    return {leaf: ((index >> position) & 1).astype(bool) for position, leaf in enumerate(leaves)}, index


# A flop of the capture clock guards a capture when its next value is one
# only where a second stage is high, so a flop set by its reset never does.
def derived(netlist, flop, stages, memo):
    if flop not in memo:
        memo[flop] = False
        try:
            leaves = netlist.next_leaves(flop)
            inputs = [leaf for leaf in leaves if leaf in stages]
            if inputs:
                values, _ = assignments(leaves)
                level = numpy.logical_or.reduce([values[leaf] for leaf in inputs])
                memo[flop] = not (netlist.next_value(flop, values) & ~level).any()
        except Untraceable:
            pass
    return memo[flop]


def capture_enables(path, rows, netlist=None):
    lines = []
    problems = []
    try:
        netlist = netlist or Netlist(path)
    except Untraceable as error:
        return lines, [str(error)]
    flops = netlist.flops

    lines.append("%-40s %7s %8s  %-64s %s" % ("held word", "sources", "captures", "enable from", "result"))
    for row in rows:
        if row.kind != "held":
            continue
        if row.enable is None:
            lines.append("%-40s %7s %8s  %-64s %s" % (row.name, "-", "-", "held by a pointer", "not traced"))
            continue
        row_problems = []
        sources = {bit: cell for bit, cell in flops.items()
                   if netlist.matches(bit, row.source) and netlist.clock(cell) in row.launch}
        source_clocks = {netlist.clock(cell) for cell in sources.values()}

        # Second synchronizer stage
        stages = {}
        for bit, cell in flops.items():
            if not netlist.matches(bit, row.enable):
                continue
            for load, port in netlist.loads[bit]:
                if port == "DI" and netlist.kind(load) == "TRELLIS_FF" and netlist.clock(load) == netlist.clock(cell):
                    stages[netlist.pin(load, "Q")] = "%s, second stage" % re.sub(
                        r"\.meta(\[\d+\])?$", "", netlist.label(bit))
        if not stages:
            row_problems.append("'%s' has no synchronizer %s in the netlist" % (row.name, row.enable))

        # Flops that the word reaches through logic
        captures = set()
        seen = set(sources)
        stack = list(sources)
        while stack:
            bit = stack.pop()
            for cell, port in netlist.loads[bit]:
                kind = netlist.kind(cell)
                following = []
                if kind in LOGIC_CELLS:
                    following = netlist.outputs(cell)
                elif kind == "TRELLIS_DPR16X4" and port == "RAD":
                    following = netlist.cells[cell]["connections"]["DO"]
                elif kind == "TRELLIS_FF":
                    if netlist.clock(cell) not in source_clocks:
                        captures.add(cell)
                elif kind not in CLOCK_PINS or {netlist.clock(cell)} != source_clocks:
                    row_problems.append("'%s' reaches %s (%s), whose enable the check cannot trace"
                                        % (row.name, cell, kind))
                following = [out for out in following if out not in seen]
                seen.update(following)
                stack.extend(following)

        # Truth table of every capture
        guards = collections.Counter()
        memo = {}
        taken = 0
        for cell in sorted(captures):
            output = netlist.pin(cell, "Q")
            clock = netlist.clock(cell)
            if clock not in row.capture:
                row_problems.append("'%s' reaches %s in %s, which the row does not capture"
                                    % (row.name, netlist.label(output), clock))
                continue
            try:
                leaves = netlist.next_leaves(cell)
                values, index = assignments(leaves)
                following = netlist.next_value(cell, values)
                depends = numpy.zeros(len(index), bool)
                for position, leaf in enumerate(leaves):
                    if leaf in sources:
                        depends |= following != following[index ^ (1 << position)]
                guarding = [leaf for leaf in leaves if leaf in stages
                            or (leaf in flops and leaf not in sources and leaf != output
                                and netlist.clock(flops[leaf]) == clock
                                and derived(netlist, flops[leaf], stages, memo))]
            except Untraceable as error:
                row_problems.append("the enable of %s for '%s' cannot be traced: %s"
                                    % (netlist.label(output), row.name, error))
                continue
            if not depends.any():
                continue
            taken += 1
            level = numpy.logical_or.reduce([values[leaf] for leaf in guarding] + [numpy.zeros(len(index), bool)])
            if (depends & ~level).any():
                others = [netlist.label(leaf) for leaf in leaves if leaf not in sources and leaf != output]
                row_problems.append("%s takes '%s' while the synchronized level can be low, its enable comes from %s"
                                    % (netlist.label(output), row.name, ", ".join(others[:6]) or "nothing"))
                continue
            for leaf in guarding:
                guards[stages.get(leaf) or netlist.label(leaf)] += 1

        if not sources:
            row_problems.append("'%s' has no source register in the netlist" % row.name)
        elif not taken:
            row_problems.append("'%s' has no capture register in the netlist" % row.name)
        # Copies of one guard print as one line
        copies = collections.defaultdict(set)
        for guard in guards:
            copies[re.sub(r"\[\d+\]", "[*]", guard)].add(guard)
        names = [min(copies[name]) if len(copies[name]) == 1 else "%s, %d flops" % (name, len(copies[name]))
                 for name in sorted(copies)] or ["-"]
        lines.append("%-40s %7d %8d  %-64s %s" % (
            row.name, len(sources), taken, names[0], "FAILED" if row_problems else "met"))
        for name in names[1:]:
            lines.append("%-40s %7s %8s  %s" % ("", "", "", name))
        problems.extend(row_problems)
    return lines, problems


# FIRST STAGES
# The first flop of a synchronizer can go metastable, so nothing but its
# second stage may sample it. The endpoints of the gray and level rows are
# first stages. The flops of the reset rows form chains, and the first stage
# of a chain is the flop whose data input comes from no other flop of the
# reset rows. With the netlist, every flop marked async_reg whose data input
# comes from no other marked flop is one as well. Logic whose every output
# goes to the data input of the second stage belongs to that stage, because
# synthesis maps a synchronous set of the second stage that way (reg_sync).
SYNCHRONIZER_KINDS = ("gray", "level", "reset")
DATA_PINS = ("DI", "M")


def data_sources(design, cell):
    found = set()
    seen = set()
    stack = [arc for arc in design.fanin[cell] if arc[3] in DATA_PINS]
    while stack:
        source = stack.pop()[0]
        if source in seen:
            continue
        seen.add(source)
        if design.combinational(source):
            stack.extend(arc for arc in design.fanin[source] if design.through(arc))
        else:
            found.add(source)
    return found


def second_stage(design, arc, clock):
    return (design.kind(arc[2]) == "TRELLIS_FF" and arc[3] in DATA_PINS
            and design.port_clock(arc[2], arc[3], False) == clock)


# Flops that a LUT after a first stage feeds, where it feeds nothing else
def second_stage_logic(design, arc, clock):
    outputs = design.fanout[arc[2]]
    if design.kind(arc[2]) != "TRELLIS_COMB" or not design.through(arc) or not outputs:
        return set()
    if all(second_stage(design, out, clock) for out in outputs):
        return {out[2] for out in outputs}
    return set()


def first_stages(design, rows, per_row, cells_of, marked=None):
    lines = []
    problems = []
    chained = set()
    for row in rows:
        if row.kind == "reset":
            chained |= {cells_of[c.endpoint] for c in per_row[row.name]}

    # First stages of each row
    owner = collections.OrderedDict()
    counts = collections.OrderedDict()
    failed = set()
    for row in rows:
        if row.kind not in SYNCHRONIZER_KINDS:
            continue
        stages = set()
        for crossing in per_row[row.name]:
            cell = cells_of[crossing.endpoint]
            if design.kind(cell) != "TRELLIS_FF":
                problems.append("endpoint %s of '%s' is a %s, not a synchronizer flop"
                                % (crossing.endpoint, row.name, design.kind(cell)))
                failed.add(row.name)
            elif row.kind != "reset" or not data_sources(design, cell) & chained:
                stages.add(cell)
        if per_row[row.name] and not stages:
            problems.append("'%s' has no first stage, every flop of it takes its data from another" % row.name)
            failed.add(row.name)
        for cell in sorted(stages):
            owner.setdefault(cell, row.name)
        counts[row.name] = stages
    if marked is not None:
        found = set()
        for cell in sorted(marked):
            if cell not in design.cells:
                problems.append("flop %s, marked async_reg in the netlist, is not in the dump" % cell)
                failed.add("marked async_reg")
                continue
            found.add(cell)
            owner.setdefault(cell, "marked async_reg")
        counts["marked async_reg"] = found

    # Loads of each first stage
    logic = {}
    for cell, name in owner.items():
        clock = design.port_clock(cell, "Q", True)
        direct = {arc[2] for arc in design.fanout[cell] if second_stage(design, arc, clock)}
        seconds = set(direct)
        extra = []
        for arc in design.fanout[cell]:
            if arc[2] in direct:
                continue
            through = second_stage_logic(design, arc, clock)
            if len(through) == 1 and (not direct or through == direct):
                seconds |= through
                logic.setdefault(cell, []).append(arc[2])
            else:
                extra.append("%s.%s" % (design.name(arc[2]), arc[3]))
        stage = design.name(cell)
        if len(seconds) > 1 or extra:
            failed.add(name)
        if len(seconds) > 1:
            problems.append("first stage %s of '%s' drives %d flops (%s), where only its second stage may be"
                            % (stage, name, len(seconds), ", ".join(sorted(design.name(s) for s in seconds))))
        elif extra:
            problems.append("first stage %s of '%s' drives %s besides %s" % (
                stage, name, ", ".join(sorted(extra)),
                "its second stage " + design.name(seconds.pop()) if seconds else "no second stage"))

    lines.append("%-40s %6s %8s  %s" % ("first synchronizer stages", "stages", "logic", "result"))
    for name, stages in counts.items():
        lines.append("%-40s %6d %8d  %s" % (name, len(stages), sum(1 for cell in stages if cell in logic),
                                            "FAILED" if name in failed else "met"))
    for cell in logic:
        lines.append("  %s reaches its second stage through %s" % (design.name(cell), ", ".join(logic[cell])))
    return lines, problems


# Flops marked async_reg whose data input comes from no other marked flop
def marked_first_stages(netlist):
    heads = set()
    problems = []
    for bit, cell in netlist.flops.items():
        if bit not in netlist.marked:
            continue
        try:
            leaves = netlist.leaves(netlist.pin(cell, "DI"))
        except Untraceable as error:
            problems.append("the data input of %s, marked async_reg, cannot be traced: %s" % (cell, error))
            continue
        if not any(leaf in netlist.marked and leaf in netlist.flops for leaf in leaves):
            heads.add(cell)
    return heads, problems


def check(path, rows, list_all=False, marked=None):
    lines = []
    problems = []
    cells, settings, arcs, unparsed = load(path)
    for line in unparsed[:10]:
        problems.append("unparsed dump %s" % line)
    if len(unparsed) > 10:
        problems.append("%d more unparsed lines" % (len(unparsed) - 10))
    if not cells or not arcs:
        problems.append("dump %s has no cells or no nets" % path)
        return lines, problems
    design = Design(cells, settings, arcs)
    found = []
    kinds = {}
    cells_of = {}
    for crossing in design.crossings():
        register = register_of(crossing.source) if design.kind(crossing.source) == "TRELLIS_FF" else ""
        renamed = crossing._replace(source=design.name(crossing.source), endpoint=design.name(crossing.endpoint),
                                    register=register)
        kinds[renamed.endpoint] = design.kind(crossing.endpoint)
        cells_of[renamed.endpoint] = crossing.endpoint
        found.append(renamed)
    problems.extend(design.problems[:20])

    per_row = collections.OrderedDict((row.name, []) for row in rows)
    unlisted = []
    for crossing in found:
        rows_hit = [row for row in rows if match(row, crossing, kinds)]
        if len(rows_hit) > 1:
            problems.append("%s.%s from %s matches %d rows: %s" % (
                crossing.endpoint, crossing.pin, crossing.source, len(rows_hit),
                ", ".join(row.name for row in rows_hit)))
        if rows_hit:
            per_row[rows_hit[0].name].append(crossing)
        else:
            unlisted.append(crossing)

    lines.append("%-40s %-8s %5s %8s %8s %8s %8s  %s" % (
        "crossing", "kind", "paths", "delay", "skew", "bound", "margin", "result"))
    for row in rows:
        paths = per_row[row.name]
        verdict = "met"
        late = skew = bound = margin = None
        if paths:
            late = max(c.late for c in paths) / 1000
            margins = [(bound_ns(row, c) - c.late / 1000, bound_ns(row, c)) for c in paths]
            margin, bound = min(margins)
            if row.kind == "gray":
                skew = (max(c.late for c in paths) - min(c.early for c in paths)) / 1000
                skew_bound = period("source", paths[0])
                if skew_bound - skew < margin:
                    margin, bound = skew_bound - skew, skew_bound
        if not paths and row.expected:
            verdict = "NO PATHS"
            problems.append("crossing '%s' has no paths" % row.name)
        elif paths and not row.expected:
            verdict = "UNEXPECTED"
            problems.append("crossing '%s' has %d paths, none expected" % (row.name, len(paths)))
        elif paths and margin < 0:
            verdict = "MISSED"
            problems.append("crossing '%s' misses its bound of %.2f ns by %.2f ns" % (row.name, bound, -margin))
        figure = lambda value: "-" if value is None else "%.2f" % value
        lines.append("%-40s %-8s %5d %8s %8s %8s %8s  %s" % (
            row.name, row.kind, len(paths), figure(late), figure(skew),
            figure(bound if paths else bound_ns(row, Crossing("", "", row.launch[0], "", "", row.capture[0],
                                                              0, 0, []))),
            figure(margin), verdict))

    if design.assumed_wide:
        lines.append("")
        lines.append("%d block RAMs without width settings in the dump, taken as 36 bits wide"
                     % len(design.assumed_wide))
    if unlisted:
        lines.append("")
        lines.append("unlisted crossings")
        for c in sorted(unlisted, key=lambda c: (c.capture, c.endpoint, c.pin)):
            lines.append("  %s -> %s  %s.%s <- %s.%s  %.2f ns" % (
                c.launch, c.capture, c.endpoint, c.pin, c.source, c.port, c.late / 1000))
        problems.append("%d cross-clock endpoints match no crossing" % len(unlisted))
    if list_all:
        lines.append("")
        for c in sorted(found, key=lambda c: (c.capture, c.endpoint, c.pin)):
            lines.append("  %s -> %s  %s.%s <- %s.%s  %.2f ns" % (
                c.launch, c.capture, c.endpoint, c.pin, c.source, c.port, c.late / 1000))

    stage_lines, stage_problems = first_stages(design, rows, per_row, cells_of, marked)
    lines += [""] + stage_lines
    problems.extend(stage_problems)
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="List and bound every clock crossing of a routed design.")
    parser.add_argument("dump", nargs="?")
    parser.add_argument("--netlist", help="synthesized JSON netlist, to trace the capture enable of each held word")
    parser.add_argument("--list", action="store_true", help="print every cross-clock endpoint")
    args = parser.parse_args()
    if not args.dump and not args.netlist:
        parser.error("give a timing dump, a netlist or both")

    # The source trace recurses once per LUT, and carry chains are long.
    sys.setrecursionlimit(20000)
    # A netlist that cannot be read fails in the capture enables below.
    netlist = marked = None
    marked_problems = []
    if args.netlist and args.dump:
        try:
            netlist = Netlist(args.netlist)
            marked, marked_problems = marked_first_stages(netlist)
        except Untraceable:
            pass
    lines, problems = check(args.dump, ROWS, args.list, marked) if args.dump else ([], [])
    problems += marked_problems
    if args.netlist:
        enable_lines, enable_problems = capture_enables(args.netlist, ROWS, netlist)
        lines += [""] * bool(lines) + enable_lines
        problems += enable_problems
    for line in lines:
        print(line)
    sys.stdout.flush()
    for problem in problems:
        print("crossing_check: %s" % problem, file=sys.stderr)
    if problems:
        print("crossing_check: FAILED with %d problems" % len(problems), file=sys.stderr)
        return 1
    print("crossing_check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
