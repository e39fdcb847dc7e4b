# Runs inside nextpnr-ecp5 as its --post-route script.

import gzip
import os

# Settings that tell how a clocked cell samples its pins, and the input
# delay of an I/O register, NONE where unset
SETTINGS = {
    "TRELLIS_FF": ("SRMODE", "CLKMUX", "LSRMUX", "REGSET"),
    "DP16KD": ("DATA_WIDTH_A", "DATA_WIDTH_B"),
    "IOLOGIC": ("MODE", "DELAY.DEL_VALUE", "DELAY.OUTDEL"),
    "SIOLOGIC": ("MODE", "DELAY.DEL_VALUE", "DELAY.OUTDEL"),
}


def setting(cell, key):
    try:
        return str(cell.params[key])
    except Exception:
        return "NONE"


path = os.environ.get("TIMING_DUMP", "timing_dump.tsv.gz")
with gzip.open(path, "wt") as out:
    for name, cell in ctx.cells:
        x = y = -1
        if cell.bel:
            location = ctx.getBelLocation(cell.bel)
            x, y = location.x, location.y
        out.write("C\t%s\t%s\t%d\t%d\n" % (name, cell.type, x, y))

        # Register settings of a multiplier
        if cell.type == "MULT18X18D":
            keys = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")
            out.write("P\t%s\t%s\n" % (name, "\t".join(setting(cell, key) for key in keys)))
        if cell.type in SETTINGS:
            pairs = ["%s=%s" % (key, setting(cell, key)) for key in SETTINGS[cell.type]]
            out.write("S\t%s\t%s\n" % (name, "\t".join(pairs)))

    # Routed delay of every arc in picoseconds
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getNetinfoRouteDelay(net, user)
            out.write("N\t%s\t%s\t%s\t%s\t%s\t%d\n" % (name, driver.cell.name, driver.port,
                                                      user.cell.name, user.port, delay))
