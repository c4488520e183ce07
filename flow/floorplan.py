# Floorplan regions for nextpnr-ecp5
import os
import re

# Regions in tile columns (x) and rows (y), with the cells each one takes. A
# cell goes to the first region that matches it. The lookup queues with their
# grant registers and the requests they send share a small region in the
# middle of the hash unit, where each stream's requests reach every bank's
# request register and each bank's grants return in a short wire. The
# arbiters sit beside their banks and are left to the placer. The hash unit
# is synthesized flat, so its cells are named after the nets they drive, and
# the request wires and grant gathering are found by their net names. The
# engines are left to the placer, because tight engine regions packed every
# unit closer than the placer would and slowed routing about twofold. The
# hash region spans the three middle block RAM rows with room to spread.
LOOKUP_CELLS = (r"(queues\[\d+\]\.queue\.|pair_(head|second)_(request|row)|"
                r"banks\.(head|second)_grant\b)")
LOOKUP_CORNERS = (44, 33, 87, 59)
REGIONS = [
    ("lookup", LOOKUP_CORNERS, r"^table_unit\." + LOOKUP_CELLS),
    ("hash", (8, 16, 118, 78), r"^(table_unit|table_banks)\b"),
    ("receiver", (1, 4, 40, 66), r"^receiver\b"),
    ("transmitter", (86, 4, 125, 66), r"^(transmitter|queue)\b"),
]

# time the hash unit alone in its own lookup region
if os.environ.get("FLOORPLAN_UNIT") == "hash_unit":
    REGIONS = [("lookup", LOOKUP_CORNERS, r"^" + LOOKUP_CELLS)]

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
