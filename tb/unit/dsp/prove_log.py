#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
STEPS = ("top_byte", "byte_index", "byte_window", "log_value")

# L(0) = 0, otherwise 16*e + f with e the leading-one position and f the four bits below it
REFERENCE = """
  function automatic logic [9:0] reference_log(input logic [43:0] x);
    logic [5:0]  e;
    logic [43:0] aligned;
    e = '0;
    for (int b = 0; b < 44; b++)
      if (x[b])
        e = 6'(b);
    aligned = (e >= 6'd4) ? x >> (e - 6'd4) : x << (6'd4 - e);
    return (x == '0) ? 10'd0 : {e, aligned[3:0]};
  endfunction
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(ROOT, "rtl", "dsp", "stats_select.sv"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    functions = []
    for name in STEPS:
        found = re.findall(r"^  function automatic [^\n]*\b%s\(.*?^  endfunction\n" % name, text,
                           re.S | re.M)
        if len(found) != 1:
            print("FAIL prove_log: function %s found %d times in %s" % (name, len(found), args.source))
            return 1
        functions.append(found[0])

    os.makedirs(args.out, exist_ok=True)
    proof = os.path.join(args.out, "log_proof.sv")
    with open(proof, "w") as handle:
        handle.write("module log_proof (input logic [43:0] x, output logic equal);\n")
        handle.write(REFERENCE + "\n" + "\n".join(functions) + "\n")
        handle.write("  logic [5:0] top;\n")
        handle.write("  assign top   = top_byte(x);\n")
        handle.write("  assign equal = log_value(byte_index(top), byte_window(x, top))"
                     " == reference_log(x);\n")
        handle.write("endmodule\n")

    log = os.path.join(args.out, "log_proof.log")
    run = subprocess.run(["yosys", "-l", log, "-p",
                          "read_slang %s --top log_proof; proc; flatten; opt; "
                          "sat -prove equal 1 -verify -show-inputs" % proof],
                         capture_output=True, text=True)
    report = open(log).read() if os.path.exists(log) else run.stdout + run.stderr
    if run.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in report:
        print("PASS prove_log: three-step L() equals the reference for every 44-bit input")
        return 0
    counterexample = [line.strip() for line in report.splitlines() if line.strip().startswith("\\x")]
    print("FAIL prove_log: %s" % (counterexample[0] if counterexample else "no proof result, see " + log))
    return 1


if __name__ == "__main__":
    sys.exit(main())
