#!/usr/bin/env python3
# Check each clock of a nextpnr report against its own target
import json
import sys

report_path, *targets = sys.argv[1:]
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    print(f"check_clocks: FAIL: cannot read {report_path}: {error}")
    sys.exit(1)

# require every named clock, so a clock without paths never passes
clocks = report.get("fmax", {})
failed = False
for target in targets:
    name, mhz = target.split("=")
    entry = clocks.get(name)
    if entry is None:
        print(f"check_clocks: FAIL: {name} has no timed paths in the report")
        failed = True
        continue
    achieved = entry["achieved"]
    met = achieved >= float(mhz)
    failed |= not met
    print(f"check_clocks: {name}: {achieved:.1f} MHz against {float(mhz):.1f} MHz {'met' if met else 'MISSED'}")

# report the cells used
for cell, value in report.get("utilization", {}).items():
    if value["used"]:
        print(f"check_clocks: {cell} {value['used']}/{value['available']}")
sys.exit(1 if failed else 0)
