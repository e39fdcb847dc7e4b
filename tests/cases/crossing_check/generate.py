#!/usr/bin/env python3
import json
import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
CREATOR = "tests/cases/crossing_check/generate.py"
TOP = "00000000000000000000000000000001"


class Netlist:
    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.bits = 2

    def wire(self, name=None):
        bit = self.bits
        self.bits += 1
        if name:
            self.netnames[name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def vector(self, name, width):
        bits = [self.wire() for _ in range(width)]
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def alias(self, bit, name):
        self.netnames[name] = {"hide_name": 0, "bits": [bit], "attributes": {}}

    def cell(self, name, kind, parameters, inputs, outputs):
        directions = dict({port: "input" for port in inputs}, **{port: "output" for port in outputs})
        connections = {port: [bit] for port, bit in list(inputs.items()) + list(outputs.items())}
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}

    # Flip-flop as synth_ecp5 maps it, named after its output net
    def flop(self, output, clock, data, enable=None, inverted=False, reset=None, set_on_reset=False):
        name = "%s_TRELLIS_FF_Q" % self.name_of(output)
        while name in self.cells:
            name += "_1"
        parameters = {"CEMUX": "1 " if enable is None else "INV" if inverted else "CE", "CLKMUX": "CLK",
                      "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": "SET" if set_on_reset else "RESET"}
        if reset is not None:
            parameters["SRMODE"] = "ASYNC"
        inputs = {"CLK": self.named(clock), "DI": data, "LSR": "0" if reset is None else self.named(reset)}
        if enable is not None:
            inputs["CE"] = enable
        self.cell(name, "TRELLIS_FF", parameters, inputs, {"Q": output})
        return output

    # Stand-in for logic that the check does not look at: a flop holding itself
    def register(self, name, clock):
        bit = self.wire(name)
        return self.flop(bit, clock, bit)

    def lut(self, function, *inputs):
        table = "".join("1" if function(*[(index >> position) & 1 for position in range(len(inputs))]) else "0"
                        for index in reversed(range(16)))
        output = self.wire()
        pins = dict(zip("ABCD", list(inputs) + ["0"] * (4 - len(inputs))))
        self.cell("$abc$lut$%d" % output, "LUT4", {"INIT": table}, pins, {"Z": output})
        return output

    def named(self, name):
        if name not in self.netnames:
            self.wire(name)
        return self.netnames[name]["bits"][0]

    def name_of(self, bit):
        for name, net in self.netnames.items():
            if bit in net["bits"]:
                if len(net["bits"]) == 1:
                    return name
                return "%s[%d]" % (name, net["bits"].index(bit))
        return "$auto$%d" % bit

    def text(self):
        module = {"attributes": {"top": TOP}, "ports": {}, "cells": self.cells, "netnames": self.netnames}
        return json.dumps({"creator": CREATOR, "modules": {"chbuf_top": module}}, indent=1, sort_keys=True) + "\n"


# One host_handshake: request word from reg_clk, response word back to it.
# The second stage of the acknowledge synchronizer keeps only a name that the
# LUT mapper made up, as in the synthesized design.
def handshake(netlist, path, far_clock, far_reset, request_width, response_width):
    wires = {}
    start = netlist.register(path + ".start", "reg_clk")
    req = netlist.flop(netlist.wire(path + ".req"), "reg_clk", start, reset="rst_reg")
    if request_width:
        data = [netlist.register("%s.start_data[%d]" % (path, bit), "reg_clk") for bit in range(request_width)]
        hold = netlist.vector(path + ".req_hold", request_width)
        wires["request"] = [netlist.flop(hold[bit], "reg_clk", data[bit], enable=start) for bit in range(request_width)]

    # Request into the far clock
    meta = netlist.flop(netlist.wire(path + ".u_req_sync.meta"), far_clock, req, reset=far_reset, set_on_reset=True)
    seen = netlist.wire(path + ".u_req_sync.q")
    netlist.alias(seen, path + ".req_far")
    netlist.flop(seen, far_clock, meta, reset=far_reset, set_on_reset=True)
    last = netlist.flop(netlist.wire(path + ".req_last"), far_clock, seen, reset=far_reset, set_on_reset=True)
    valid = netlist.lut(lambda level, before: level and not before, seen, last)
    wires.update(seen=seen, last=last, valid=valid)

    # Response word and acknowledge
    ack = netlist.flop(netlist.wire(path + ".ack"), far_clock, seen, reset=far_reset)
    if response_width:
        acked = netlist.flop(netlist.wire(path + ".g_hold[0].acked"), far_clock, seen, reset=far_reset,
                             set_on_reset=True)
        answer = [netlist.register("%s.far_response[%d]" % (path, bit), far_clock) for bit in range(response_width)]
        hold = netlist.vector(path + ".rsp_hold", response_width)
        words = [netlist.flop(hold[bit], far_clock, answer[bit], enable=acked, inverted=True)
                 for bit in range(response_width)]

        # Acknowledge into reg_clk and the response capture
        meta = netlist.flop(netlist.wire(path + ".u_ack_sync.meta"), "reg_clk", ack, reset="rst_reg",
                            set_on_reset=True)
        seen = netlist.flop(netlist.wire(path + ".u_ack_sync.meta_TRELLIS_FF_DI_Q[1]"), "reg_clk", meta,
                            reset="rst_reg", set_on_reset=True)
        take = netlist.wire(path + ".take")
        netlist.flop(take, "reg_clk", netlist.lut(lambda up, level, taken: up and level and not taken, req, seen, take),
                     reset="rst_reg")
        taking = netlist.wire(path + ".g_hold[0].taking")
        netlist.flop(taking, "reg_clk", netlist.lut(lambda up, level, taken: up and level and not taken,
                                                    req, seen, take), reset="rst_reg")
        response = netlist.vector(path + ".response", response_width)
        for bit in range(response_width):
            netlist.flop(response[bit], "reg_clk", words[bit], enable=taking, reset="rst_reg")
    return wires


# The held words of the host port, wired as synth_ecp5 maps the RTL. The
# wrong variant takes the enable of the first address bit from the
# configuration request instead of the command request.
def design(wrong=False):
    netlist = Netlist()
    configuration = handshake(netlist, "u_host_port.u_cfg_xfer", "core_clk", "rst_core", 4, 0)
    command = handshake(netlist, "u_host_port.u_cmd_xfer", "core_clk", "rst_core", 4, 3)
    for unit, clock in [("core", "core_clk"), ("rx", "rx_clk"), ("tx", "tx_clk")]:
        handshake(netlist, "u_host_port.u_%s_snap.u_handshake" % unit, clock, "rst_" + unit, 0, 4)

    # Configuration copy, loaded a cycle after the request is seen
    load = netlist.flop(netlist.wire("u_host_port.g_cfg_slice[0].load"), "core_clk", configuration["valid"],
                        reset="rst_core")
    copy = netlist.vector("u_host_port.cfg_core", 4)
    for bit in range(4):
        netlist.flop(copy[bit], "core_clk", configuration["request"][bit], enable=load, reset="rst_core")

    # Command execution, bit 3 of the word selects a write or a commit
    operation = command["request"][3]
    address = netlist.vector("u_host_port.cal_wr_addr", 3)
    for bit in range(3):
        seen = configuration["seen"] if wrong and bit == 0 else command["seen"]
        write = netlist.lut(lambda level, before, op: level and not before and op, seen, command["last"], operation)
        netlist.flop(address[bit], "core_clk", command["request"][bit], enable=write, reset="rst_core")
    commit = netlist.lut(lambda valid, op: valid and not op, command["valid"], operation)
    netlist.flop(netlist.wire("u_host_port.cal_commit_req"), "core_clk", commit, reset="rst_core")
    return netlist


# Both netlists are committed, written by this script
def main():
    for name, wrong in [("handshakes.json", False), ("wrong_enable.json", True)]:
        with open(os.path.join(FOLDER, name), "w") as handle:
            handle.write(design(wrong).text())
        print("wrote tests/cases/crossing_check/%s" % name)


if __name__ == "__main__":
    main()
