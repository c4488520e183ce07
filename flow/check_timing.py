#!/usr/bin/env python3
# Timing and utilization summary of a routed run
# usage: check_timing.py REPORT_JSON [PNR_LOG]
import json
import re
import sys

# every clock the design must meet, by the name nextpnr gives its net
required = {
    "osc_clk": 25.0,
    "core_clk": 75.0,
    "rx_clk": 125.0,
    "tx_clk": 125.0,
}

report = json.load(open(sys.argv[1]))
fmax = report.get("fmax")
if not fmax:
    print("check_timing: FAIL: report has no fmax section")
    sys.exit(1)

failed = False
for clock, target in required.items():
    matches = [name for name in fmax if re.search(rf"(^|[$./]){clock}($|[$_])", name)]
    if not matches:
        print(f"check_timing: FAIL: no timing for {clock} in the report")
        failed = True
        continue
    for name in matches:
        achieved = fmax[name]["achieved"]
        met = achieved >= target
        failed |= not met
        print(f"check_timing: {clock} ({name}) {achieved:.2f} MHz against {target:.2f} MHz {'met' if met else 'MISSED'}")

for name, entry in fmax.items():
    if not any(re.search(rf"(^|[$./]){clock}($|[$_])", name) for clock in required):
        print(f"check_timing: unlisted clock {name} {entry['achieved']:.2f} MHz against {entry['constraint']:.2f} MHz")
        failed |= entry["achieved"] < entry["constraint"]

# utilization
for kind, entry in sorted(report.get("utilization", {}).items()):
    if entry["used"]:
        print(f"check_timing: {kind} {entry['used']} of {entry['available']}")

# worst paths, one line each
for path in report.get("critical_paths", [])[:6]:
    delay = sum(step.get("delay", 0) for step in path.get("path", []))
    print(f"check_timing: path {path['from']} -> {path['to']} {delay:.2f} ns")

if len(sys.argv) > 2:
    log = open(sys.argv[2]).read()
    if "ERROR" in log:
        print("check_timing: FAIL: nextpnr log has errors")
        failed = True

sys.exit(1 if failed else 0)
