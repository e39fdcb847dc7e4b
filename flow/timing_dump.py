# Runs inside nextpnr-ecp5 as its --post-route script.

import gzip
import os

path = os.environ.get("TIMING_DUMP", "timing_dump.tsv.gz")
with gzip.open(path, "wt") as out:
    for name, cell in ctx.cells:
        x = y = -1
        if cell.bel:
            location = ctx.getBelLocation(cell.bel)
            x, y = location.x, location.y
        out.write("C\t%s\t%s\t%d\t%d\n" % (name, cell.type, x, y))

        # Register settings of a multiplier, NONE where the parameter is unset
        if cell.type == "MULT18X18D":
            settings = []
            for key in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"):
                try:
                    settings.append(str(cell.params[key]))
                except Exception:
                    settings.append("NONE")
            out.write("P\t%s\t%s\n" % (name, "\t".join(settings)))

    # Routed delay of every arc in picoseconds
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getNetinfoRouteDelay(net, user)
            out.write("N\t%s\t%s\t%s\t%s\t%s\t%d\n" % (name, driver.cell.name, driver.port,
                                                      user.cell.name, user.port, delay))
