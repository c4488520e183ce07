#!/usr/bin/env python3
# Routed delays of the clock crossings
"""usage: check_crossings.py PNR_LOG

Every crossing between the design's clocks is synchronized, so its paths
carry no setup requirement of their own. Their routed delay still has to be
shorter than a period of the faster clock of the pair: a Gray-coded count
whose bits arrive more than a period apart can be sampled with two bits in
flight, and a toggle or a level can slip a whole cycle. The check reads the
largest delay of each pair from the part of the log after routing and fails
on a delay above that bound, on a clock it does not know and on a log without
the section.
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

LINE = re.compile(r"Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: ([0-9.]+) ns")


def clock_of(name):
    if name == "<async>":
        return "<async>"
    for clock in PERIODS:
        if re.search(rf"(^|[$./ ]){clock}($|[$_])", name):
            return clock
    return None


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    log = open(sys.argv[1]).read()

    # only the delays reported after routing count
    marker = log.rfind("Routing complete")
    if marker < 0:
        print("check_crossings: FAIL: the log has no completed routing")
        return 1
    found = LINE.findall(log[marker:])
    if not found:
        print("check_crossings: FAIL: no crossing delays after routing")
        return 1

    failures = 0
    checked = 0
    for source, target, delay in found:
        source_clock = clock_of(source.split()[-1])
        target_clock = clock_of(target.split()[-1])
        if source_clock is None or target_clock is None:
            print(f"check_crossings: FAIL: unknown clock in {source} -> {target}")
            failures += 1
            continue
        if "<async>" in (source_clock, target_clock):
            print(f"check_crossings: listed: {source_clock} -> {target_clock} {float(delay):.2f} ns (a port, not a crossing)")
            continue
        bound = min(PERIODS[source_clock], PERIODS[target_clock])
        verdict = "ok" if float(delay) <= bound else "FAIL"
        failures += verdict == "FAIL"
        checked += 1
        print(f"check_crossings: {verdict}: {source_clock} -> {target_clock} {float(delay):.2f} ns, bound {bound:.2f} ns")

    if checked == 0:
        print("check_crossings: FAIL: no crossing between two clocks found")
        return 1
    if failures:
        print(f"check_crossings: FAIL: {failures} crossings over their bound")
        return 1
    print(f"check_crossings: all {checked} crossings within a period of their faster clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
