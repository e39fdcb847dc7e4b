# Runs inside nextpnr-ecp5 as its --post-route script.

import os

path = os.environ.get("PLACEMENT_CSV", "placement.csv")
with open(path, "w") as out:
    out.write("cell,type,x,y\n")
    for name, cell in ctx.cells:
        if cell.bel:
            location = ctx.getBelLocation(cell.bel)
            out.write("%s,%s,%d,%d\n" % (name.replace(",", ";"), cell.type, location.x, location.y))
