# Runs inside nextpnr-ecp5 as its --pre-place script.

import re

BANK_CELL = re.compile(r"u_core_engine\.u_mem\.g_bank\[(\d+)\]\.u_ebr(\..+)?$")
HALF_ROWS = {0: (22, 46), 1: (70, 82)}
BANKS_PER_ROW = 32

# EBR SITES BY ROW
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))
for row in sites:
    sites[row].sort()

# STATE BANKS
# Bank b sits in half b % 2 at position b // 2. Positions run left to right
# so that each quadrant of the read-data tree covers one quarter of a row.
# The 32 banks of a row are spread over all 52 sites, because packing them
# into 32 neighbouring sites left the router short of wires around them.
placed = 0
for name, cell in ctx.cells:
    match = BANK_CELL.match(name)
    if not match or cell.type != "DP16KD":
        continue
    bank = int(match.group(1))
    half, position = bank % 2, bank // 2
    row = HALF_ROWS[half][position // BANKS_PER_ROW]
    index = position % BANKS_PER_ROW
    x, bel = sites[row][round(index * (len(sites[row]) - 1) / (BANKS_PER_ROW - 1))]
    cell.setAttr("BEL", bel)
    placed += 1

if placed != 128:
    raise RuntimeError("floorplan placed %d state banks, expected 128" % placed)
print("floorplan: 128 state banks placed in EBR rows 22, 46, 70 and 82")
