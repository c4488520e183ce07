#!/usr/bin/env python3
# RTL line coverage summary
import argparse
import pathlib
import re
import sys

KNOWN_RECORDS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH")


def fail(message):
    print(f"coverage-summary: FAIL: {message}")
    sys.exit(2)


def check_data(path):
    """Fail on a Verilator coverage file that is missing, empty or has an unparsed line."""
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# SystemC::Coverage-"):
        fail(f"{path} has no coverage header")
    points = 0
    for number, line in enumerate(lines[1:], 2):
        if re.fullmatch(r"C '[^']*' \d+", line):
            points += 1
        elif line.strip() and not line.startswith("#"):
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not points:
        fail(f"{path} holds no coverage points")
    print(f"coverage-summary: {path}: {points} coverage points")


def read_info(path):
    """Return {source file: {line: count}} from an lcov tracefile."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    files = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "end_of_record":
            if current is None:
                fail(f"{path}:{number}: end_of_record outside a record")
            current = None
            continue
        key, separator, value = line.partition(":")
        if not separator or key not in KNOWN_RECORDS:
            fail(f"{path}:{number}: unparsed line: {line}")
        if key == "SF":
            current = files.setdefault(value, {})
        elif key == "DA":
            if current is None:
                fail(f"{path}:{number}: DA outside a record")
            fields = value.split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed DA line: {line}")
            source_line, count = int(fields[0]), int(fields[1])
            current[source_line] = max(current.get(source_line, 0), count)
    if current is not None:
        fail(f"{path}: last record has no end_of_record")
    if not files:
        fail(f"{path} holds no coverage records")
    return files


def simulator_only_lines(path):
    """Lines inside an `ifdef VERILATOR branch, which the device never sees."""
    lines = set()
    depth = 0
    inside = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        directive = line.strip()
        if re.match(r"`ifdef\s+VERILATOR\b", directive) and not inside:
            inside, depth = True, 1
            continue
        if inside:
            if directive.startswith("`ifdef") or directive.startswith("`ifndef"):
                depth += 1
            elif directive.startswith("`endif"):
                depth -= 1
                if depth == 0:
                    inside = False
                    continue
            elif depth == 1 and (directive.startswith("`else") or directive.startswith("`elsif")):
                inside = False
                continue
            lines.add(number)
    return lines


def elaboration_functions(path):
    """Functions called only from parameter values, which run before simulation starts."""
    text = path.read_text().splitlines()
    spans = {}
    opened = None
    for number, line in enumerate(text, 1):
        found = re.match(r"\s*function\b.*?(\w+)\s*\(", line)
        if found:
            opened = (found.group(1), number)
        elif opened and re.match(r"\s*endfunction\b", line):
            spans[opened[0]] = (opened[1], number)
            opened = None
    calls = {name: [] for name in spans}
    for number, line in enumerate(text, 1):
        code = line.split("//")[0]
        for name, (first, _) in spans.items():
            if number != first and re.search(rf"\b{name}\s*\(", code):
                calls[name].append(number)
    parameter_lines = {number for number, line in enumerate(text, 1)
                       if re.match(r"\s*(localparam|parameter)\b", line)}
    constant = {name for name in spans if calls[name]}
    changed = True
    while changed:
        changed = False
        inside = set()
        for name in constant:
            inside.update(range(spans[name][0], spans[name][1] + 1))
        for name in sorted(constant):
            if any(line not in parameter_lines and line not in inside for line in calls[name]):
                constant.discard(name)
                changed = True
                break
    return {name: spans[name] for name in sorted(constant)}


def uncovered_ranges(counts):
    """Runs of unhit lines with no hit instrumented line between them."""
    runs = []
    previous_unhit = False
    for line in sorted(counts):
        if counts[line]:
            previous_unhit = False
            continue
        if previous_unhit:
            runs[-1][1] = line
            runs[-1][2] += 1
        else:
            runs.append([line, line, 1])
        previous_unhit = True
    return runs


def format_lines(lines):
    """Compress a sorted line list into ranges of consecutive numbers."""
    parts = []
    for line in lines:
        if parts and parts[-1][1] == line - 1:
            parts[-1][1] = line
        else:
            parts.append([line, line])
    return ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in parts)


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Per-file line coverage of the RTL from an lcov tracefile")
    parser.add_argument("info")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--label", default="")
    parser.add_argument("--markdown")
    parser.add_argument("--bar", type=float)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--data", nargs="+", default=[], help="coverage files the tracefile was made from")
    arguments = parser.parse_args()

    # check the raw counts, since verilator_coverage reads a damaged file as empty
    for path in arguments.data:
        check_data(path)

    # read the counts and the source tree
    print(f"coverage-summary: reading {arguments.info}")
    records = read_info(arguments.info)
    rtl_root = pathlib.Path(arguments.rtl)
    sources = sorted(str(path) for path in rtl_root.rglob("*") if path.suffix in (".sv", ".v"))
    if not sources:
        fail(f"no RTL sources under {rtl_root}")
    outside = sorted(name for name in records if not name.startswith(str(rtl_root) + "/"))
    unknown = sorted(name for name in records if name.startswith(str(rtl_root) + "/") and name not in sources)
    if unknown:
        fail(f"coverage records for files not in the tree: {', '.join(unknown)}")
    if not any(name in records for name in sources):
        fail("no RTL file has coverage records")

    # count per file, without the simulator-only initial values and elaboration-time functions
    rows = []
    excluded = []
    for name in sources:
        counts = dict(records.get(name, {}))
        path = pathlib.Path(name)
        skipped = sorted(line for line in simulator_only_lines(path) if line in counts)
        if skipped:
            excluded.append((name, "simulator-only initial values (`ifdef VERILATOR)", skipped,
                             sum(1 for line in skipped if counts[line])))
        for function, (first, last) in elaboration_functions(path).items():
            inside = [line for line in range(first, last + 1) if line in counts and line not in skipped]
            if inside:
                excluded.append((name, f"function {function}, called only in parameter values", inside,
                                 sum(1 for line in inside if counts[line])))
                skipped.extend(inside)
        for line in skipped:
            counts.pop(line)
        hit = sum(1 for count in counts.values() if count)
        rows.append((name, len(counts), hit, counts))
    total = sum(row[1] for row in rows)
    total_hit = sum(row[2] for row in rows)
    every = total + sum(len(entry[2]) for entry in excluded)
    every_hit = total_hit + sum(entry[3] for entry in excluded)

    # tables
    output = []
    title = f"Line coverage, {arguments.label}" if arguments.label else "Line coverage"
    output.append(f"## {title}\n")
    output.append("| File | Lines with points | Hit | Coverage |")
    output.append("|---|---:|---:|---:|")
    for name, lines, hit, _ in rows:
        figure = f"{percent(hit, lines):.1f}%" if lines else "no coverage points"
        output.append(f"| {name} | {lines} | {hit} | {figure} |")
    output.append(f"| Total | {total} | {total_hit} | {percent(total_hit, total):.1f}% |")
    output.append("")
    output.append(f"With no line left out, {every_hit} of {every} lines are hit ({percent(every_hit, every):.1f}%).\n")
    if excluded:
        output.append("Lines left out of the figures:\n")
        output.append("| File | Reason | Lines | Hit |")
        output.append("|---|---|---|---:|")
        for name, reason, lines, hit in excluded:
            output.append(f"| {name} | {reason} | {format_lines(lines)} ({len(lines)}) | {hit} |")
        output.append(f"\n{sum(len(entry[2]) for entry in excluded)} lines left out in all.\n")
    if outside:
        output.append("Files with coverage records outside the RTL, not counted:\n")
        output.append("| File | Lines | Hit |")
        output.append("|---|---:|---:|")
        for name in outside:
            counts = records[name]
            output.append(f"| {name} | {len(counts)} | {sum(1 for count in counts.values() if count)} |")
        output.append("")

    # least covered files and their longest unhit runs
    ranked = sorted((row for row in rows if row[1] and row[2] < row[1]), key=lambda row: percent(row[2], row[1]))
    if ranked:
        output.append("Least covered files, longest unhit runs:\n")
        output.append("| File | Coverage | Unhit lines (runs, longest first) |")
        output.append("|---|---:|---|")
        for name, lines, hit, counts in ranked[: arguments.worst]:
            runs = sorted(uncovered_ranges(counts), key=lambda run: (-run[2], run[0]))
            shown = ", ".join((f"{first}" if first == last else f"{first}-{last} ({size})") for first, last, size in runs[:6])
            if len(runs) > 6:
                shown += f" and {len(runs) - 6} more"
            output.append(f"| {name} | {percent(hit, lines):.1f}% | {shown} |")
        output.append("")
    report = "\n".join(output)
    print(report)
    if arguments.markdown:
        pathlib.Path(arguments.markdown).write_text(report + "\n")
        print(f"coverage-summary: written {arguments.markdown}")

    # verdict
    figure = min(percent(total_hit, total), percent(every_hit, every))
    print(f"coverage-summary: {every_hit} of {every} RTL lines hit with nothing left out, {percent(every_hit, every):.1f}%")
    print(f"coverage-summary: {total_hit} of {total} RTL lines hit, {percent(total_hit, total):.1f}%")
    if arguments.bar is not None:
        if figure < arguments.bar:
            print(f"coverage-summary: FAIL: the lower figure, {figure:.1f}%, is below the {arguments.bar:g}% bar")
            return 1
        print(f"coverage-summary: both figures meet the {arguments.bar:g}% bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
