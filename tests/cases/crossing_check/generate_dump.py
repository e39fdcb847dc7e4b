#!/usr/bin/env python3
import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
CREATOR = "tests/cases/crossing_check/generate_dump.py"


class Dump:
    def __init__(self):
        self.cells = {}
        self.arcs = []

    def cell(self, name, kind):
        self.cells[name] = kind
        return name

    def arc(self, net, driver, port, load, pin, delay=800):
        self.arcs.append((net, driver, port, load, pin, delay))

    def flop(self, name, clock):
        self.cell(name, "TRELLIS_FF")
        self.arc("$glbnet$" + clock, "$gbuf$" + clock, "CLKO", name, "CLK", 0)
        return name

    # Register named after its output net, as synthesis names it
    def register(self, net, clock):
        return net, self.flop(net + "_TRELLIS_FF_Q", clock)

    # A LUT of the capture clock after each second stage, into a flop
    def logic(self, net, driver, clock):
        lut = self.cell(net + "_LUT4_A", "TRELLIS_COMB")
        self.arc(net, driver, "Q", lut, "A", 400)
        self.arc(net + "_LUT4_A_Z", lut, "F", self.flop(net + "_LUT4_A_Z_TRELLIS_FF_DI", clock), "DI", 100)

    # Two-flop synchronizer of one level per source. nextpnr keeps the RTL
    # name of the first stage, and the second stage is named after its data
    # input unless a name is given.
    def synchronizer(self, path, sources, clock, second=None):
        for bit, (net, driver) in enumerate(sources):
            index = "[%d]" % bit if len(sources) > 1 else ""
            count = "_%d" % bit if bit else ""
            first = self.flop("%s.meta_TRELLIS_FF_Q%s" % (path, count), clock)
            self.arc(net, driver, "Q", first, "M")
            if second is None:
                cell = self.flop("%s.meta_TRELLIS_FF_DI%s" % (path, count), clock)
                output = cell + "_Q[0]"
            else:
                cell = self.flop(second + "_TRELLIS_FF_Q", clock)
                output = second
            self.arc("%s.meta%s" % (path, index), first, "Q", cell, "M", 300)
            self.logic(output, cell, clock)

    # Data word taken in another clock without a synchronizer
    def word(self, source, source_clock, target, target_clock, pin="M", delay=800):
        net, driver = self.register(source, source_clock)
        self.arc(net, driver, "Q", self.flop(target, target_clock), pin, delay)

    def text(self):
        lines = ["# Written by %s" % CREATOR]
        lines += ["C\t%s\t%s\t1\t1" % (name, kind) for name, kind in self.cells.items()]
        lines += ["N\t" + "\t".join(str(field) for field in arc) for arc in self.arcs]
        return "\n".join(lines) + "\n"


def pad(dump, name):
    return name + "$TRELLIS_IO_IN", dump.cell(name + "$tr_io", "TRELLIS_IO")


# CLOCK TREE
def clocks(dump):
    for name, kind in [("u_clock_reset.u_pll", "EHXPLLL"), ("pl_clk$tr_io", "TRELLIS_IO"),
                       ("u_rx_link.edge_sync", "ECLKSYNCB"), ("u_rx_link.divider", "CLKDIVF"),
                       ("u_tx_link.edge_data", "ECLKSYNCB"), ("u_tx_link.divider", "CLKDIVF")]:
        dump.cell(name, kind)
    for clock in ["core_clk", "reg_clk", "rx_clk", "tx_clk"]:
        dump.cell("$gbuf$" + clock, "DCCA")
    dump.arc("pl_clk$TRELLIS_IO_IN", "pl_clk$tr_io", "O", "u_rx_link.edge_sync", "ECLKI", 250)
    dump.arc("u_rx_link.rx_eclk", "u_rx_link.edge_sync", "ECLKO", "u_rx_link.divider", "CLKI", 0)
    dump.arc("rx_clk", "u_rx_link.divider", "CDIVX", "$gbuf$rx_clk", "CLKI", 150)
    dump.arc("pll_eclk", "u_clock_reset.u_pll", "CLKOP", "u_tx_link.edge_data", "ECLKI", 150)
    dump.arc("u_tx_link.eclk", "u_tx_link.edge_data", "ECLKO", "u_tx_link.divider", "CLKI", 0)
    dump.arc("tx_clk", "u_tx_link.divider", "CDIVX", "$gbuf$tx_clk", "CLKI", 150)
    dump.arc("core_clk", "u_clock_reset.u_pll", "CLKOS2", "$gbuf$core_clk", "CLKI", 0)
    dump.arc("reg_clk", "u_clock_reset.u_pll", "CLKOS3", "$gbuf$reg_clk", "CLKI", 0)


# RESET CHAINS
# The core and host receive chains start from the packer's constant. The
# register chain takes the reset pulse synchronously, so a LUT lies between
# its two stages.
def resets(dump):
    ground = dump.cell("$PACKER_GND", "TRELLIS_COMB")
    reset_pin = pad(dump, "reset_n")
    for reset, clock in [("core", "core_clk"), ("reg", "reg_clk")]:
        first = dump.flop("u_clock_reset.core_sync_TRELLIS_FF_Q_1" if reset == "core"
                          else "u_clock_reset.reg_sync_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_Q", clock)
        second = dump.flop("u_clock_reset.%s_sync_TRELLIS_FF_Q" % reset, clock)
        for cell in (first, second):
            dump.arc(reset_pin[0], reset_pin[1], "O", cell, "LSR", 3000)
        if reset == "core":
            dump.arc("$PACKER_GND_NET", ground, "F", first, "M", 300)
            dump.arc("u_clock_reset.core_sync[0]", first, "Q", second, "M", 300)
        else:
            request = dump.register("rst_reg_req", "reg_clk")
            lut = dump.cell("u_clock_reset.reg_sync_TRELLIS_FF_Q_DI_LUT4_Z", "TRELLIS_COMB")
            dump.arc(request[0], request[1], "Q", first, "M", 1500)
            dump.arc(request[0], request[1], "Q", lut, "C", 1600)
            dump.arc("u_clock_reset.reg_sync_TRELLIS_FF_Q_DI_LUT4_Z_D[1]", first, "Q", lut, "D", 600)
            dump.arc("u_clock_reset.reg_sync_TRELLIS_FF_Q_DI[1]", lut, "F", second, "DI", 100)

        # Global network
        buffer = dump.cell("u_clock_reset.%s_reset_buffer" % reset, "DCCA")
        dump.arc("u_clock_reset.%s_sync[1]" % reset, second, "Q", buffer, "CLKI", 1200)
        dump.arc("rst_" + reset, buffer, "CLKO", dump.flop("rst_%s_load" % reset, clock), "LSR", 0)

    # Host receive reset request
    request = dump.register("u_host_port.ctrl_rst_rx", "reg_clk")
    first = dump.flop("u_host_port.u_rx_reset.chain_TRELLIS_FF_Q", "rx_clk")
    second = dump.flop("u_host_port.rst_rx_TRELLIS_FF_Q", "rx_clk")
    for cell in (first, second):
        dump.arc(request[0], request[1], "Q", cell, "LSR", 2000)
    dump.arc("$PACKER_GND_NET", ground, "F", first, "M", 300)
    dump.arc("u_host_port.u_rx_reset.chain[0]", first, "Q", second, "M", 300)
    dump.arc("u_host_port.rst_rx", second, "Q", dump.flop("u_host_port.u_rx_snap.u_handshake.ack", "rx_clk"), "LSR",
             900)


# CROSSINGS
# One path or synchronizer for each row of the crossings table
def crossings(dump):
    pointers = [("rx", "commit", "rx_clk", "core_clk"), ("rx", "release", "core_clk", "rx_clk"),
                ("tx", "commit", "core_clk", "tx_clk"), ("tx", "sent", "tx_clk", "core_clk")]
    for unit, pointer, source, capture in pointers:
        sources = [dump.register("u_%s_link.%s_gray[%d]" % (unit, pointer, bit), source) for bit in range(4)]
        dump.synchronizer("u_%s_link.%s_sync" % (unit, pointer), sources, capture)

    # Header words
    ram = dump.cell("u_rx_link.header_word.0.0$DPRAM_COMB0", "TRELLIS_COMB")
    dump.arc("$glbnet$rx_clk", "$gbuf$rx_clk", "CLKO", ram, "WCK", 0)
    dump.arc("u_rx_link.header_word.0.0", ram, "F", dump.flop("u_rx_link.bf_hdr_word[0]_ff", "core_clk"), "DI", 600)
    dump.word("u_tx_link.header_word[0][0]", "core_clk", "u_tx_link.header_half[0][0]", "tx_clk")

    # Flush handshakes, receive status and realign hold
    for unit, clock in [("rx", "rx_clk"), ("tx", "tx_clk")]:
        dump.synchronizer("u_%s_link.%s_side.sync" % (unit, unit),
                          [dump.register("u_%s_link.core_flush" % unit, "core_clk")], clock)
        dump.synchronizer("u_%s_link.core_side.sync" % unit,
                          [dump.register("u_%s_link.%s_%s" % (unit, unit, level), clock) for level in ("ack", "want")],
                          "core_clk")
    dump.synchronizer("u_rx_link.status_sync", [dump.register("u_rx_link." + level, "rx_clk")
                                                for level in ("crc_good", "aligned", "activity")], "core_clk")
    dump.synchronizer("u_rx_link.realign_crossing", [dump.register("u_rx_link.realign_hold", "core_clk")], "rx_clk")

    # Relock and start sequences
    for unit, edge in [("rx", "u_rx_link.edge_sync"), ("tx", "u_tx_link.edge_data")]:
        stop = dump.register("u_%s_link.eclk_stop" % unit, "core_clk")
        dump.arc(stop[0], stop[1], "Q", edge, "STOP", 700)
        divider = dump.register("u_%s_link.divider_reset" % unit, "core_clk")
        dump.arc(divider[0], divider[1], "Q", "u_%s_link.divider" % unit, "RST", 1100)

    # Host handshakes and their words
    for path, clock in [("u_host_port.u_cfg_xfer", "core_clk"), ("u_host_port.u_cmd_xfer", "core_clk"),
                        ("u_host_port.u_rx_snap.u_handshake", "rx_clk")]:
        dump.synchronizer(path + ".u_req_sync", [dump.register(path + ".req", "reg_clk")], clock,
                          second=path + ".u_req_sync.q")
    dump.word("u_host_port.cfg_far[0]", "reg_clk", "cfg_g[0]", "core_clk")
    dump.word("u_host_port.cmd_far[0]", "reg_clk", "cal_wr_addr[0]", "core_clk")
    dump.word("u_host_port.u_cmd_xfer.rsp_hold[0]", "core_clk", "u_host_port.cmd_response[0]", "reg_clk")
    for unit, clock in [("core", "core_clk"), ("rx", "rx_clk"), ("tx", "tx_clk")]:
        dump.word("u_host_port.u_%s_snap.u_handshake.rsp_hold[0]" % unit, clock, "u_host_port.%s_snap[0]" % unit,
                  "reg_clk")
    core_reset = ("u_clock_reset.core_sync[1]", "u_clock_reset.core_sync_TRELLIS_FF_Q")
    dump.synchronizer("u_host_port.u_reset_status", [core_reset], "reg_clk")

    # Pins
    for name, path, clock in [("spi_sck", "u_host_port.u_spi.sck_sync", "reg_clk"),
                              ("frame_pulse", "u_host_port.frame_sync", "core_clk")]:
        net, cell = pad(dump, name)
        first = dump.flop(path + "_TRELLIS_FF_Q_1", clock)
        dump.arc(net, cell, "O", first, "M", 3000)
        second = dump.flop(path + "_TRELLIS_FF_Q", clock)
        dump.arc(path + "[0]", first, "Q", second, "M", 300)
        dump.logic(path + "[1]", second, clock)


# The flush acknowledge of the output buffer also enables report logic
# straight from its first stage.
def design(extra_load=False):
    dump = Dump()
    clocks(dump)
    resets(dump)
    crossings(dump)
    if extra_load:
        lut = dump.cell("u_core_engine.u_out.report_fire_LUT4_Z_D_LUT4_C", "TRELLIS_COMB")
        dump.arc("u_tx_link.core_side.sync.meta[1]", "u_tx_link.core_side.sync.meta_TRELLIS_FF_Q_1", "Q", lut, "B",
                 1300)
        dump.arc("u_core_engine.u_out.report_fire_LUT4_Z_D_LUT4_C_Z", lut, "F",
                 dump.flop("u_core_engine.u_out.report_hold_TRELLIS_FF_Q", "core_clk"), "DI", 100)
    return dump


# Both dumps are committed, written by this script
def main():
    for name, extra_load in [("synchronizers.tsv", False), ("first_stage_load.tsv", True)]:
        with open(os.path.join(FOLDER, name), "w") as handle:
            handle.write(design(extra_load).text())
        print("wrote tests/cases/crossing_check/%s" % name)


if __name__ == "__main__":
    main()
