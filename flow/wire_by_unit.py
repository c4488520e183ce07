#!/usr/bin/env python3
# Placed wirelength by unit
# usage: wire_by_unit.py PLACED_JSON [NETS]
import collections
import json
import re
import statistics
import sys

source = sys.argv[1]
listed = int(sys.argv[2]) if len(sys.argv) > 2 else 20

design = json.load(open(source))
top = max((module for module in design["modules"].values() if "cells" in module),
          key=lambda module: len(module["cells"]))

# locate every placed cell
location = {}
for name, cell in top["cells"].items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)", bel)
    if match:
        location[name] = (int(match.group(1)), int(match.group(2)))
if len(location) < len(top["cells"]) // 2:
    print(f"wire_by_unit: FAIL: {len(location)} of {len(top['cells'])} cells are placed in {source}")
    sys.exit(1)


def unit(name):
    name = name.lstrip("\\")
    match = re.match(r"engines\[\d\]\.\w+|table_unit\.(banks|queues)\b|\w+", name)
    return re.sub(r"\[\d+\]", "[i]", match.group(0) if match else name)


def stem(name):
    name = re.sub(r"\[\d+\]", "[i]", name.lstrip("\\"))
    return re.sub(r"_(LUT4|TRELLIS|CCU2C|DPR|DP16KD|SLICE|COMB|FF).*", "", name)


# gather each net's pins, clocks and resets left out
pins = collections.defaultdict(list)
driver = {}
for name, cell in top["cells"].items():
    if name not in location:
        continue
    for port, bits in cell["connections"].items():
        if port in ("CLK", "LSR"):
            continue
        for bit in bits:
            if isinstance(bit, int):
                pins[bit].append(location[name])
                if cell["port_directions"].get(port) == "output":
                    driver[bit] = name

# sum the half perimeter of each net's box by the driving unit
by_unit = collections.Counter()
by_stem = collections.Counter()
nets = collections.Counter()
for bit, points in pins.items():
    if bit not in driver or len(points) < 2:
        continue
    columns = [point[0] for point in points]
    rows = [point[1] for point in points]
    length = max(columns) - min(columns) + max(rows) - min(rows)
    by_unit[unit(driver[bit])] += length
    by_stem[stem(driver[bit])] += length
    nets[stem(driver[bit])] += 1

print(f"wire_by_unit: {sum(by_unit.values())} tiles of half-perimeter wire in {source}")
for name, length in by_unit.most_common():
    print(f"{length:9d}  {name}")
print(f"wire_by_unit: the {listed} longest net groups (tiles, nets)")
for name, length in by_stem.most_common(listed):
    print(f"{length:9d} {nets[name]:6d}  {name}")

# report where each unit sits
cells_of = collections.defaultdict(list)
for name, point in location.items():
    cells_of[unit(name)].append(point)
print("wire_by_unit: unit centres and spread (tiles)")
for name in sorted(cells_of):
    points = cells_of[name]
    if len(points) < 100:
        continue
    columns = [point[0] for point in points]
    rows = [point[1] for point in points]
    print(f"{name:24s} {len(points):6d} cells  x {statistics.mean(columns):6.1f} +- {statistics.pstdev(columns):5.1f}"
          f"  y {statistics.mean(rows):6.1f} +- {statistics.pstdev(rows):5.1f}")
