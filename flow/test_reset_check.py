import gzip
import json
import os
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
sys.path.insert(0, FLOW)

import reset_check  # noqa: E402

TOP = "00000000000000000000000000000001"


# A netlist with every listed copy of the two domain resets, each with three
# direct loads and one through a LUT, and the routed dump that nextpnr would
# write for it, the clocks on their global buffers.
class ResetDesign:
    def __init__(self):
        self.cells = {}
        self.bits = {}
        self.aliases = {}
        self.delays = {}
        self.cell("u_clock_reset.u_pll", "EHXPLLL", {}, {"CLKOS2": "core_clk", "CLKOS3": "reg_clk"})
        for reset, clock, port, copies in reset_check.DOMAINS:
            synchronizer = "u_clock_reset.%s_sync[1]" % reset[4:]
            self.flop(synchronizer, clock, "u_clock_reset.rst_board", "u_clock_reset.%s_sync[0]" % reset[4:],
                      "SET")
            self.aliases[port] = self.aliases[reset] = synchronizer
            for copy in copies:
                self.flop(copy, clock, synchronizer, "0", "SET")
                unit, leaf = copy.rsplit(".", 1)
                unit = unit if leaf == "rst_local" else copy
                for index in range(3):
                    self.flop("%s.state[%d]" % (unit, index), clock, copy, "%s.next[%d]" % (unit, index))
                self.cell(unit + ".clear_LUT4_Z", "LUT4", {"A": copy, "B": unit + ".clear_request"},
                          {"Z": unit + ".clear"})
                self.flop(unit + ".count", clock, unit + ".clear", unit + ".count_next")

    def bit(self, net):
        if net in ("0", "1"):
            return net
        return self.bits.setdefault(net, len(self.bits) + 2)

    def cell(self, name, kind, inputs, outputs, parameters=None):
        ports = dict(inputs, **outputs)
        self.cells[name] = {
            "type": kind,
            "connections": {port: [self.bit(net)] for port, net in ports.items()},
            "port_directions": {port: "output" if port in outputs else "input" for port in ports},
            "parameters": parameters or {}}

    def flop(self, name, clock, lsr, data, regset="RESET", mode="ASYNC"):
        self.cell(name + "_TRELLIS_FF_Q", "TRELLIS_FF", {"CLK": clock, "LSR": lsr, "DI": data}, {"Q": name},
                  {"REGSET": regset, "SRMODE": mode})

    def netlist(self, path):
        names = {net: {"bits": [bit]} for net, bit in self.bits.items()}
        for alias, net in self.aliases.items():
            names[alias] = {"bits": [self.bits[net]]}
        top = {"attributes": {"top": TOP}, "cells": self.cells, "netnames": names}
        path.write_text(json.dumps({"modules": {"chbuf_top": top}}))

    def dump(self, path, extra=""):
        kinds = {"LUT4": "TRELLIS_COMB"}
        ports = {"Z": "F"}
        net_of = {bit: net for net, bit in self.bits.items()}
        drivers = {}
        users = {}
        lines = []
        for index, (name, body) in enumerate(sorted(self.cells.items())):
            lines.append("C\t%s\t%s\t%d\t%d\n" % (name, kinds.get(body["type"], body["type"]), index % 50, index // 50))
            for port, (bit,) in body["connections"].items():
                port = ports.get(port, port)
                if body["port_directions"][port if port != "F" else "Z"] == "output":
                    drivers[bit] = (name, port)
                elif not isinstance(bit, str):
                    users.setdefault(bit, []).append((name, port))
        for clock in ("core_clk", "reg_clk"):
            lines.append("C\t$gbuf$%s\tDCCA\t0\t0\n" % clock)
        for bit, loads in users.items():
            if bit not in drivers:
                continue
            net = net_of[bit]
            source = drivers[bit]
            if net in ("core_clk", "reg_clk"):
                lines.append("N\t%s\t%s\t%s\t$gbuf$%s\tCLKI\t0\n" % (net, source[0], source[1], net))
                source, net = ("$gbuf$" + net, "CLKO"), "$glbnet$" + net
            for cell, port in loads:
                delay = self.delays.get((cell, port), 600)
                lines.append("N\t%s\t%s\t%s\t%s\t%s\t%d\n" % (net, source[0], source[1], cell, port, delay))
        with gzip.open(path, "wt") as handle:
            handle.write("".join(lines) + extra)


# Adds the reset design to another test's netlist and dump, for the checks
# that share them in the place and route target.
def add_reset_design(netlist_path, dump_path):
    design = ResetDesign()
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    top = next(module for module in netlist["modules"].values()
               if str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1")
    used = [bit for net in top["netnames"].values() for bit in net["bits"]]
    used += [bit for body in top["cells"].values() for bits in body["connections"].values() for bit in bits]
    offset = max((bit for bit in used if not isinstance(bit, str)), default=0) + 1
    shared = {net: top["netnames"][net]["bits"][0] for net in ("core_clk", "reg_clk") if net in top["netnames"]}
    moved = {bit: shared.get(net, bit + offset) for net, bit in design.bits.items()}
    design.bits = {net: moved[bit] for net, bit in design.bits.items()}
    for body in design.cells.values():
        body["connections"] = {port: [moved.get(bit, bit) for bit in bits]
                               for port, bits in body["connections"].items()}
    top["cells"].update(design.cells)
    names = {net: {"bits": [bit]} for net, bit in design.bits.items() if net not in top["netnames"]}
    names.update((alias, {"bits": [design.bits[net]]}) for alias, net in design.aliases.items()
                 if alias not in top["netnames"])
    top["netnames"].update(names)
    with open(netlist_path, "w") as handle:
        json.dump(netlist, handle)
    with gzip.open(dump_path, "rt") as handle:
        before = handle.read()
    design.dump(dump_path)
    with gzip.open(dump_path, "rt") as handle:
        added = handle.read()
    with gzip.open(dump_path, "wt") as handle:
        handle.write(before + added)


def run_check(tmp_path, design, extra=""):
    design.netlist(tmp_path / "netlist.json")
    design.dump(tmp_path / "dump.tsv.gz", extra)
    result = subprocess.run([sys.executable, os.path.join(FLOW, "reset_check.py"), str(tmp_path / "dump.tsv.gz"),
                             "--netlist", str(tmp_path / "netlist.json")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_reset_check_passes_every_listed_copy(tmp_path):
    status, output = run_check(tmp_path, ResetDesign())
    assert status == 0, output
    assert output.splitlines()[-1] == "reset_check: passed"
    for reset, clock, port, copies in reset_check.DOMAINS:
        assert "%s to its copies" % reset in output
        for copy in copies:
            assert any(line.startswith(copy + " ") and line.endswith("met") for line in output.splitlines()), copy
    # 400 ps clock to output, 180 ps of LUT, two routes of 600 ps and 287 ps recovery
    line = next(line for line in output.splitlines() if line.startswith("u_cal_store.rst_local "))
    assert line.split()[2:7] == ["4", "1.38", "2.07", "10.00", "7.93"], line


def test_reset_check_fails_a_release_over_the_period(tmp_path):
    design = ResetDesign()
    design.delays[("u_core_engine.u_lane_1.state[2]_TRELLIS_FF_Q", "LSR")] = 9400
    status, output = run_check(tmp_path, design)
    assert status == 1
    assert ("u_core_engine.u_lane_1.rst_local releases u_core_engine.u_lane_1.state[2] in 10.09 ns,"
            " over the 10.00 ns period") in output


def test_reset_check_fails_a_slow_route_into_a_copy(tmp_path):
    design = ResetDesign()
    design.delays[("u_host_port.rst_reg_handshake_TRELLIS_FF_Q", "LSR")] = 19400
    status, output = run_check(tmp_path, design)
    assert status == 1
    assert "rst_reg to its copies releases u_host_port.rst_reg_handshake in 20.09 ns" in output


def test_reset_check_fails_a_load_without_a_routed_path(tmp_path):
    design = ResetDesign()
    design.dump(tmp_path / "full.tsv.gz")
    design.netlist(tmp_path / "netlist.json")
    with gzip.open(tmp_path / "full.tsv.gz", "rt") as handle:
        lines = [line for line in handle if not line.endswith("\tg_lane[1].u_stats_select.count_TRELLIS_FF_Q\tLSR\t600\n")]
    with gzip.open(tmp_path / "dump.tsv.gz", "wt") as handle:
        handle.write("".join(lines))
    result = subprocess.run([sys.executable, os.path.join(FLOW, "reset_check.py"), str(tmp_path / "dump.tsv.gz"),
                             "--netlist", str(tmp_path / "netlist.json")], capture_output=True, text=True)
    assert result.returncode == 1
    assert ("load g_lane[1].u_stats_select.count of copy g_lane[1].u_stats_select.rst_local has no routed path"
            in result.stderr)


def test_reset_check_fails_an_unparsed_line(tmp_path):
    status, output = run_check(tmp_path, ResetDesign(), extra="N\tnet\tonly\tfour\n")
    assert status == 1
    assert "unparsed dump line" in output


def test_reset_check_fails_a_reset_through_a_dcca(tmp_path):
    design = ResetDesign()
    synchronizer = design.aliases["rst_core"]
    design.cell("u_clock_reset.core_reset_buffer", "DCCA", {"CLKI": synchronizer, "CE": "1"},
                {"CLKO": "rst_core_global"})
    copy = design.cells["u_tx_link.rst_core_local_TRELLIS_FF_Q"]
    copy["connections"]["LSR"] = [design.bit("rst_core_global")]
    status, output = run_check(tmp_path, design)
    assert status == 1
    assert "DCCA u_clock_reset.core_reset_buffer in the netlist carries rst_core, which is not a PLL clock" in output
    assert "rst_core goes through DCCA u_clock_reset.core_reset_buffer" in output
    assert "DCCA u_clock_reset.core_reset_buffer carries u_clock_reset.core_sync[1], which is not a clock" in output
    assert ("reset net rst_core_global reaches u_tx_link.rst_core_local_TRELLIS_FF_Q.LSR through DCCA"
            in output)


def test_reset_check_fails_merged_copies(tmp_path):
    design = ResetDesign()
    merged = design.cells.pop("u_core_engine.u_reader_1.rst_local_TRELLIS_FF_Q")
    kept = design.bits["u_core_engine.u_reader_0.rst_local"]
    design.aliases["u_core_engine.u_reader_1.rst_local"] = "u_core_engine.u_reader_0.rst_local"
    for body in design.cells.values():
        if body["connections"].get("LSR") == merged["connections"]["Q"]:
            body["connections"]["LSR"] = [kept]
    status, output = run_check(tmp_path, design)
    assert status == 1
    assert ("copies u_core_engine.u_reader_0.rst_local, u_core_engine.u_reader_1.rst_local of rst_core"
            " are merged into one flop") in output


def test_reset_check_fails_a_missing_copy(tmp_path):
    design = ResetDesign()
    copy = design.cells.pop("u_report_writer.rst_local_TRELLIS_FF_Q")
    for body in design.cells.values():
        if body["connections"].get("LSR") == copy["connections"]["Q"]:
            body["connections"]["LSR"] = [design.bits[design.aliases["rst_core"]]]
    status, output = run_check(tmp_path, design)
    assert status == 1
    assert "copy u_report_writer.rst_local of rst_core is not in the netlist" in output
    assert "u_report_writer.state[0] takes rst_core at its LSR directly, not through a copy" in output
    assert "u_report_writer.count takes rst_core at its LSR through logic" not in output


def test_reset_check_fails_an_unlisted_copy(tmp_path):
    design = ResetDesign()
    design.flop("u_extra.rst_local", "core_clk", design.aliases["rst_core"], "0", "SET")
    design.flop("u_extra.state", "core_clk", "u_extra.rst_local", "u_extra.next")
    status, output = run_check(tmp_path, design)
    assert status == 1
    assert "rst_core has a copy u_extra.rst_local that the check does not list" in output


def test_reset_check_fails_a_copy_with_too_many_loads(tmp_path):
    design = ResetDesign()
    for index in range(reset_check.COPY_LOADS):
        design.flop("u_cal_store.wide[%d]" % index, "core_clk", "u_cal_store.rst_local", "u_cal_store.in")
    status, output = run_check(tmp_path, design)
    assert status == 1
    assert "copy u_cal_store.rst_local drives 1504 LSR inputs, more than 1500" in output


def test_reset_check_fails_a_copy_of_a_copy(tmp_path):
    design = ResetDesign()
    design.flop("u_cal_store.rst_nested", "core_clk", "u_cal_store.rst_local", "0", "SET")
    design.flop("u_cal_store.far", "core_clk", "u_cal_store.rst_nested", "u_cal_store.far_next")
    design.delays[("u_cal_store.far_TRELLIS_FF_Q", "LSR")] = 15000
    status, output = run_check(tmp_path, design)
    assert status == 1
    assert "u_cal_store.rst_nested, a load of copy u_cal_store.rst_local, drives the LSR of 1 flops" in output


def test_reset_check_fails_a_synchronous_copy(tmp_path):
    design = ResetDesign()
    cell = design.cells["u_report_writer.rst_local_TRELLIS_FF_Q"]
    cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
    status, output = run_check(tmp_path, design)
    assert status == 1
    assert "copy u_report_writer.rst_local of rst_core is set synchronously" in output


def test_reset_check_fails_without_a_netlist(tmp_path):
    ResetDesign().dump(tmp_path / "dump.tsv.gz")
    result = subprocess.run([sys.executable, os.path.join(FLOW, "reset_check.py"), str(tmp_path / "dump.tsv.gz"),
                             "--netlist", str(tmp_path / "none.json")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read netlist" in result.stderr


def test_reset_copies_match_the_clock_plan():
    with open(os.path.join(ROOT, "doc", "clocks.rst")) as handle:
        text = handle.read()
    lines = text.split("\nReset copies\n~~~~~~~~~~~~\n")[1].splitlines()
    rules = [number for number, line in enumerate(lines) if line.startswith("=")][:3]
    assert len(rules) == 3, "the reset copies table needs a header and closing rule"
    width = len(lines[rules[0]].split()[0])
    names = [line[:width].strip().strip("`") for line in lines[rules[1] + 1:rules[2]] if line[:width].strip()]
    assert names == [copy for _, _, _, copies in reset_check.DOMAINS for copy in copies]


# nextpnr can name the last synchronizer stage after the clock_reset port,
# and synthesis names the first stage of the register reset after that.
def synchronizer_names(names):
    from test_flow_scripts import crossing_design
    cells, nets = crossing_design()
    for name, clock in names:
        cells[name] = "TRELLIS_FF"
        nets += [("$glbnet$" + clock, "$gbuf$" + clock, "CLKO", name, "CLK", 0),
                 ("reset_n$tr_io", "reset_n$tr_io", "O", name, "LSR", 3000)]
    return cells, nets


def test_crossing_check_takes_the_synchronizers_by_their_port_names(tmp_path):
    from test_flow_scripts import check_crossings
    cells, nets = synchronizer_names([("rst_core", "core_clk"), ("rst_reg", "reg_clk"),
                                      ("rst_reg_TRELLIS_FF_Q_DI_LUT4_Z_C[0]", "reg_clk")])
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 0, output


def test_crossing_check_fails_a_release_into_another_flop(tmp_path):
    from test_flow_scripts import check_crossings
    cells, nets = synchronizer_names([("rst_core_local", "core_clk")])
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 1
    assert "async -> core_clk  rst_core_local.LSR <- reset_n$tr_io.O" in output
