# Floorplan regions for nextpnr-ecp5
import os
import re

# Regions in tile columns (x) and rows (y). The lookup region holds the whole
# grant loop: the lookup queues with their grant registers, and every bank's
# arbiter with its request register and its own copies of the bank state it
# reads. Both hops of the loop are then short, and only registers cross the
# device between the lookup region and the banks, which the placer puts
# around it. The engines are left to the placer, because tight engine regions
# packed every unit closer than the placer would and slowed routing about
# twofold.
LOOKUP_CORNERS = (44, 33, 87, 59)

# Yosys names a mapped cell after a neighbouring net, so names do not tell
# which instance a logic cell belongs to. The loop's registers are found by
# the source file recorded on each flip-flop instead, and the queue rings by
# name. A logic cell joins them when every input it has comes from the region
# or from a port, which takes the arbiters, the grant gathering and the
# queues' own logic, and leaves out the bank logic that loads the copies.
LOOP_SOURCES = re.compile(r"^rtl/hash/(lookup_queue|bank_arbiter)\.sv:")
RING_CELLS = re.compile(r"queues\[\d+\]\.queue\.ring")
HASH_CELLS = {"full": r"^table_unit\.", "hash_unit": r"^"}

# I/O cells, clock cells and PLLs stay where the constraints and the packer put them
FIXED_TYPES = {"TRELLIS_IO", "DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "IDDRX2F",
               "ODDRX2F", "DELAYF", "DELAYG", "ECLKBRIDGECS", "DQSBUFM", "OSCG", "GSR", "SEDGA",
               "TRELLIS_ECLKBUF", "ECLKDDR", "DDRDLL", "DLLDELD"}
CONSTANT_DRIVERS = {"VCC", "GND"}
PACKER_CONSTANTS = ("$PACKER_VCC", "$PACKER_GND")
# the packer adds a cell of its own at the end of each carry chain
PACKER_CHAIN_ENDS = "$nextpnr_CCU2C"


def attribute(cell, key):
    for name, value in cell.attrs:
        if str(name) == key:
            return str(value)
    return ""


def parameter(cell, key):
    for name, value in cell.params:
        if str(name) == key:
            return str(value)
    return ""


# Find the loop's registers and queue rings
unit = os.environ.get("FLOORPLAN_UNIT", "full")
hash_prefix = re.compile(HASH_CELLS["hash_unit" if unit == "hash_unit" else "full"])
loop = set()
found = {"queue and arbiter registers": 0, "queue ring cells": 0, "loop logic cells": 0, "loop carry cells": 0}
for name, cell in ctx.cells:
    if not hash_prefix.search(name):
        continue
    if cell.type == "TRELLIS_FF" and LOOP_SOURCES.search(attribute(cell, "src")):
        loop.add(name)
        found["queue and arbiter registers"] += 1
    elif RING_CELLS.search(name) and (cell.type == "TRELLIS_RAMW" or parameter(cell, "MODE") == "DPRAM"):
        loop.add(name)
        found["queue ring cells"] += 1

# Add the logic fed only from the loop, until nothing changes. A carry
# chain is one piece, which joins when every input of every cell in it comes
# from the loop, so the queues' compares sit beside the ring and registers
# they read. Chains fed from elsewhere, such as the banks' counters, stay with
# the placer.
logic = []
chain_of = {}
carry_driver = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    mode = parameter(cell, "MODE")
    if mode not in ("", "LOGIC", "CCU2"):
        continue
    if not hash_prefix.search(name) and not (mode == "CCU2" and name.startswith(PACKER_CHAIN_ENDS)):
        continue
    drivers = []
    for port, info in cell.ports:
        if str(info.type) == "PortType.PORT_IN" and info.net is not None:
            driver = info.net.driver.cell
            if driver is not None and driver.type not in CONSTANT_DRIVERS and \
                    not driver.name.startswith(PACKER_CONSTANTS):
                drivers.append(driver.name)
                if str(port) == "FCI":
                    carry_driver[name] = driver.name
    logic.append((name, drivers))
    if mode == "CCU2":
        chain_of[name] = name

# Join the cells of each carry chain along their carry nets
def chain_root(name):
    while chain_of[name] != name:
        chain_of[name] = chain_of[chain_of[name]]
        name = chain_of[name]
    return name

for name, driver in carry_driver.items():
    if name in chain_of and driver in chain_of:
        chain_of[chain_root(name)] = chain_root(driver)

pieces = {}
for name, drivers in logic:
    key = chain_root(name) if name in chain_of else name
    cells, inputs = pieces.setdefault(key, ([], set()))
    cells.append(name)
    inputs.update(drivers)
for cells, inputs in pieces.values():
    inputs.difference_update(cells)

changed = True
while changed:
    changed = False
    for cells, inputs in pieces.values():
        if cells[0] not in loop and inputs and all(driver in loop for driver in inputs):
            loop.update(cells)
            kind = "loop carry cells" if cells[0] in chain_of else "loop logic cells"
            found[kind] += len(cells)
            changed = True

for kind, count in found.items():
    print(f"floorplan: lookup takes {count} {kind}")

# Make the regions. In the whole design the rest of the hash unit, the
# receiver and the transmitter take regions of their own.
REGIONS = [("lookup", LOOKUP_CORNERS, None)]
if unit != "hash_unit":
    REGIONS += [
        ("hash", (8, 16, 118, 78), r"^(table_unit|table_banks)\b"),
        ("receiver", (1, 4, 40, 66), r"^receiver\b"),
        ("transmitter", (86, 4, 125, 66), r"^(transmitter|queue)\b"),
    ]

# Hold each engine's page buffer block RAMs on one stretch of a block RAM
# row, the first four engines on the row at y = 22 and the others at y = 70.
# Left to itself the placer scattered an engine's block RAMs along a row and
# split its logic between them, so paths inside one engine crossed the device.
ENGINE_RAM_ROWS = (22, 70)
ENGINE_RAM_SPANS = ((4, 31), (33, 60), (62, 91), (93, 120))
ENGINE_RAMS = re.compile(r"^engines\[(\d)\]\.engine\.")

# Hold each output unit's four buffer block RAMs on four neighbouring sites,
# units 0 to 3 on the row at y = 46 and units 4 to 7 on the row at y = 82, in
# the columns beside the transmitter. Left to itself the placer spread a
# unit's block RAMs over two or three rows, so the buffer write data, the
# slot select and the parity check each spanned 24 to 36 rows.
OUTPUT_RAM_ROWS = (46, 82)
OUTPUT_RAM_SPANS = ((87, 93), (96, 102), (105, 111), (114, 120))
OUTPUT_RAMS = re.compile(r"^engines\[(\d)\]\.packer\.buffer\.")

anchored = {"engine": 0, "output": 0}
if unit != "hash_unit":
    for engine in range(8):
        first, last = ENGINE_RAM_SPANS[engine % 4]
        row = ENGINE_RAM_ROWS[engine // 4]
        ctx.createRectangularRegion(f"engine{engine}_rams", first, row, last, row)
        first, last = OUTPUT_RAM_SPANS[engine % 4]
        row = OUTPUT_RAM_ROWS[engine // 4]
        ctx.createRectangularRegion(f"output{engine}_rams", first, row, last, row)
    for cell_name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        for kind, pattern in (("engine", ENGINE_RAMS), ("output", OUTPUT_RAMS)):
            match = pattern.match(cell_name)
            if match:
                ctx.constrainCellToRegion(cell_name, f"{kind}{match.group(1)}_rams")
                anchored[kind] += 1
    print(f"floorplan: {anchored['engine']} page buffer block RAMs held with their engines")
    print(f"floorplan: {anchored['output']} output buffer block RAMs held by unit")
    if anchored["engine"] != 64:
        raise RuntimeError(f"floorplan: {anchored['engine']} page buffer block RAMs found, 64 expected")
    if anchored["output"] != 32:
        raise RuntimeError(f"floorplan: {anchored['output']} output buffer block RAMs found, 32 expected")

counts = {}
for region, corners, _ in REGIONS:
    ctx.createRectangularRegion(region, *corners)
    counts[region] = 0

patterns = [(region, re.compile(pattern)) for region, _, pattern in REGIONS if pattern]
for cell_name, cell in ctx.cells:
    if cell.type in FIXED_TYPES:
        continue
    if cell_name in loop:
        ctx.constrainCellToRegion(cell_name, "lookup")
        counts["lookup"] += 1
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
