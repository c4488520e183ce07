# Floorplan regions for nextpnr-ecp5
import os
import re

# Regions in tile columns (x) and rows (y), with the cells each one takes. A
# cell goes to the first region that matches it. The hash unit is
# synthesized flat, so its cells are named after the nets they drive.
#
# Each hash bank's block RAM is fixed to one site of the block RAM rows at y =
# 46 and y = 70, eight banks to a row, and the bank's request register,
# arbiter, bookings and sweep take a region around it. The lookup queues,
# their grant registers and the result registers share a region between the
# two rows. The requests and grants are registered at both ends, so only the
# wires between the lookup region and a bank cross a distance. The engines
# are left to the placer, because tight engine regions packed every unit
# closer than the placer would and slowed routing about twofold.
BANK_COLUMNS = (13, 26, 40, 53, 71, 84, 98, 111)
BANK_EDGES = (6, 20, 33, 47, 62, 78, 91, 105, 119)
BANK_ROWS = ((46, 36, 56), (70, 60, 80))
LOOKUP_CORNERS = (44, 50, 83, 66)


def hash_regions(prefix):
    regions = []
    for bank in range(16):
        column = bank % 8
        row, top, bottom = BANK_ROWS[bank // 8]
        ram_site = BANK_COLUMNS[column]
        bank_cells = prefix + r"banks\.banks\[" + str(bank) + r"\]\.bank\."
        regions.append((f"ram{bank}", (ram_site, row, ram_site, row), bank_cells + r"ram\.block$"))
        regions.append((f"bank{bank}", (BANK_EDGES[column], top, BANK_EDGES[column + 1] - 1, bottom), bank_cells))
    regions.append(("lookup", LOOKUP_CORNERS, prefix))
    return regions


REGIONS = hash_regions(r"^table_unit\.") + [
    ("receiver", (1, 4, 40, 66), r"^receiver\b"),
    ("transmitter", (86, 4, 125, 66), r"^(transmitter|queue)\b"),
]

# time the hash unit alone in its own regions
if os.environ.get("FLOORPLAN_UNIT") == "hash_unit":
    REGIONS = hash_regions(r"^")

# I/O cells, clock cells and PLLs stay where the constraints and the packer put them
FIXED_TYPES = {"TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "IDDRX2F",
               "ODDRX2F", "DELAYF", "DELAYG", "ECLKBRIDGECS", "DQSBUFM", "OSCG", "GSR", "SEDGA",
               "TRELLIS_ECLKBUF", "ECLKDDR", "DDRDLL", "DLLDELD"}

counts = {}
for name, corner in ((entry[0], entry[1]) for entry in REGIONS):
    ctx.createRectangularRegion(name, *corner)
    counts[name] = 0

patterns = [(name, re.compile(pattern)) for name, _, pattern in REGIONS]
for cell_name, cell in ctx.cells:
    if cell.type in FIXED_TYPES:
        continue
    for region, pattern in patterns:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {region} holds {count} cells")

# a region that matches nothing means the hierarchy was renamed
empty = [region for region, count in counts.items() if count == 0]
if empty:
    raise RuntimeError(f"floorplan: no cell matched the regions {', '.join(empty)}")
