#!/usr/bin/env python3
import re
import subprocess
import sys

# read_slang sees the parameters of a primitive only when the module is
# declared in SystemVerilog, so the Yosys ECP5 black boxes are restated here
# at build time from the file that Yosys installs.


def main():
    if len(sys.argv) != 2:
        print("usage: ecp5_cells.py OUTPUT.sv")
        return 2
    datdir = subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True,
                            text=True).stdout.strip()
    source = f"{datdir}/lattice/cells_bb_ecp5.v"
    with open(source) as handle:
        text = handle.read()

    modules = re.findall(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not modules:
        print(f"ecp5_cells: no modules found in {source}")
        return 1

    lines = []
    for name, _, body in modules:
        parameters = re.findall(r"^\s*parameter\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;]+);", body, re.M)
        ports = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M)
        if not ports:
            print(f"ecp5_cells: no ports read for {name}")
            return 1
        lines.append("(* blackbox *)")
        if parameters:
            lines.append(f"module {name} #(")
            lines.append(",\n".join(f"  parameter {key} = {value.strip()}" for key, value in parameters))
            lines.append(") (")
        else:
            lines.append(f"module {name} (")
        lines.append(",\n".join(f"  {direction} {width or ''}{port}" for direction, width, port in ports))
        lines.append(");")
        lines.append("endmodule")
        lines.append("")

    # DP16KD has a simulation model in place of a black box, with an ANSI header.
    simulation = f"{datdir}/lattice/cells_sim_ecp5.v"
    with open(simulation) as handle:
        match = re.search(r"^module\s+DP16KD\s*\((.*?)\);(.*?)^endmodule", handle.read(), re.S | re.M)
    if not match:
        print(f"ecp5_cells: no DP16KD found in {simulation}")
        return 1
    header, body = match.groups()
    parameters = re.findall(r"^\s*parameter\s+(\w+)\s*=\s*([^;]+);", body, re.M)
    ports = []
    for direction, names in re.findall(r"(input|output)\s+([\w\s,]+?)(?=,\s*(?:input|output)\b|$)", header, re.S):
        ports += [(direction, name) for name in re.findall(r"\w+", names)]
    if not parameters or len(ports) < 100:
        print(f"ecp5_cells: DP16KD header not read from {simulation}")
        return 1
    lines.append("(* blackbox *)")
    lines.append("module DP16KD #(")
    lines.append(",\n".join(f"  parameter {key} = {value.strip()}" for key, value in parameters))
    lines.append(") (")
    lines.append(",\n".join(f"  {direction} {port}" for direction, port in ports))
    lines.append(");")
    lines.append("endmodule")
    lines.append("")

    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
