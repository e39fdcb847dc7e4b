#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# DIAGNOSTIC NETLIST
# Bypass the registered reset copies of each unit and carry rst_core and
# rst_reg on one DCCA each, as the third release did. Nothing else in the
# netlist changes. The result only serves a diagnostic run: it fails the reset
# check, and its releases are one edge earlier than the RTL's.
parser = argparse.ArgumentParser(description="Merge the unit reset copies onto one global net per domain.")
parser.add_argument("netlist", help="synthesized JSON netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as handle:
    design = json.load(handle)
module = design["modules"]["chbuf_top"]
cells = module["cells"]

loads = collections.defaultdict(list)
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "input":
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    loads[bit].append((name, pin, index))
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

for reset in ("rst_core", "rst_reg"):
    if reset not in module["netnames"]:
        sys.exit("merge_reset_copies: no net %s in %s" % (reset, args.netlist))
    source = module["netnames"][reset]["bits"][0]

    # A copy is a flop set by the domain reset whose output reaches an LSR or logic
    copies = []
    for name, pin, _ in loads[source]:
        cell = cells[name]
        if cell["type"] != "TRELLIS_FF" or pin != "LSR":
            continue
        output = cell["connections"]["Q"][0]
        if any(pin == "LSR" or cells[load]["type"].startswith("LUT") for load, pin, _ in loads[output]):
            copies.append((name, output))
    if not copies:
        sys.exit("merge_reset_copies: %s has no copies" % reset)

    merged = next_bit
    next_bit += 1
    moved = 0
    for name, output in copies:
        for load, pin, index in loads[output]:
            cells[load]["connections"][pin][index] = merged
            moved += 1
        del cells[name]
    for load, pin, index in loads[source]:
        if load in cells:
            cells[load]["connections"][pin][index] = merged
            moved += 1

    cells["diag_%s_dcca" % reset] = {
        "hide_name": 0, "type": "DCCA", "parameters": {}, "attributes": {},
        "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
        "connections": {"CLKI": [source], "CE": ["1"], "CLKO": [merged]}}
    module["netnames"]["diag_%s_global" % reset] = {"hide_name": 0, "bits": [merged], "attributes": {}}
    print("%s: %d copies bypassed, %d loads on the DCCA" % (reset, len(copies), moved))

with open(args.output, "w") as handle:
    json.dump(design, handle)
