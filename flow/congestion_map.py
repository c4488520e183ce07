#!/usr/bin/env python3
# Routing congestion by unit and by place
# usage: congestion_map.py HEATMAP_PREFIX ITERATION [GROUPS]
import collections
import re
import sys

if len(sys.argv) < 3:
    sys.exit("congestion_map: FAIL: usage: congestion_map.py HEATMAP_PREFIX ITERATION [GROUPS]")
prefix = sys.argv[1]
iteration = sys.argv[2]
listed = int(sys.argv[3]) if len(sys.argv) > 3 else 20
BLOCK = 8


def read_lines(kind):
    name = f"{prefix}_congestion_by_{kind}_{iteration}.csv"
    try:
        with open(name) as table:
            lines = [line.strip() for line in table if line.strip()]
    except OSError as error:
        sys.exit(f"congestion_map: FAIL: {error}")
    if not lines:
        sys.exit(f"congestion_map: FAIL: {name} is empty")
    return name, lines


def unit(name):
    match = re.match(r"engines\[\d\]\.\w+|table_unit\.(banks|queues)\b|\w+", name)
    return re.sub(r"\[\d+\]", "[i]", match.group(0) if match else name)


def stem(name):
    name = re.sub(r"\[\d+\]", "[i]", name)
    return re.sub(r"_(LUT4|TRELLIS|CCU2C|DPR|DP16KD|SLICE|COMB|FF).*", "", name)


# sum the overuse of each tile into 8 x 8 blocks; router2 writes one line
# per column, one value per row
name, lines = read_lines("coordinate")
blocks = collections.Counter()
total = 0
for column, line in enumerate(lines):
    for row, value in enumerate(line.rstrip(",").split(",")):
        if not value.isdigit():
            sys.exit(f"congestion_map: FAIL: unparsed value '{value}' in {name}")
        blocks[(column // BLOCK, row // BLOCK)] += int(value)
        total += int(value)
print(f"congestion_map: {total} overused wire-tiles at iteration {iteration} of {prefix}")
print(f"congestion_map: the 12 most congested {BLOCK} x {BLOCK} blocks")
for (column, row), value in blocks.most_common(12):
    print(f"{value:8d}  x {column * BLOCK:3d}-{column * BLOCK + BLOCK - 1:3d}  y {row * BLOCK:3d}-{row * BLOCK + BLOCK - 1:3d}")

# sum the overuse of each net by the unit and the net group that drive it
name, lines = read_lines("net")
by_unit = collections.Counter()
by_stem = collections.Counter()
for line in lines:
    net, _, value = line.rpartition(",")
    if not net or not value.isdigit():
        sys.exit(f"congestion_map: FAIL: unparsed line '{line}' in {name}")
    by_unit[unit(net)] += int(value)
    by_stem[stem(net)] += int(value)
print(f"congestion_map: overuse by unit ({sum(by_unit.values())} on nets)")
for key, value in by_unit.most_common(12):
    print(f"{value:8d}  {key}")
print(f"congestion_map: the {listed} most congested net groups")
for key, value in by_stem.most_common(listed):
    print(f"{value:8d}  {key}")
