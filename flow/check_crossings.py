#!/usr/bin/env python3
# Routed clock crossings against the crossing table
"""usage: check_crossings.py CLOCK_PLAN PNR_LOG

Reads the clock crossing table of the clock and reset plan and the crossing report
that nextpnr prints at the end of routing. Fails on a clock pair that the
table lacks, on a reported path whose capture cell matches no row of its pair,
on a delay above the bound of its row, on a bound looser than a period of the
faster clock, and on a table or log section that cannot be read.
"""
import re
import sys

# every clock of the design, by its net name, and its period in ns
PERIODS = {
    "osc_clk": 40.0,
    "core_clk": 1000.0 / 75.0,
    "rx_clk": 8.0,
    "tx_clk": 8.0,
}
COLUMNS = ["Signals", "From", "To", "Synchronizer", "Capture cells", "Bound (ns)"]

DELAY = re.compile(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: (-?[0-9.]+) ns$")
REPORT = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
SINK = re.compile(r"^Info: +Sink (\S+)$")
SUMMARY = re.compile(r"^Info: -?[0-9.]+ ns logic, -?[0-9.]+ ns routing$")


def say(message):
    print(f"check_crossings: {message}")


def table_rows(text):
    """The rows of the list-table named clock-crossings, as lists of cells."""
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines)
                  if line.strip() == ":name: clock-crossings"), None)
    if start is None:
        raise ValueError("the clock and reset plan has no table named clock-crossings")
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith("   "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip():
            raise ValueError(f"unparsed table line: {line}")
    if not rows or rows[0] != COLUMNS:
        raise ValueError(f"the crossing table must have the columns {', '.join(COLUMNS)}")
    return rows[1:]


def clock_name(cell):
    if cell == "asynchronous":
        return "async"
    match = re.fullmatch(r"``(\w+)``", cell)
    if not match or match.group(1) not in PERIODS:
        raise ValueError(f"unknown clock in the crossing table: {cell}")
    return match.group(1)


def log_clock(event):
    if event.strip() == "<async>":
        return "async"
    for clock in PERIODS:
        if re.search(rf"(^|[$./ ]){clock}($|[$_])", event):
            return clock
    return None


def glob(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2

    # read the table
    crossings = []
    try:
        for row in table_rows(open(sys.argv[1]).read()):
            if len(row) != len(COLUMNS):
                raise ValueError(f"row with {len(row)} cells: {row[0]}")
            source, target = clock_name(row[1]), clock_name(row[2])
            cells = [glob(pattern) for pattern in re.findall(r"``([^`]+)``", row[4])]
            if row[5] == "none":
                bound = None
            elif re.fullmatch(r"[0-9]+\.[0-9]+", row[5]):
                bound = float(row[5])
            else:
                raise ValueError(f"unparsed bound {row[5]} in row {row[0]}")
            crossings.append((row[0], source, target, cells, bound))
    except ValueError as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{len(crossings)} crossings listed in the clock and reset plan")

    # no row may ease the bound of its pair
    failures = 0
    for signals, source, target, _, bound in crossings:
        if bound is None or "async" in (source, target):
            continue
        limit = min(PERIODS[source], PERIODS[target])
        if bound > limit + 0.005:
            say(f"FAIL: {signals}: bound {bound:.2f} ns is looser than a {limit:.2f} ns period")
            failures += 1

    # take the report printed at the end of routing
    log = open(sys.argv[2]).read().splitlines()
    finished = [index for index, line in enumerate(log) if line == "Info: Routing complete."]
    if not finished:
        say("FAIL: the log has no completed routing")
        return 1
    final = log[finished[-1]:]

    # worst path of each pair, with its capture cell
    captured = {}
    for index, line in enumerate(final):
        match = REPORT.match(line)
        if not match:
            continue
        sink = None
        for later in final[index + 1:]:
            if SUMMARY.match(later):
                break
            step = SINK.match(later)
            if step:
                sink = step.group(1)
        if sink is None:
            say(f"FAIL: no capture cell in: {line}")
            failures += 1
            continue
        captured[(log_clock(match.group(1)), log_clock(match.group(2)))] = sink.rsplit(".", 1)[0]

    delays = [DELAY.match(line) for line in final if line.startswith("Info: Max delay ")]
    if not delays:
        say("FAIL: no crossing delays after routing")
        return 1
    if None in delays:
        say("FAIL: unparsed crossing delay line")
        return 1

    checked = 0
    for match in delays:
        source, target = log_clock(match.group(1)), log_clock(match.group(2))
        delay = float(match.group(3))
        if source is None or target is None:
            say(f"FAIL: unknown clock in {match.group(1).strip()} -> {match.group(2).strip()}")
            failures += 1
            continue
        pair = f"{source} -> {target}"
        rows = [row for row in crossings if row[1] == source and row[2] == target]
        if not rows:
            say(f"FAIL: {pair} {delay:.2f} ns, a clock pair the crossing table lacks")
            failures += 1
            continue

        # match the capture cell where the log names one, else the pair alone
        cell = captured.get((source, target))
        if cell is None:
            matched = rows
            where = "pair only, the log names no path"
        else:
            matched = [row for row in rows if any(pattern.match(cell) for pattern in row[3])]
            where = cell
            if not matched:
                say(f"FAIL: {pair} {delay:.2f} ns at {cell}, a capture cell the crossing table lacks")
                failures += 1
                continue

        bounds = [row[4] for row in matched if row[4] is not None]
        if not bounds:
            if "async" in (source, target):
                say(f"listed: {pair} {delay:.2f} ns at {where} ({matched[0][0]}, no bound)")
                continue
            say(f"FAIL: {pair} {delay:.2f} ns at {where} has a fabric path but its row gives no bound")
            failures += 1
            continue
        bound = min(bounds)
        verdict = "ok" if delay <= bound else "FAIL"
        failures += verdict == "FAIL"
        checked += 1
        say(f"{verdict}: {pair} {delay:.2f} ns at {where} ({matched[0][0]}), bound {bound:.2f} ns")

    if checked == 0:
        say("FAIL: no crossing between two clocks found")
        return 1
    if failures:
        say(f"FAIL: {failures} crossings unlisted or over their bound")
        return 1
    say(f"all {checked} crossings listed and within their bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
