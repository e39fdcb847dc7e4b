# Runs inside nextpnr-ecp5 as its --pre-place script.

import os
import re

BANK_CELL = re.compile(r"u_core_engine\.u_mem\.g_bank\[(\d+)\]\.u_ebr(\..+)?$")
HALF_ROWS = {0: (22, 46), 1: (70, 82)}
BANKS_PER_ROW = 32
INTERPOLATOR_ROWS = {"g_lane[0].u_readout_dsp.": 10, "g_lane[1].u_readout_dsp.": 58}

# EBR AND MULTIPLIER SITES BY ROW
sites = {}
multiplier_sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("DP16KD", "MULT18X18D"):
        location = ctx.getBelLocation(bel)
        table = sites if kind == "DP16KD" else multiplier_sites
        table.setdefault(location.y, []).append((location.x, bel))
for table in (sites, multiplier_sites):
    for row in table:
        table[row].sort()

# STATE BANKS
# Bank b sits in half b % 2 at position b // 2. Positions run left to right
# so that each quadrant of the read-data tree covers one half of a row.
# The 32 banks of a row are spread over all 52 sites, because packing them
# into 32 neighbouring sites left the router short of wires around them.
placed = 0
taken = set()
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
    taken.add(bel)
    placed += 1

if placed != 128:
    raise RuntimeError("floorplan placed %d state banks, expected 128" % placed)

# INTERPOLATOR MULTIPLIERS
# Each lane's 36 multipliers take the middle of the DSP row beside its own
# memory half, taps 0 to 7 from the left so that neighbouring taps sit side
# by side. Left to the placer, both lanes crowded DSP row 34, which became
# the most congested part of the die.
# The four calibration products come last, at the right end, where the
# window enters and the reader, the issue logic and the transmitter sit. In
# name order they took the left end and pulled the lane's output writer and
# header registers 80 columns away from the enables that load them.
for prefix, row in INTERPOLATOR_ROWS.items():
    names = []
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type == "MULT18X18D":
            names.append(name)
    names.sort(key=lambda name: (".g_cal[" in name, name))
    if not 0 < len(names) <= len(multiplier_sites[row]):
        raise RuntimeError("floorplan found %d multipliers under %s" % (len(names), prefix))
    first = (len(multiplier_sites[row]) - len(names)) // 2
    for index, name in enumerate(names):
        ctx.cells[name].setAttr("BEL", multiplier_sites[row][first + index][1])

# LINK BUFFERS
# The link buffers take the free sites at the ends of EBR rows 22 and 46
# nearest their own pins, the receiver on the left edge and the transmitter
# on the right. Left to the placer, the transmitter's buffer landed beside
# banks 2 and 3 at the far side of the die from its pins.
LINK_ROWS = (22, 46)
free = sorted((x, row, bel) for row in LINK_ROWS for x, bel in sites[row] if bel not in taken)
for prefix, from_right in (("u_tx_link.", True), ("u_rx_link.", False)):
    names = []
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type == "DP16KD":
            names.append(name)
    names.sort()
    if not names:
        raise RuntimeError("floorplan found no block RAM under %s" % prefix)
    order = sorted(free, key=lambda site: (-site[0] if from_right else site[0], site[1]))
    chosen = order[:len(names)]
    for name, (_, _, bel) in zip(names, chosen):
        ctx.cells[name].setAttr("BEL", bel)
    free = [site for site in free if site not in chosen]

print("floorplan: 128 state banks in EBR rows 22, 46, 70 and 82, "
      "interpolator multipliers in DSP rows 10 and 58, link buffers at the ends of rows 22 and 46")

# REGIONS
# Off unless FLOORPLAN_REGIONS names one or more groups, such as
# FLOORPLAN_REGIONS=lanes,output. Each lane's units are bound to the rows of
# its own memory half. The output sequencer and the core side of the
# transmit flush handshake are bound to one box beside the transmitter.
REGION_GROUPS = {
    "lanes": (
        ("lane0", (2, 45), (0, 126), ("g_lane[0].u_readout_dsp.", "g_lane[0].u_stats_select.",
                                      "u_core_engine.u_lane_0.", "u_core_engine.u_reader_0.")),
        ("lane1", (58, 93), (0, 126), ("g_lane[1].u_readout_dsp.", "g_lane[1].u_stats_select.",
                                       "u_core_engine.u_lane_1.", "u_core_engine.u_reader_1.")),
    ),
    "output": (
        ("output", (28, 52), (76, 104), ("u_core_engine.u_out.", "u_tx_link.core_side.")),
    ),
}

groups = [group for group in os.environ.get("FLOORPLAN_REGIONS", "").split(",") if group]
for group in groups:
    if group not in REGION_GROUPS:
        raise RuntimeError("floorplan: unknown region group '%s' in FLOORPLAN_REGIONS" % group)

if groups:
    wanted = {}
    for group in groups:
        for region, (top, bottom), (left, right), prefixes in REGION_GROUPS[group]:
            ctx.createRectangularRegion(region, left, top, right, bottom)
            for name, cell in ctx.cells:
                if name.startswith(prefixes):
                    wanted[name] = region

    # Cluster members
    # The Python API does not expose the packer's clusters, so they are
    # rebuilt from the dedicated slice connections that the packer joins:
    # a flip-flop on its LUT's F output, a carry chain, a LUT5 to LUT7 mux
    # and a distributed RAM with its write port slice. The two blocking cells
    # that the packer adds to a distributed RAM have no connections, so the
    # RAM's parts are also joined by name.
    parent = {}

    def find(name):
        root = name
        while parent[root] != root:
            root = parent[root]
        while parent[name] != root:
            parent[name], name = root, parent[name]
        return root

    def join(first, second):
        parent.setdefault(first, first)
        parent.setdefault(second, second)
        parent[find(second)] = find(first)

    DEDICATED = {"TRELLIS_FF": ("DI",), "TRELLIS_COMB": ("FCI", "F1", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3")}
    RAM_PART = re.compile(r"^(.*)\$(DPRAM_COMB\d|RAMW_BLOCK\d|RAMW_SLICE)$")
    for name, cell in ctx.cells:
        for port in DEDICATED.get(cell.type, ()):
            if port in cell.ports and cell.ports[port].net is not None:
                driver = cell.ports[port].net.driver.cell
                if driver is not None and driver.type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                    join(driver.name, name)
        match = RAM_PART.match(name)
        if match:
            join(match.group(1) + "$DPRAM_COMB0", name)

    clusters = {}
    for name in list(parent):
        clusters.setdefault(find(name), []).append(name)

    # Whole clusters
    # The heap placer legalizes a cluster at its root's position but tests
    # every member against its own region, so a cluster whose members want
    # different regions has no legal site. A cluster takes the one region
    # that its members want, or stays free when they want two.
    region_of = dict(wanted)
    pulled = 0
    split = []
    for members in clusters.values():
        choices = set(wanted[name] for name in members if name in wanted)
        if len(choices) == 1:
            region = choices.pop()
            for name in members:
                if name not in wanted:
                    pulled += 1
                region_of[name] = region
        elif len(choices) > 1:
            split.append(sorted(members))
            for name in members:
                region_of.pop(name, None)

    for members in clusters.values():
        if len(set(region_of.get(name) for name in members)) > 1:
            raise RuntimeError("floorplan: cluster of %s has members in different regions" % sorted(members)[0])

    for name, region in region_of.items():
        ctx.constrainCellToRegion(name, region)

    print("floorplan: %d cells bound to regions %s, %d of them pulled in with their clusters, "
          "%d clusters of %d cells left free because their members want two regions"
          % (len(region_of), ", ".join(groups), pulled, len(split), sum(len(members) for members in split)))
    for members in sorted(split):
        print("floorplan:   free cluster " + ", ".join(members))
