#!/usr/bin/env python3
# I/O cell delays by speed grade
# usage: io_cell_delays.py [--database TRELLIS_DATABASE]
import argparse
import json
import math
import os
import sys

GRADES = ("8", "7")


def fail(message):
    sys.exit(f"io_cell_delays: FAIL: {message}")


# cell, kind, clock or source pin, data or target pin, label
ARCS = [
    ("PIO:IOTYPE=LVDS", "delay", "PAD", "PADDI", "LVDS input buffer"),
    ("PIO:IOTYPE=LVDS", "delay", "PADDO", "PAD", "LVDS output buffer"),
    ("IOLOGIC:MODE=IDDRX2F", "setup", "ECLK", "DI", "IDDRX2F data setup"),
    ("IOLOGIC:MODE=IDDRX2F", "hold", "ECLK", "DI", "IDDRX2F data hold"),
    ("IOLOGIC:MODE=IDDRX2F", "width", "ECLK", None, "IDDRX2F edge clock pulse"),
    ("IOLOGIC:MODE=IDDRX2F", "delay", "CLK", "RXDATA0", "IDDRX2F word clock to output"),
    ("IOLOGIC:MODE=ODDRX2F", "delay", "ECLK", "IOLDO", "ODDRX2F edge clock to output"),
    ("IOLOGIC:MODE=ODDRX2F", "setup", "CLK", "TXDATA0", "ODDRX2F word setup"),
    ("IOLOGIC:MODE=ODDRX2F", "width", "ECLK", None, "ODDRX2F edge clock pulse"),
    ("PIO:IOTYPE=LVCMOS33", "delay", "PAD", "PADDI", "LVCMOS33 input buffer"),
    ("PIO:IOTYPE=LVCMOS33", "delay", "PADDO", "PAD", "LVCMOS33 output buffer"),
    ("PIO:IOTYPE=LVCMOS33", "delay", "PADDT", "PAD", "LVCMOS33 output enable"),
    ("SLOGICB", "delay", "CLK", "Q0", "fabric flip-flop clock to output"),
]


def find_database(given):
    if given:
        candidates = [given]
    elif os.environ.get("TRELLIS_DB"):
        candidates = [os.environ["TRELLIS_DB"]]
    else:
        candidates = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for path in candidates:
        timing = os.path.join(path, "ECP5", "timing")
        if os.path.isdir(timing):
            return timing
    fail(f"no Trellis timing database (ECP5/timing) under {' or '.join(candidates)}")


def read_grade(timing, grade):
    path = os.path.join(timing, f"speed_{grade}", "cells.json")
    print(f"io_cell_delays: reading {path}")
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        fail(f"grade {grade}: cannot read {path}: {error}")


def lookup(cells, grade, cell, kind, clock, pin):
    # The database holds three corner figures for every arc, lowest first.
    if cell not in cells:
        fail(f"grade {grade}: no cell {cell} in the timing database")
    try:
        for entry in cells[cell]:
            if kind == "delay" and entry["type"] == "IOPath" and entry["from_pin"] == clock and entry["to_pin"] == pin:
                figures = entry["rising"] + entry["falling"]
            elif kind in ("setup", "hold") and entry["type"] == "SetupHold" \
                    and entry["clock"] == ["posedge", clock] and entry["pin"] == pin:
                figures = entry[kind]
            elif kind == "width" and entry["type"] == "Width" and entry["clock"] == ["posedge", clock]:
                figures = entry["width"]
            else:
                continue
            return min(figures), max(figures)
    except (KeyError, TypeError) as error:
        fail(f"grade {grade}: unparsed entry of {cell}: {error}")
    arc = f"{clock} to {pin}" if pin else clock
    fail(f"grade {grade}: no {kind} entry {arc} for {cell}")


parser = argparse.ArgumentParser()
parser.add_argument("--database", help="Trellis database folder")
arguments = parser.parse_args()

timing = find_database(arguments.database)
print(f"io_cell_delays: Trellis timing database {timing}")

# read every arc on both grades
figures = {}
for grade in GRADES:
    cells = read_grade(timing, grade)
    for cell, kind, clock, pin, label in ARCS:
        figures[label, grade] = lookup(cells, grade, cell, kind, clock, pin)

# print the cell table, lowest and highest corner in ps
print()
print(f"{'Cell figure':34} {'Grade 8 (ps)':>14} {'Grade 7 (ps)':>14} {'Change':>8}")
for cell, kind, clock, pin, label in ARCS:
    row = []
    for grade in GRADES:
        low, high = figures[label, grade]
        row.append(f"{high}" if low == high else f"{low}..{high}")
    change = figures[label, "7"][1] - figures[label, "8"][1]
    print(f"{label:34} {row[0]:>14} {row[1]:>14} {change:>+8}")


def high(label, grade):
    return figures[label, grade][1]


def spread(label, grade):
    low, top = figures[label, grade]
    return top - low


def ratio(labels):
    # largest grade-7 to grade-8 ratio among the labelled arcs
    return max((high(label, "7") / high(label, "8"), label) for label in labels)


# derive the budget terms
print()
derived = []

receive_scale, receive_label = ratio(["LVDS input buffer", "IDDRX2F data setup", "IDDRX2F data hold"])
transmit_scale, transmit_label = ratio(["ODDRX2F edge clock to output", "LVDS output buffer"])
derived.append(("receive scale", "1.000", f"{receive_scale:.3f}", receive_label))
derived.append(("transmit scale", "1.000", f"{transmit_scale:.3f}", transmit_label))

for grade in GRADES:
    aperture = high("IDDRX2F data setup", grade) + high("IDDRX2F data hold", grade)
    figures["aperture", grade] = aperture
derived.append(("IDDRX2F setup plus hold", figures["aperture", "8"], figures["aperture", "7"], "ps"))
derived.append(("LVDS input spread", spread("LVDS input buffer", "8"), spread("LVDS input buffer", "7"), "ps"))

output_spread = {grade: spread("ODDRX2F edge clock to output", grade) + spread("LVDS output buffer", grade)
                 for grade in GRADES}
derived.append(("ODDRX2F and LVDS output spread", output_spread["8"], output_spread["7"], "ps"))

spi_cells = {grade: high("LVCMOS33 input buffer", grade) + high("fabric flip-flop clock to output", grade)
             + high("LVCMOS33 output buffer", grade) for grade in GRADES}
derived.append(("SPI cells, pin to pin", spi_cells["8"], spi_cells["7"], "ps"))
derived.append(("LVCMOS33 input spread", spread("LVCMOS33 input buffer", "8"),
                spread("LVCMOS33 input buffer", "7"), "ps"))

print(f"{'Derived figure':34} {'Grade 8':>14} {'Grade 7':>14}   Note")
for name, grade8, grade7, note in derived:
    print(f"{name:34} {grade8!s:>14} {grade7!s:>14}   {note}")

# Assumed budget terms in ps. The aligned receive and transmit examples are
# read as grade-8 figures and scaled for grade 7, so that the device's own
# allowance grows with its cells.
EXAMPLE_RECEIVE_WINDOW = 688
EXAMPLE_TRANSMIT_SKEW = 160
UNIT_INTERVAL = 2000
HOST_SKEW = 320
JITTER = 100
INTERSYMBOL = 100
TAP = 25
TAP_COUNT = 128
SCAN = (TAP_COUNT - 1) * TAP
SMALLEST_EYE_TAPS = 16
EDGE_HALF_PERIOD = 2000
SPI_DEVICE_DELAY = 15000

# work the lane budgets
print()
failed = False
for grade in GRADES:
    scale = 1.0 if grade == "8" else receive_scale
    window = math.ceil(EXAMPLE_RECEIVE_WINDOW * scale)
    eye = UNIT_INTERVAL - HOST_SKEW - JITTER - INTERSYMBOL - spread("LVDS input buffer", grade) - window
    taps = eye // TAP
    margin = (taps + 1) // 2 - 1
    whole = "lies wholly inside the scan" if eye <= SCAN - UNIT_INTERVAL else "may be cut by the scan"
    print(f"io_cell_delays: grade {grade} receive: window {window} ps, eye {eye} ps = {taps} taps, "
          f"margin {margin} taps ({margin * TAP} ps), eye {whole}")

    # A shorter step shortens the scan, which may then cut the eye in two.
    shortest = (UNIT_INTERVAL - eye) / (TAP_COUNT - 1 - 2 * SMALLEST_EYE_TAPS)
    longest = eye / SMALLEST_EYE_TAPS
    print(f"io_cell_delays: grade {grade} receive: training accepts this eye for a tap step of "
          f"{math.ceil(shortest * 10) / 10} to {math.floor(longest * 10) / 10} ps")
    if taps < SMALLEST_EYE_TAPS:
        print(f"io_cell_delays: grade {grade}: eye of {taps} taps is below the {SMALLEST_EYE_TAPS} taps training accepts")
        failed = True

    scale = 1.0 if grade == "8" else transmit_scale
    skew = math.ceil(EXAMPLE_TRANSMIT_SKEW * scale)
    eye = UNIT_INTERVAL - 2 * skew - JITTER - INTERSYMBOL - output_spread[grade]
    print(f"io_cell_delays: grade {grade} transmit: skew +-{skew} ps, eye at the host's pins {eye} ps")

    routing = SPI_DEVICE_DELAY - spi_cells[grade]
    print(f"io_cell_delays: grade {grade} SPI: cells {spi_cells[grade]} ps of the {SPI_DEVICE_DELAY} ps device delay, "
          f"{routing} ps left for routing")
    if routing <= 0:
        failed = True

    for label in ("IDDRX2F edge clock pulse", "ODDRX2F edge clock pulse"):
        if high(label, grade) > EDGE_HALF_PERIOD:
            print(f"io_cell_delays: grade {grade}: {label} {high(label, grade)} ps exceeds the "
                  f"{EDGE_HALF_PERIOD} ps half period")
            failed = True

if failed:
    fail("a budget does not hold")
print("io_cell_delays: every figure found on grades 8 and 7, the lane and SPI budgets hold")
