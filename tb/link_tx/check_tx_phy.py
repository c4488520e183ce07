#!/usr/bin/env python3
# Structural check of the transmit I/O cells
import json
import sys

netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["tx_phy"]
ports = {name: port["bits"] for name, port in module["ports"].items()}
cells = module["cells"]
failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"tx_phy check: FAIL: {message}")


# find the clock cells
by_type = {}
for name, cell in cells.items():
    by_type.setdefault(cell["type"], []).append(cell)
for kind, count in (("ODDRX2F", 11), ("ECLKSYNCB", 1), ("CLKDIVF", 1)):
    found = len(by_type.get(kind, []))
    print(f"tx_phy check: {found} {kind} (want {count})")
    if found != count:
        fail(f"{kind} count {found}")
if failures:
    sys.exit(1)

edge_clock = by_type["ECLKSYNCB"][0]["connections"]["ECLKO"]
divider = by_type["CLKDIVF"][0]
if divider["connections"]["CLKI"] != edge_clock:
    fail("CLKDIVF is not fed by the edge clock")
if divider["parameters"].get("DIV") not in ("2.0",):
    fail(f"CLKDIVF divides by {divider['parameters'].get('DIV')}")
if divider["connections"]["CDIVX"] != ports["tx_clk"]:
    fail("tx_clk is not the divided clock")

# check every lane's bit order and clocks
word = ports["tx_word"]
lanes = ports["tx_lane"]
for cell in by_type["ODDRX2F"]:
    connections = cell["connections"]
    if connections["ECLK"] != edge_clock or connections["SCLK"] != ports["tx_clk"]:
        fail("ODDRX2F not on tx_eclk and tx_clk")
    if connections["RST"] != ports["divider_reset"]:
        fail("ODDRX2F reset is not the divider reset")
    output = connections["Q"]
    data = [connections[f"D{index}"] for index in range(4)]
    if output == ports["tx_lane_clk"]:
        if data != [["1"], ["0"], ["1"], ["0"]]:
            fail(f"forwarded clock pattern {data}")
        continue
    if output[0] not in lanes:
        fail(f"ODDRX2F drives {output}, not a lane")
        continue
    lane = lanes.index(output[0])
    want = [[word[4 * lane + index]] for index in range(4)]
    if data != want:
        fail(f"lane {lane} takes {data}, want word bits {4 * lane} to {4 * lane + 3}")
print(f"tx_phy check: {len(by_type['ODDRX2F']) - 1} lanes and the forwarded clock checked, {failures} failures")
sys.exit(1 if failures else 0)
