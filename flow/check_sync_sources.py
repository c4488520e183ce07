#!/usr/bin/env python3
# Synchronizer sources and crossing counter inputs
"""usage: check_sync_sources.py NETLIST_JSON"""
import json
import os
import sys

# Flops are found by the source file in their src attribute, which survives
# flattening and mapping. Wire and cell names only name what is reported,
# because synthesis drops or renames the stable and pending wires in some
# netlists. Each counter file has one always block, which holds only counter
# flops. sync_bit.sv writes both of its flops in one block, so its second flop
# is recognized by its D pin, fed straight by a synchronizer flop on the same
# clock, and every other synchronizer flop is checked as a first flop. A
# synchronizer chained after another on the same clock is therefore taken as
# a second stage, which is safe since a flop feeds it.
SYNC_FILE = "sync_bit.sv"
COUNTER_FILES = {"gray_count_sync.sv", "event_count_sync.sv"}
CROSSING_MODULES = {"sync_bit", "gray_count_sync", "event_count_sync"}

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
IO_CELLS = {"TRELLIS_IO", "IDDRX1F", "IDDRX2F"}
FLOP_INPUTS = ("DI", "CE")


def say(message):
    print(f"check_sync_sources: {message}", flush=True)


def source_files(cell):
    return {os.path.basename(part.split(":")[0])
            for part in cell.get("attributes", {}).get("src", "").split("|")}


def is_constant(bit):
    return bit in ("0", "1")


class Netlist:
    def __init__(self, top):
        self.cells = top["cells"]

        # map each bit to its driver, input pin and wire names
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        self.inputs = {}
        for port, entry in top["ports"].items():
            if entry["direction"] in ("input", "inout"):
                for index, bit in enumerate(entry["bits"]):
                    self.inputs[bit] = f"{port}[{index}]" if len(entry["bits"]) > 1 else port
        self.wires = {}
        for wire, entry in top["netnames"].items():
            if entry.get("hide_name"):
                continue
            for index, bit in enumerate(entry["bits"]):
                label = f"{wire}[{index}]" if len(entry["bits"]) > 1 else wire
                self.wires.setdefault(bit, []).append(label)

    def path(self, cell_name):
        path = self.cells[cell_name].get("attributes", {}).get("hdlname")
        return path.replace(" ", ".") if path else cell_name

    def scope(self, cell_name):
        return self.path(cell_name).rsplit(".", 1)[0]

    def wire_label(self, bit):
        labels = self.wires.get(bit)
        if not labels:
            return f"bit {bit}"
        return min(labels, key=lambda label: (label.count("."), len(label)))

    def flop_label(self, cell_name):
        return f"{cell_name} ({self.wire_label(self.cells[cell_name]['connections']['Q'][0])})"

    def q_names(self, cell_name):
        bit = self.cells[cell_name]["connections"]["Q"][0]
        return {label.split("[")[0].rsplit(".", 1)[-1] for label in self.wires.get(bit, [])}

    def flop_driver(self, bit):
        """The flop driving bit straight from its Q pin, if any."""
        if bit not in self.driver:
            return None
        name, pin = self.driver[bit]
        return name if self.cells[name]["type"] == "TRELLIS_FF" and pin == "Q" else None

    def reset(self, cell_name):
        bits = self.cells[cell_name]["connections"].get("LSR", ["0"])
        return None if bits[0] == "0" else bits[0]

    def reset_label(self, bit):
        return "no reset" if bit is None else self.wire_label(bit)


def sync_source(netlist, pin, bit):
    """What is wrong with one input of a first synchronizer flop, or None."""
    if is_constant(bit) or bit in netlist.inputs:
        return None
    if bit not in netlist.driver:
        return f"{pin} undriven ({netlist.wire_label(bit)}), cannot classify"
    name, out_pin = netlist.driver[bit]
    cell = netlist.cells[name]
    kind = cell["type"]

    if kind == "TRELLIS_FF" or kind in IO_CELLS:
        return None
    if kind == "EHXPLLL" and out_pin == "LOCK":
        return None
    if kind == "DCCA":
        if netlist.flop_driver(cell["connections"]["CLKI"][0]):
            return None
        return f"{pin} from global buffer {name}, whose input is not a flop"
    if kind in COMBINATIONAL:
        return f"{pin} from {kind} {name} ({netlist.wire_label(bit)}), logic and not a flop"
    return f"{pin} from {kind} {name}.{out_pin}, cannot classify"


def cone_sources(netlist, flop):
    """Flops feeding a flop's D and CE pins through logic, and anything else found."""
    flops = set()
    others = []
    seen = set()
    stack = [bit for pin in FLOP_INPUTS for bit in netlist.cells[flop]["connections"].get(pin, [])]
    while stack:
        bit = stack.pop()
        if bit in seen or is_constant(bit):
            continue
        seen.add(bit)
        if bit in netlist.inputs:
            others.append(f"input pin {netlist.inputs[bit]}, not a flop")
            continue
        if bit not in netlist.driver:
            others.append(f"undriven {netlist.wire_label(bit)}, cannot classify")
            continue
        name, out_pin = netlist.driver[bit]
        cell = netlist.cells[name]
        if cell["type"] == "TRELLIS_FF":
            flops.add(name)
        elif cell["type"] in COMBINATIONAL:
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(bits)
        elif cell["type"] == "DCCA":
            stack.extend(cell["connections"]["CLKI"])
        else:
            others.append(f"{cell['type']} {name}.{out_pin}, cannot classify")
    return flops, others


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 1

    # read the netlist
    say(f"reading {sys.argv[1]}")
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
        tops = [module for module in design["modules"].values()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise ValueError("no single top module")
        netlist = Netlist(tops[0])
    except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
        say(f"FAIL: cannot read the netlist: {error}")
        return 1
    failures = []

    def fail(message):
        failures.append(message)
        say(f"FAIL: {message}")

    # sort the flops of the crossing modules
    sync_flops = set()
    counters = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        files = source_files(cell)
        if SYNC_FILE in files:
            sync_flops.add(name)
        if files & COUNTER_FILES:
            counters[name] = netlist.scope(name)
    firsts = []
    chained = []
    for name in sorted(sync_flops):
        connections = netlist.cells[name]["connections"]
        feeder = netlist.flop_driver(connections["DI"][0])
        if feeder in sync_flops and netlist.cells[feeder]["connections"]["CLK"] == connections["CLK"]:
            if "meta" in netlist.q_names(name):
                chained.append((name, feeder))
        else:
            firsts.append(name)
    say(f"{len(sync_flops)} synchronizer flops, {len(firsts)} of them first flops")
    say(f"{len(counters)} counter flops in {len(set(counters.values()))} counters")
    for name, feeder in chained:
        say(f"note: first flop {netlist.flop_label(name)} is fed by synchronizer flop "
            f"{netlist.flop_label(feeder)} on its own clock")

    # list crossing instances that synthesis removed
    flop_paths = [netlist.path(name) for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"]
    for name, cell in sorted(netlist.cells.items()):
        module = cell.get("attributes", {}).get("module_hdlname")
        if cell["type"] != "$scopeinfo" or module not in CROSSING_MODULES:
            continue
        if not any(path.startswith(name + ".") for path in flop_paths):
            say(f"note: {name} ({module}) has no flops left after synthesis, not checked")

    # check what feeds each first flop
    say("checking the sources of the first synchronizer flops")
    for flop in firsts:
        for pin in FLOP_INPUTS:
            for bit in netlist.cells[flop]["connections"].get(pin, []):
                problem = sync_source(netlist, pin, bit)
                if problem:
                    fail(f"first synchronizer flop {netlist.flop_label(flop)} has {problem}")

    # check what feeds each counter flop
    say("checking the inputs of the counter flops")
    torn = {}
    for flop, scope in sorted(counters.items()):
        own_reset = netlist.reset(flop)
        sources, others = cone_sources(netlist, flop)
        for source in sources:
            source_reset = netlist.reset(source)
            if source_reset is not None and source_reset != own_reset:
                torn[(scope, source)] = (source_reset, own_reset)
        for other in others:
            fail(f"counter {scope}: flop {netlist.flop_label(flop)} takes {other}")
    for (scope, source), (source_reset, own_reset) in sorted(torn.items()):
        fail(f"counter {scope} on {netlist.reset_label(own_reset)} takes source flop "
             f"{netlist.flop_label(source)} on another reset, {netlist.reset_label(source_reset)}")

    # report
    if not firsts:
        fail("no synchronizer flop found")
    if not counters:
        fail("no counter flop found")
    say(f"checked {len(firsts)} first synchronizer flops and {len(counters)} flops of "
        f"{len(set(counters.values()))} counters, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
