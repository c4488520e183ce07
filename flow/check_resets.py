#!/usr/bin/env python3
# Domain reset loads
"""usage: check_resets.py NETLIST_JSON [NET ...]

Each domain reset leaves a DCCA on a global network, which reaches the flops'
LSR pins. A reset that also reaches a flop's clock enable or data pin has to
leave the global network for general routing at every such load. A clock
enable load comes from a register left out of its block's reset branch, so
it fails the check. Data and LUT inputs are listed, because logic may sample
a reset or hold a port off while its unit is in reset.
"""
import collections
import json
import sys

DEFAULT_NETS = ["osc_reset", "core_reset", "core_crossing_reset", "tx_reset", "rx_reset"]


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    nets = sys.argv[2:] or DEFAULT_NETS
    print(f"check_resets: reading {sys.argv[1]}", flush=True)
    with open(sys.argv[1]) as handle:
        design = json.load(handle)

    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("check_resets: FAIL: no single top module in the netlist")
        return 1
    top = tops[0]

    # map each reset bit to its net
    bit_net = {}
    for name in nets:
        if name not in top["netnames"]:
            print(f"check_resets: FAIL: net {name} not in the netlist")
            return 1
        for bit in top["netnames"][name]["bits"]:
            bit_net[bit] = name

    # count loads by cell type and pin
    loads = collections.Counter()
    for cell in top["cells"].values():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                continue
            for bit in bits:
                if bit in bit_net:
                    loads[(bit_net[bit], cell["type"], pin)] += 1

    failures = 0
    for name in nets:
        found = {key: count for key, count in loads.items() if key[0] == name}
        if not found:
            print(f"check_resets: FAIL: {name} drives nothing")
            failures += 1
            continue
        for (_, cell_type, pin), count in sorted(found.items()):
            bad = cell_type == "TRELLIS_FF" and pin == "CE"
            verdict = "FAIL" if bad else "ok"
            print(f"check_resets: {verdict}: {name} -> {cell_type}.{pin} x{count}")
            failures += count if bad else 0

    if failures:
        print(f"check_resets: FAIL: {failures} flops enabled by a reset")
    else:
        print(f"check_resets: all {len(nets)} domain resets enable no flop")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
