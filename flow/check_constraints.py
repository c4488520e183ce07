#!/usr/bin/env python3
# Constraint and flow setting check
# usage: check_constraints.py lpf LPF SPECIFICATION CLOCK_PLAN PIN_PLAN
#        check_constraints.py flow SPECIFICATION CLOCK_PLAN FILE...
import json
import os
import re
import sys

errors = []


def fail(message):
    errors.append(message)
    print(f"check_constraints: ERROR {message}")


def finish(name):
    if errors:
        print(f"check_constraints: {name} FAIL, {len(errors)} errors")
        sys.exit(1)
    print(f"check_constraints: {name} pass")
    sys.exit(0)


def list_tables(path):
    # Each list-table as its title and its rows of cells, header first.
    tables = []
    current = None
    for line in open(path).read().split("\n"):
        directive = re.match(r"^\s*\.\. list-table::\s*(.*)$", line)
        if directive:
            current = {"title": directive.group(1).strip(), "rows": []}
            tables.append(current)
            continue
        if current is None:
            continue
        row = re.match(r"^\s+\* - ?(.*)$", line)
        cell = re.match(r"^\s+- ?(.*)$", line)
        if row:
            current["rows"].append([row.group(1).strip()])
        elif cell and current["rows"]:
            current["rows"][-1].append(cell.group(1).strip())
        elif line.strip() and not line.startswith(" "):
            current = None
        elif line.strip() and current["rows"] and not line.strip().startswith(":"):
            current["rows"][-1][-1] += " " + line.strip()
    return tables


def find_table(path, columns):
    # path may name several documents, joined by commas
    tables = [table for part in path.split(",") for table in list_tables(part)]
    for table in tables:
        if table["rows"] and all(column in table["rows"][0] for column in columns):
            header = table["rows"][0]
            return [dict(zip(header, row)) for row in table["rows"][1:]]
    fail(f"{path} has no table with the columns {', '.join(columns)}")
    return []


def name_of(cell):
    return cell.replace("``", "").strip()


def megahertz(text):
    match = re.search(r"(\d+(?:\.\d+)?) MHz", text)
    return float(match.group(1)) if match else None


def specification_clocks(path):
    # Clock figures by net or port name, from the clock and top-level port tables.
    clocks = {}
    for row in find_table(path, ["Clock", "Frequency"]):
        figure = megahertz(row["Frequency"])
        if figure is None:
            fail(f"clock {row['Clock']} has no figure in MHz in the specification")
            continue
        clocks[name_of(row["Clock"])] = (figure, row.get("Drives", ""))
    ports = {}
    for row in find_table(path, ["Port", "Dir", "Standard", "Meaning"]):
        figure = megahertz(row["Meaning"])
        if figure is not None:
            ports[name_of(row["Port"])] = (figure, row["Dir"])
    return clocks, ports


def trellis_pinout():
    candidates = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                  "/usr/share/trellis/database"]
    database = next((path for path in candidates if path and os.path.isdir(path)), None)
    if database is None:
        fail("Trellis database not found")
        return {}, {}
    iodb = json.load(open(os.path.join(database, "ECP5", "LFE5U-85F", "iodb.json")))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    return iodb["packages"]["CABGA381"], metadata


def check_banks(plan, pins, standards):
    # bank, complement and VCCIO columns against the package database
    pinout, metadata = trellis_pinout()
    if not pinout:
        return
    by_location = {(loc["row"], loc["col"], loc["pio"]): site for site, loc in pinout.items()}
    banks = {}
    for row in find_table(plan, ["Bank", "Side", "VCCIO", "Ports", "Package pins used"]):
        banks[row["Bank"].strip()] = row
    counted = {}
    for row in pins:
        port = name_of(row["Port"])
        site = row["Site"].strip()
        if site not in pinout:
            fail(f"{port} site {site} is not a CABGA381 pin")
            continue
        location = pinout[site]
        bank = str(metadata[(location["row"], location["col"], location["pio"])]["bank"])
        if row.get("Bank", "").strip() != bank:
            fail(f"{port} on {site} is in bank {bank}, the pin table has {row.get('Bank', '').strip()!r}")
        complement = row.get("Complement", "").strip()
        partner = {"A": "B", "C": "D"}.get(location["pio"])
        expected = by_location.get((location["row"], location["col"], partner), "") \
            if standards.get(port) == "LVDS" else ""
        if complement != expected:
            fail(f"{port} on {site} has complement {expected or 'none'}, the pin table has {complement or 'none'}")
        if bank not in banks:
            fail(f"{port} is in bank {bank}, which the bank table lacks")
            continue
        if row.get("VCCIO", "").strip() != banks[bank]["VCCIO"].strip():
            fail(f"{port} has VCCIO {row.get('VCCIO', '').strip()}, bank {bank} runs at {banks[bank]['VCCIO'].strip()}")
        ports, used = counted.get(bank, (0, 0))
        counted[bank] = (ports + 1, used + (2 if expected else 1))
    for bank, row in sorted(banks.items()):
        ports, used = counted.get(bank, (0, 0))
        if row["Ports"].strip() != str(ports) or row["Package pins used"].strip() != str(used):
            fail(f"bank {bank} has {ports} ports on {used} pins, the bank table has "
                 f"{row['Ports'].strip()} on {row['Package pins used'].strip()}")
    print(f"check_constraints: banks, complements and VCCIO of {len(pins)} ports checked against the package")


def check_lpf(lpf, specification, interface):
    # read the constraints
    sites, standards, frequencies = {}, {}, {}
    for number, line in enumerate(open(lpf), start=1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        located = re.match(r'^LOCATE COMP "([^"]+)" SITE "([^"]+)";$', line)
        buffered = re.match(r'^IOBUF PORT "([^"]+)" (.*);$', line)
        frequency = re.match(r'^FREQUENCY (?:PORT|NET) "([^"]+)" (\d+(?:\.\d+)?) MHZ;$', line)
        if located:
            sites[located.group(1)] = located.group(2)
        elif buffered:
            fields = dict(item.split("=", 1) for item in buffered.group(2).split() if "=" in item)
            standards[buffered.group(1)] = fields.get("IO_TYPE")
        elif frequency:
            frequencies[frequency.group(1)] = float(frequency.group(2))
        else:
            fail(f"{lpf}:{number}: unparsed constraint line: {line}")
    print(f"check_constraints: {len(sites)} sites, {len(standards)} buffers, {len(frequencies)} clock figures in {lpf}")

    # sites and standards against the pin table
    pins = find_table(interface, ["Port", "Site", "Standard"])
    print(f"check_constraints: {len(pins)} ports in the pin table of {interface}")
    listed = set()
    for row in pins:
        port = name_of(row["Port"])
        site = row["Site"].strip()
        standard = row["Standard"].split(",")[0].strip()
        listed.add(port)
        if not re.fullmatch(r"[A-Z]+\d+", site):
            fail(f"{port} has no site in the pin table ({site!r})")
            continue
        if sites.get(port) != site:
            fail(f"{port} is placed on {sites.get(port)}, the pin table has {site}")
        if standards.get(port) != standard:
            fail(f"{port} uses {standards.get(port)}, the pin table has {standard}")
    for port in sorted(set(sites) | set(standards)):
        if port not in listed:
            fail(f"{port} is constrained but missing from the pin table")
    check_banks(interface, pins, standards)

    # clock figures against the specification
    clocks, ports = specification_clocks(specification)
    for name, figure in sorted(frequencies.items()):
        expected = ports.get(name, clocks.get(name, (None, None)))[0]
        if expected is None:
            fail(f"FREQUENCY {name} {figure:g} MHz has no figure in the specification")
        elif abs(expected - figure) > 1e-6:
            fail(f"FREQUENCY {name} is {figure:g} MHz, the specification gives {expected:g} MHz")
        else:
            print(f"check_constraints: {name} {figure:g} MHz matches the specification")
    for name, (figure, direction) in sorted(ports.items()):
        if direction == "in" and name not in frequencies:
            fail(f"input clock {name} ({figure:g} MHz in the specification) has no FREQUENCY constraint")
    finish("lpf")


def logical_lines(path):
    # Join continued lines and drop comments, keeping the first line number.
    joined = []
    pending, first = "", None
    for number, line in enumerate(open(path).read().split("\n"), start=1):
        code = re.sub(r"(^|\s)#.*$", "", line).rstrip()
        if first is None:
            first = number
        if code.endswith("\\"):
            pending += code[:-1] + " "
            continue
        joined.append((first, pending + code))
        pending, first = "", None
    return joined


def check_flow(specification, clock_plan, paths):
    # device, package and grades from the specification
    text = " ".join(open(specification).read().split())
    device = re.search(r"LFE5U-(\d+)F", text)
    package = re.search(r"\b(CABGA\d+)\b", text)
    grades = re.search(r"speed grade (\d+) first and then on grade (\d+)", text)
    if not device or not package or not grades:
        fail(f"{specification} does not name the device, the package and the two speed grades")
        finish("flow")
    size, package, first, later = device.group(1), package.group(1), grades.group(1), grades.group(2)
    print(f"check_constraints: LFE5U-{size}F, {package}, grade {first} then grade {later}")

    # every nextpnr command and every default grade
    commands = defaults = 0
    for path in paths:
        for number, line in logical_lines(path):
            where = f"{path}:{number}"
            if re.search(r"\bnextpnr-ecp5\b", line) and not re.search(r"command -v|\$tool|[\"']nextpnr-ecp5", line):
                commands += 1
                sizes = re.findall(r"--(?:um5g-|um-)?(\d+)k\b", line)
                if sizes != [size]:
                    fail(f"{where}: nextpnr-ecp5 device option {sizes or 'missing'}, expected --{size}k")
                packages = re.findall(r"--package\s+(\S+)", line)
                if packages != [package]:
                    fail(f"{where}: nextpnr-ecp5 package {packages or 'missing'}, expected {package}")
                speeds = re.findall(r"--speed\s+(\S+)", line)
                if len(speeds) != 1:
                    fail(f"{where}: nextpnr-ecp5 needs one --speed option, found {speeds}")
                elif speeds[0].isdigit() and speeds[0] not in (first, later):
                    fail(f"{where}: nextpnr-ecp5 --speed {speeds[0]}, allowed {first} or {later}")
            for default in re.findall(r"\bSPEED\s*[?:]?=\s*(\S+)|\$\{SPEED:-([^}]*)\}", line):
                value = default[0] or default[1]
                defaults += 1
                if value != first:
                    fail(f"{where}: default speed grade {value}, expected {first}")
    print(f"check_constraints: {commands} nextpnr-ecp5 commands, {defaults} default grades in {len(paths)} files")
    if commands == 0 or defaults == 0:
        fail("no nextpnr-ecp5 command or no default grade found, so nothing was checked")

    # clock targets of the timing check against the clock table
    clocks, _ = specification_clocks(f"{specification},{clock_plan}")
    timing = [path for path in paths if path.endswith("check_timing.py")]
    if not timing:
        fail("the timing check is not among the files")
    for path in timing:
        body = re.search(r"^required = \{\n(.*?)^\}", open(path).read(), re.S | re.M)
        if not body:
            fail(f"{path} has no required clock table")
            continue
        targets = {}
        for line in body.group(1).split("\n"):
            entry = re.match(r'^\s*"(\w+)":\s*(\d+(?:\.\d+)?),\s*$', line)
            if entry:
                targets[entry.group(1)] = float(entry.group(2))
            elif line.strip():
                fail(f"{path}: unparsed clock target line: {line.strip()}")
        for name, (figure, drives) in sorted(clocks.items()):
            if drives.strip().endswith("only"):
                continue
            if name not in targets:
                fail(f"{path}: no timing target for {name}")
            elif abs(targets[name] - figure) > 1e-6:
                fail(f"{path}: target {name} {targets[name]:g} MHz, the specification gives {figure:g} MHz")
            else:
                print(f"check_constraints: timing target {name} {figure:g} MHz matches the specification")
        for name in sorted(set(targets) - set(clocks)):
            fail(f"{path}: target {name} is not a clock of the specification")
    finish("flow")


if len(sys.argv) == 6 and sys.argv[1] == "lpf":
    check_lpf(sys.argv[2], f"{sys.argv[3]},{sys.argv[4]}", sys.argv[5])
elif len(sys.argv) >= 5 and sys.argv[1] == "flow":
    check_flow(sys.argv[2], sys.argv[3], sys.argv[4:])
print("usage: check_constraints.py lpf LPF SPECIFICATION CLOCK_PLAN PIN_PLAN | flow SPECIFICATION CLOCK_PLAN FILE...")
sys.exit(2)
