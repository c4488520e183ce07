#!/usr/bin/env python3
# Routed timing check
# usage: check_timing.py REPORT_JSON PNR_LOG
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


def clock_pattern(clock):
    return rf"(^|[$./]){clock}($|[$_])"


def fail(message):
    print(f"check_timing: FAIL: {message}")
    return True


if len(sys.argv) != 3:
    print("usage: check_timing.py REPORT_JSON PNR_LOG")
    sys.exit(2)

report = json.load(open(sys.argv[1]))
log = open(sys.argv[2]).read().splitlines()
failed = False

# setup against the report
fmax = report.get("fmax")
if not fmax:
    print("check_timing: FAIL: report has no fmax section")
    sys.exit(1)

for clock, target in required.items():
    matches = [name for name in fmax if re.search(clock_pattern(clock), name)]
    if not matches:
        failed |= fail(f"no timing for {clock} in the report")
        continue
    for name in matches:
        achieved = fmax[name]["achieved"]
        met = achieved >= target
        failed |= not met
        print(f"check_timing: {clock} ({name}) {achieved:.2f} MHz against {target:.2f} MHz {'met' if met else 'MISSED'}")

for name, entry in fmax.items():
    if not any(re.search(clock_pattern(clock), name) for clock in required):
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

# Take the report that the router prints when it finishes. Router2 ends
# with a legality pass of router1, so the last completion line is the one
# to follow in either case.
finished = [index for index, line in enumerate(log) if line == "Info: Routing complete."]
if not finished:
    failed |= fail("the log has no completed routing")
    sys.exit(1)
final = log[finished[-1]:]

# require every part of the final report, in order
sections = [
    ("router time", re.compile(r"^Info: Router1 time [0-9.]+s$")),
    ("checksum", re.compile(r"^Info: Checksum: 0x[0-9a-f]{8}$")),
    ("critical path reports", re.compile(r"^Info: Critical path report for clock '")),
    ("clock frequencies", re.compile(r"^(Info|ERROR|Warning): Max frequency for clock ")),
    ("crossing delays", re.compile(r"^Info: Max delay ")),
    ("slack histogram", re.compile(r"^Info: Slack histogram:$")),
    ("normal exit", re.compile(r"^Info: Program finished normally\.$")),
]
position = 0
for name, pattern in sections:
    found = next((index for index in range(position, len(final)) if pattern.search(final[index])), None)
    if found is None:
        failed |= fail(f"the final timing report has no {name} after routing (log cut short or run stopped)")
        sys.exit(1)
    position = found
print(f"check_timing: final timing report found after line {finished[-1] + 1} of the log")

# the log must agree with the report
frequency = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at")
logged = {}
for line in final:
    match = frequency.match(line)
    if match:
        logged[match.group(2)] = (match.group(1), float(match.group(3)))
        if match.group(1) == "Warning":
            failed |= fail(f"a missed clock is only a warning, so timing failure was allowed: {line}")
for name, entry in fmax.items():
    if name not in logged:
        failed |= fail(f"clock {name} of the report is missing from the final timing report")
    elif abs(logged[name][1] - entry["achieved"]) > 0.006:
        failed |= fail(f"clock {name}: {logged[name][1]:.2f} MHz in the log, {entry['achieved']:.2f} MHz in the report")

# Hold. nextpnr prints the count and the paths only when a hold check
# fails, so a clean log has no hold line at all and gives no hold slack.
hold_count = re.compile(r"^Info: ([0-9]+) Hold/min time violations \(showing 10 worst paths\):$")
hold_path = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock '[^']+'|path '[^']+' -> '[^']+'):$")
hold_step = re.compile(r"^Info: +hold +(-?[0-9.]+) +(-?[0-9.]+) Source (\S+)$")
violations = 0
listed = []
worst = None
for index, line in enumerate(final):
    if "Hold/min time violation" not in line:
        continue
    count = hold_count.match(line)
    path = hold_path.match(line)
    if count:
        violations += int(count.group(1))
    elif path:
        if path.group(1) == "Warning":
            failed |= fail("a hold violation is only a warning, so timing failure was allowed")
        step = next((hold_step.match(later) for later in final[index + 1:] if hold_step.match(later)), None)
        if step is None:
            failed |= fail(f"no hold step under: {line}")
            continue
        listed.append((path.group(2), step.group(3), float(step.group(2))))
    else:
        failed |= fail(f"unparsed hold line: {line}")

if violations:
    failed |= fail(f"{violations} hold violations after routing")
    for clocks, endpoint, slack in listed:
        print(f"check_timing: hold: {clocks} at {endpoint}, slack {slack:.2f} ns")
    if listed:
        worst = min(slack for _, _, slack in listed)
        print(f"check_timing: worst hold slack {worst:.2f} ns")
elif listed:
    failed |= fail("hold paths listed without their count")
else:
    print("check_timing: hold: no violation after routing (nextpnr lists hold paths only when they fail, so no slack is given)")

# options that turn failures into warnings must never be used
for line in log:
    if re.search(r"is unconstrained in LPF and will be automatically placed", line):
        failed |= fail(f"an unconstrained port was allowed: {line}")

# any other error is a failure as well
others = [line for line in final if line.startswith("ERROR") and not frequency.match(line) and not hold_path.match(line)]
for line in others:
    failed |= fail(f"nextpnr error: {line}")

sys.exit(1 if failed else 0)
