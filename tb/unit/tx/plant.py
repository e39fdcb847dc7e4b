#!/usr/bin/env python3
import sys

# Each replacement must match exactly once, or the variant is not built.
VARIANTS = {
    # Bank 3 lanes on an edge clock of their own whose STOP is released one edge later than
    # the others, as two synchronizers can resolve one release on different edges.
    "bank3_late": [
        ("    ECLKSYNCB edge_data (.ECLKI(eclk_bridge), .STOP(eclk_stop), .ECLKO(eclk_data));\n",
         "    ECLKSYNCB edge_data (.ECLKI(eclk_bridge), .STOP(eclk_stop), .ECLKO(eclk_data));\n"
         "    logic eclk_bank3;\n"
         "    logic stop_late;\n"
         "    always @(negedge eclk_bridge) stop_late <= eclk_stop;\n"
         "    ECLKSYNCB edge_bank3 (.ECLKI(eclk_bridge), .STOP(stop_late), .ECLKO(eclk_bank3));\n"),
        ("            assign edge_clock = eclk_data;\n",
         "            assign edge_clock = (lane >= 7 && lane <= 9) ? eclk_bank3 : eclk_data;\n"),
    ],
    # Bit 9 of the training pattern inverted on lane 4 alone
    "training_bit": [
        ("current_group[4 * lane +: 4] : training_nibble;\n",
         "current_group[4 * lane +: 4]\n"
         "                                   : training_nibble ^ {2'b00, lane == 4 && beat == 2'd2, 1'b0};\n"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in VARIANTS:
        print(f"usage: plant.py {'|'.join(VARIANTS)} TX_LINK.sv OUTPUT.sv")
        return 2
    with open(sys.argv[2]) as handle:
        text = handle.read()
    for old, new in VARIANTS[sys.argv[1]]:
        if text.count(old) != 1:
            print(f"plant: {old.strip()!r} found {text.count(old)} times, expected once")
            return 1
        text = text.replace(old, new)
    with open(sys.argv[3], "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
