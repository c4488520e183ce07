#!/usr/bin/env python3
# Per-unit utilization from Yosys's hierarchical statistics
# usage: unit_utilization.py HIERARCHY_STAT
import re
import sys

kinds = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD"]
text = open(sys.argv[1]).read()

# read each module's own cells and its submodule instances
local, children = {}, {}
for name, body in re.findall(r"^=== (.+?) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S):
    if name == "design hierarchy":
        continue
    local[name] = {kind: 0 for kind in kinds}
    children[name] = {}
    in_submodules = False
    for line in body.splitlines():
        match = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if re.match(r"^\s+\d+ submodules$", line):
            in_submodules = True
            continue
        if not match:
            continue
        count, item = int(match.group(1)), match.group(2)
        if in_submodules:
            children[name][item] = count
        elif item in kinds:
            local[name][item] = count

if "reach_lzo_top" not in local:
    print("unit_utilization: FAIL: no reach_lzo_top block")
    sys.exit(1)


def total(name):
    result = dict(local[name])
    for child, count in children[name].items():
        below = total(child)
        for kind in kinds:
            result[kind] += count * below[kind]
    return result


# one row per unit of the top level, with its instance count
print("| Unit | Instances | LUT4 | CCU2C | LUT equivalent | FF | DP16KD |")
print("|---|---:|---:|---:|---:|---:|---:|")
grand = total("reach_lzo_top")
for child, count in sorted(children["reach_lzo_top"].items(), key=lambda item: -total(item[0])["LUT4"] * item[1]):
    figures = total(child)
    luts = count * figures["LUT4"]
    carries = count * figures["CCU2C"]
    short = re.sub(r"^\$paramod(\$[0-9a-f]+)?\\", "", child).split("\\")[0]
    print(f"| {short} | {count} | {luts:,} | {carries:,} | {luts + 2 * carries:,} | "
          f"{count * figures['TRELLIS_FF']:,} | {count * figures['DP16KD']} |")
print(f"| whole design | 1 | {grand['LUT4']:,} | {grand['CCU2C']:,} | {grand['LUT4'] + 2 * grand['CCU2C']:,} | "
      f"{grand['TRELLIS_FF']:,} | {grand['DP16KD']} |")
