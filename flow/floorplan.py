# Floorplan regions for nextpnr-ecp5
import re

# Regions in tile columns (x) and rows (y), with the cells each one takes.
# Neighbouring regions overlap by a few tiles, so the placer can still trade
# cells along every border. The page write registers beside each engine stay
# free, so they can sit between the receiver and their engine.
REGIONS = [
    ("hash", (26, 26, 100, 66), r"^(table_unit|table_banks)\b"),
    ("engine0", (1, 1, 34, 32), r"^engines\[0\]\.(engine|packer|slots|snapshot_ids)\b"),
    ("engine1", (30, 1, 65, 30), r"^engines\[1\]\.(engine|packer|slots|snapshot_ids)\b"),
    ("engine2", (61, 1, 96, 30), r"^engines\[2\]\.(engine|packer|slots|snapshot_ids)\b"),
    ("engine3", (92, 1, 125, 32), r"^engines\[3\]\.(engine|packer|slots|snapshot_ids)\b"),
    ("engine4", (1, 62, 34, 94), r"^engines\[4\]\.(engine|packer|slots|snapshot_ids)\b"),
    ("engine5", (30, 64, 65, 94), r"^engines\[5\]\.(engine|packer|slots|snapshot_ids)\b"),
    ("engine6", (61, 64, 96, 94), r"^engines\[6\]\.(engine|packer|slots|snapshot_ids)\b"),
    ("engine7", (92, 62, 125, 94), r"^engines\[7\]\.(engine|packer|slots|snapshot_ids)\b"),
    ("receiver", (1, 6, 30, 62), r"^receiver\b"),
    ("transmitter", (96, 6, 125, 62), r"^(transmitter|queue)\b"),
]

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
