#!/usr/bin/env python3
import shutil
import sys

FILES = ("rtl/dsp/report_writer.sv", "rtl/tx/tx_link.sv", "rtl/dsp/readout_dsp.sv")

# name: (file, original line, faulty line, message the testbench must print)
VARIANTS = {
    "keep_every_answer": (
        "rtl/dsp/report_writer.sv",
        "      keep_mem[keep_wr] <= in_order;\n",
        "      keep_mem[keep_wr] <= 1'b1;\n",
        "report position"),
    "exponent_top_bit": (
        "rtl/dsp/report_writer.sv",
        "    nibble_used[5] = x[35:33] != 3'd0;\n",
        "    nibble_used[5] = x[35:34] != 2'd0;\n",
        "word [0-9]* is [0-9a-f]*, expected"),
    "report_as_output": (
        "rtl/tx/tx_link.sv",
        "                fetch_report <= next_header[0];\n",
        "                fetch_report <= 1'b0;\n",
        "has 103 groups, expected 52"),
    "report_crc_not_seeded": (
        "rtl/dsp/readout_dsp.sv",
        "    seed_next   <= report_valid ? report_pos == 10'd0 : tok_valid[11] && tok_pos[11] == 10'd0;\n",
        "    seed_next   <= tok_valid[11] && tok_pos[11] == 10'd0;\n",
        "word 257 is"),
}


def main():
    if sys.argv[1] == "--list":
        print(" ".join(VARIANTS))
        return
    if sys.argv[1] == "--expect":
        print(VARIANTS[sys.argv[2]][3])
        return
    name, folder = sys.argv[1], sys.argv[2]
    path, original, faulty, _ = VARIANTS[name]
    for source in FILES:
        target = "%s/%s" % (folder, source.split("/")[-1])
        if source != path:
            shutil.copy(source, target)
            continue
        text = open(source).read()
        if text.count(original) != 1:
            sys.exit("plant.py: the line of %s is not in %s exactly once" % (name, path))
        open(target, "w").write(text.replace(original, faulty))


if __name__ == "__main__":
    main()
