#!/usr/bin/env python3
# LUT levels from an input port to flops
# usage: lut_levels.py NETLIST_JSON MODULE PORT MAXIMUM
#
# Counts the LUT4 levels from each bit of PORT to the data input of every
# flop it reaches in a synth_ecp5 netlist, prints the number of flops at each
# depth and fails when any flop lies deeper than MAXIMUM.
import collections
import json
import sys

if len(sys.argv) != 5:
    sys.exit("lut_levels: FAIL: usage: lut_levels.py NETLIST_JSON MODULE PORT MAXIMUM")
netlist_path, module_name, port_name, maximum = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

try:
    with open(netlist_path) as handle:
        modules = json.load(handle)["modules"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"lut_levels: FAIL: cannot read {netlist_path}: {error}")
if module_name not in modules:
    sys.exit(f"lut_levels: FAIL: no module {module_name} in {netlist_path}")
module = modules[module_name]
if port_name not in module["ports"]:
    sys.exit(f"lut_levels: FAIL: no port {port_name} on {module_name}")

# map each net bit to the cell that drives it
driver = {}
for cell in module["cells"].values():
    for pin, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                driver[bit] = cell

sources = set(module["ports"][port_name]["bits"])
UNREACHED = -1
depths = {}


# find the deepest LUT path from the port to a bit
def depth(bit):
    if bit in depths:
        return depths[bit]
    depths[bit] = UNREACHED
    if bit in sources:
        depths[bit] = 0
        return 0
    cell = driver.get(bit)
    if cell is None or cell["type"] != "LUT4":
        return UNREACHED
    deepest = UNREACHED
    for pin in "ABCD":
        for input_bit in cell["connections"].get(pin, []):
            if isinstance(input_bit, int):
                below = depth(input_bit)
                if below != UNREACHED:
                    deepest = max(deepest, below + 1)
    depths[bit] = deepest
    return deepest


# gather the flops the port reaches
sys.setrecursionlimit(100000)
histogram = collections.Counter()
flops = 0
for cell in module["cells"].values():
    if cell["type"] != "TRELLIS_FF":
        continue
    flops += 1
    for pin in ("DI", "M"):
        for bit in cell["connections"].get(pin, []):
            if isinstance(bit, int) and depth(bit) != UNREACHED:
                histogram[depth(bit)] += 1

if flops == 0 or not histogram:
    sys.exit(f"lut_levels: FAIL: {port_name} reaches no flop of {module_name}")
for level in sorted(histogram):
    print(f"lut_levels: {histogram[level]} flop inputs {level} LUT levels from {port_name}")
deepest = max(histogram)
if deepest > maximum:
    sys.exit(f"lut_levels: FAIL: {port_name} lies {deepest} LUT levels from a flop, more than {maximum}")
print(f"lut_levels: every flop within {maximum} LUT levels of {port_name}")
