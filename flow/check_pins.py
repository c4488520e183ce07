#!/usr/bin/env python3
# Pin and bank plan check
# usage: check_pins.py LPF NETLIST_JSON [TEXTCFG]
import json
import os
import re
import sys

device = "LFE5U-85F"
package = "CABGA381"
candidates = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database", "/usr/share/trellis/database"]
database = next((path for path in candidates if path and os.path.isdir(path)), None)
if database is None:
    print("check_pins: FAIL: Trellis database not found")
    sys.exit(1)

# bank plan: prefix of the port name, allowed banks, allowed standard
plan = [
    ("rx_lane", {7}, "LVDS"),
    ("tx_lane", {2, 3}, "LVDS"),
    ("", {0, 1}, "LVCMOS33"),
]
bank_voltage = {0: "3V3", 1: "3V3", 2: "2V5", 3: "2V5", 7: "2V5"}
errors = []


def fail(message):
    errors.append(message)
    print(f"check_pins: ERROR {message}")


# load the package pinout
iodb_path = os.path.join(database, "ECP5", device, "iodb.json")
iodb = json.load(open(iodb_path))
pinout = iodb["packages"][package]
metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}

# read the constraints
sites, standards = {}, {}
for line in open(sys.argv[1]):
    line = line.split("#")[0].strip()
    if not line:
        continue
    located = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
    buffered = re.match(r'IOBUF PORT "([^"]+)" (.*);', line)
    if located:
        sites[located.group(1)] = located.group(2)
    elif buffered:
        fields = dict(item.split("=") for item in buffered.group(2).split())
        standards[buffered.group(1)] = fields.get("IO_TYPE")
    elif not line.startswith("FREQUENCY"):
        fail(f"unparsed constraint line: {line}")

# list every top-level port bit of the netlist
netlist = json.load(open(sys.argv[2]))
tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
if len(tops) != 1:
    fail("netlist has no single top module")
    tops = [{"ports": {}}]
ports = []
for name, port in tops[0]["ports"].items():
    width = len(port["bits"])
    if width == 1:
        ports.append((name, port["direction"]))
    else:
        ports.extend((f"{name}[{i}]", port["direction"]) for i in range(width))
print(f"check_pins: {len(ports)} port bits, {len(sites)} located")

# check each port against the plan
used = {}
for name, direction in ports:
    site = sites.get(name)
    standard = standards.get(name)
    if site is None or standard is None:
        fail(f"{name} has no site or no I/O standard")
        continue
    if site not in pinout:
        fail(f"{name} site {site} is not a {package} pin")
        continue
    location = pinout[site]
    info = metadata[(location["row"], location["col"], location["pio"])]
    bank = info["bank"]
    rule = next(r for r in plan if name.startswith(r[0]))
    if bank not in rule[1]:
        fail(f"{name} on {site} is in bank {bank}, planned {sorted(rule[1])}")
    if standard != rule[2]:
        fail(f"{name} uses {standard}, planned {rule[2]}")
    if standard == "LVDS":
        if direction == "output" and location["pio"] != "A":
            fail(f"{name} is an LVDS output on pio {location['pio']}, needs the A pin of an A/B pair")
        if location["pio"] not in ("A", "C"):
            fail(f"{name} on {site} is not the true pin of a pair")
        partner = {"A": "B", "C": "D"}[location["pio"]] if location["pio"] in ("A", "C") else None
        key = (location["row"], location["col"], partner)
        used[key] = f"{name} (complement)"
    key = (location["row"], location["col"], location["pio"])
    if key in used:
        fail(f"{name} on {site} collides with {used[key]}")
    used[key] = name
    if name == "rx_lane_clk" and not info.get("function", "").startswith("PCLKT"):
        fail(f"rx_lane_clk on {site} is not a PCLK true pin")

# check bank voltages written by the router
if len(sys.argv) > 3:
    current = None
    seen = {}
    for line in open(sys.argv[3]):
        tile = re.match(r"\.tile \S+:BANKREF(\d+)$", line.strip())
        if tile:
            current = int(tile.group(1))
        elif line.startswith("enum: BANK.VCCIO") and current is not None:
            seen[current] = line.split()[-1]
    for bank, voltage in seen.items():
        if bank_voltage.get(bank) != voltage:
            fail(f"bank {bank} configured for {voltage}, planned {bank_voltage.get(bank)}")
    print(f"check_pins: configured bank voltages {dict(sorted(seen.items()))}")

if errors:
    print(f"check_pins: FAIL, {len(errors)} errors")
    sys.exit(1)
print("check_pins: pass")
