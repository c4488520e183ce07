#!/usr/bin/env python3
# Estimated worst paths of a placement
# usage: placed_paths.py PLACED_JSON SPEED [PATHS_PER_CLOCK]
#
# nextpnr writes no path report for a placement without routing. This script
# reads the placed netlist that nextpnr --write gives and times it with the
# placer's own wire estimate of the ECP5 architecture, 0.2 ns a logic cell and
# the clock-to-output of the flip-flops and block RAMs. Carry chains are timed
# as ordinary cells, so long chains read slow. The figures rank the paths and
# show where their cells lie, and are not sign-off figures.
import json
import re
import sys
from collections import defaultdict

if len(sys.argv) < 3:
    sys.exit("placed_paths: FAIL: usage: placed_paths.py PLACED_JSON SPEED [PATHS_PER_CLOCK]")
placed, speed = sys.argv[1], int(sys.argv[2])
paths_per_clock = int(sys.argv[3]) if len(sys.argv) > 3 else 10
if speed not in (7, 8):
    sys.exit(f"placed_paths: FAIL: speed grade {speed}, the design closes on grades 8 and 7 only")
unit_delay = {7: 98, 8: 76}[speed]

design = json.load(open(placed))
modules = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
if len(design["modules"]) != 1 and not modules:
    sys.exit("placed_paths: FAIL: no top module in the netlist")
module = modules[0] if modules else next(iter(design["modules"].values()))
cells = module["cells"]


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


placed_cells = sum(1 for cell in cells.values() if location(cell))
if placed_cells == 0:
    sys.exit("placed_paths: FAIL: no cell carries a placement, write the netlist after placement")
print(f"placed_paths: {placed_cells} placed cells of {len(cells)}")


def wire_delay(source, sink):
    if source is None or sink is None:
        return 0.0
    dx, dy = abs(source[0] - sink[0]), abs(source[1] - sink[1])
    return unit_delay * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5))) / 1000.0


# Index the drivers and net names by bit
driver = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                if not isinstance(bit, str):
                    driver[bit] = (name, port)

net_name = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if not isinstance(bit, str) and (bit not in net_name or len(name) < len(net_name[bit])):
            net_name[bit] = name

# Time the logic from the registers
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW"}
WRITE_PORTS = {"WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "DI0", "DI1"}
CARRY_INPUTS = {"A", "B", "C", "D", "FCI"}


def launch_delay(name, port):
    cell = cells[name]
    if cell["type"] == "TRELLIS_FF":
        return 0.40
    if cell["type"] == "DP16KD":
        mode = cell["parameters"].get("REGMODE_A" if port.startswith("DOA") else "REGMODE_B", "NOREG")
        return 0.80 if mode == "OUTREG" else 4.20
    return 0.0


def constant(name):
    return name.startswith("$PACKER")


arrival, previous = {}, {}
sys.setrecursionlimit(200000)


def arrive(bit):
    if bit in arrival:
        return arrival[bit]
    arrival[bit], previous[bit] = 0.0, None
    if bit not in driver:
        return 0.0
    name, port = driver[bit]
    cell = cells[name]
    if cell["type"] not in COMBINATIONAL:
        arrival[bit] = launch_delay(name, port)
        return arrival[bit]
    here = location(cell)
    latest, latest_bit = 0.0, None
    for input_port, bits in cell["connections"].items():
        if cell["port_directions"].get(input_port) != "input" or input_port in WRITE_PORTS:
            continue
        if port == "FCO" and input_port not in CARRY_INPUTS:
            continue
        for input_bit in bits:
            if isinstance(input_bit, str) or input_bit not in driver or constant(driver[input_bit][0]):
                continue
            # carries run on the chain's own wires, not the routing
            hop = 0.0 if input_port == "FCI" else wire_delay(location(cells[driver[input_bit][0]]), here)
            value = arrive(input_bit) + hop
            if value > latest:
                latest, latest_bit = value, input_bit
    delay = 0.0 if cell["type"] == "TRELLIS_RAMW" else (0.05 if port == "FCO" else 0.20)
    arrival[bit], previous[bit] = latest + delay, latest_bit
    return arrival[bit]


for bit in list(driver):
    arrive(bit)


def clock_of(name, port):
    cell = cells[name]
    clock_port = {"TRELLIS_FF": "CLK", "TRELLIS_COMB": "WCK"}.get(cell["type"])
    if cell["type"] == "DP16KD":
        clock_port = "CLKB" if re.match(r"(ADB|DIB|WEB|CEB|CSB|OCEB|RSTB)", port) else "CLKA"
    bits = cell["connections"].get(clock_port, [])
    return net_name.get(bits[0], str(bits[0])) if bits else "unclocked"


# Collect the register and block RAM inputs
endpoints = []
for name, cell in cells.items():
    ram = cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"
    if cell["type"] not in ("TRELLIS_FF", "DP16KD") and not ram:
        continue
    here = location(cell)
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) != "input" or port in ("CLK", "CLKA", "CLKB", "WCK"):
            continue
        if ram and port not in WRITE_PORTS - {"WCK", "DI0", "DI1"}:
            continue
        clock = clock_of(name, port)
        for bit in bits:
            if isinstance(bit, str) or bit not in driver or constant(driver[bit][0]):
                continue
            total = arrive(bit) + wire_delay(location(cells[driver[bit][0]]), here)
            endpoints.append((total, clock, name, port, bit))

if not endpoints:
    sys.exit("placed_paths: FAIL: no register inputs found")

# Report the worst paths of each clock, one for each pair of register groups
endpoints.sort(key=lambda item: -item[0])
shown, seen = defaultdict(int), set()
for total, clock, name, port, bit in endpoints:
    if shown[clock] >= paths_per_clock:
        continue
    chain = []
    step = bit
    while step is not None:
        chain.append(step)
        step = previous.get(step)
    chain.reverse()
    start = driver[chain[0]][0]
    key = (clock, re.sub(r"_\d+$", "", start), re.sub(r"(_\d+)?$", "", name))
    if key in seen:
        continue
    seen.add(key)
    shown[clock] += 1
    print(f"{total:6.2f} ns  {clock}  {len(chain)} nets")
    print(f"        from {start} ({cells[start]['type']}) at {location(cells[start])}")
    for step in chain:
        print(f"  {arrival[step]:6.2f}  {location(cells[driver[step][0]])}  {net_name.get(step, step)[:120]}")
    print(f"        to {name}.{port} at {location(cells[name])}")
