#!/usr/bin/env python3
# Planted-fault checks
import argparse
import concurrent.futures
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join("tests", "mutation", "faults.tsv")
COLUMNS = ["id", "file", "line", "occurrence", "operator", "mutated", "check", "status", "note"]
STATUSES = {"open", "caught", "missed", "equivalent", "unbuilt", "error"}

OPERATORS = {
    "sv": [
        "compare-equal", "compare-less", "compare-greater", "swap-and-or",
        "change-constant", "drop-not", "swap-ternary", "negate-assignment",
    ],
    "lpf": ["site-pair", "site-bank", "io-type", "frequency"],
    "flow": ["speed-grade", "device-size", "package", "frequency"],
}

# Flow files are the ones whose settings the flow-settings check reads.
FLOW_FILES = re.compile(r"^(Makefile|mk/[\w-]+\.mk|flow/[\w-]+\.sh|flow/check_timing\.py)$")

# Cached build folders a copy may take from the original build, with the
# source prefixes they are made from. A folder is skipped when the planted
# fault lies in its sources.
CACHE_FOLDERS = {"model": ("model/", "mk/model.mk")}

print_lock = threading.Lock()


def say(message):
    with print_lock:
        print(message, flush=True)


def fail(message):
    say(f"mutate: FAIL: {message}")
    sys.exit(1)


# Table access

def read_table(path):
    if not os.path.exists(path):
        return []
    rows = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    for number, text in enumerate(lines[1:], start=2):
        if not text:
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(path, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    temporary = path + ".new"
    with open(temporary, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")
    os.replace(temporary, path)


def table_errors(rows, root):
    errors = []
    seen_ids = set()
    seen_faults = set()
    for row in rows:
        label = row["id"] or "(no id)"
        if not re.fullmatch(r"M\d{3,}", row["id"]):
            errors.append(f"{label}: id must be M followed by digits")
        if row["id"] in seen_ids:
            errors.append(f"{label}: duplicate id")
        seen_ids.add(row["id"])
        if file_kind(row["file"]) is None:
            errors.append(f"{label}: {row['file']} is not an RTL, constraint or flow file")
        if not row["occurrence"].isdigit():
            errors.append(f"{label}: occurrence must be a number")
        kind = file_kind(row["file"])
        if kind and row["operator"] not in OPERATORS[kind]:
            errors.append(f"{label}: operator {row['operator']} is not in the {kind} list")
        if not row["line"] or not row["mutated"]:
            errors.append(f"{label}: empty line or mutated text")
        elif row["line"] == row["mutated"]:
            errors.append(f"{label}: the mutated text equals the line")
        if not re.fullmatch(r"[a-z][\w-]*", row["check"]):
            errors.append(f"{label}: check {row['check']!r} is not a make target")
        if row["status"] not in STATUSES:
            errors.append(f"{label}: status {row['status']!r} is not one of {', '.join(sorted(STATUSES))}")
        if row["status"] == "equivalent" and not row["note"]:
            errors.append(f"{label}: an equivalent fault needs a note saying why")
        fault = (row["file"], row["line"], row["occurrence"], row["mutated"])
        if fault in seen_faults:
            errors.append(f"{label}: the same fault is listed twice")
        seen_faults.add(fault)
        if root and kind and not os.path.exists(os.path.join(root, row["file"])):
            errors.append(f"{label}: {row['file']} does not exist")
    return errors


# File kinds and checks

def file_kind(path):
    if path.startswith("rtl/") and path.endswith(".sv"):
        return "sv"
    if path.startswith("constraints/") and path.endswith(".lpf"):
        return "lpf"
    if FLOW_FILES.match(path):
        return "flow"
    return None


def check_for(path):
    kind = file_kind(path)
    if kind in ("lpf", "flow"):
        return "constraints-check"
    name = os.path.basename(path)
    if path.startswith("rtl/hash/"):
        return "hash-test"
    if path.startswith("rtl/engine/output_"):
        return "output-test"
    if path.startswith("rtl/engine/"):
        return "engine-test"
    if path.startswith("rtl/control/"):
        return "control-test"
    if path.startswith("rtl/link/"):
        if name in ("completion_queue.sv", "resync_snapshot.sv", "snapshot_slice.sv", "tx_gearbox.sv", "link_tx.sv",
                    "tx_phy.sv"):
            return "link-tx-test"
        return "link-rx-test"
    return None


# SystemVerilog operators

SKIP_STARTS = re.compile(
    r"^(module|endmodule|import|typedef|localparam|parameter|input|output|inout|logic|wire|reg|bit|int|"
    r"integer|genvar|function|endfunction|task|endtask|package|endpackage|generate|endgenerate|"
    r"begin|end|endcase|default:?\s*begin|always_ff|always_comb|always_latch|initial|for|`)\b"
)


def split_comment(text):
    position = text.find("//")
    if position < 0:
        return text, ""
    return text[:position], text[position:]


def code_lines(lines):
    # Yield (index, code) for lines outside block comments.
    in_block = False
    for index, text in enumerate(lines):
        code = text
        if in_block:
            end = code.find("*/")
            if end < 0:
                continue
            code = code[end + 2:]
            in_block = False
        while "/*" in code:
            start = code.find("/*")
            end = code.find("*/", start + 2)
            if end < 0:
                code = code[:start]
                in_block = True
                break
            code = code[:start] + code[end + 2:]
        yield index, code


def single_bit_names(lines):
    names = set()
    declaration = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|reg|wire|bit)\s+(?!\[)(?!signed\s*\[)(.*)$")
    for _, code in code_lines(lines):
        code, _ = split_comment(code)
        match = declaration.match(code)
        if not match:
            continue
        for part in match.group(1).split(","):
            name = re.match(r"\s*([A-Za-z_]\w*)\s*(?:=.*)?;?\s*$", part)
            if name:
                names.add(name.group(1))
    return names


def assignment_spans(code):
    # Spans of assignment left sides and their operators, which no operator touches.
    condition = re.match(r"^\s*(?:end\s+)?(?:else\s+)?if\s*\(", code)
    if condition:
        depth = 1
        for position in range(condition.end(), len(code)):
            depth += {"(": 1, ")": -1}.get(code[position], 0)
            if depth == 0:
                offset = position + 1
                return [(begin + offset, end + offset) for begin, end in assignment_spans(code[offset:])]
        return []
    if re.match(r"^\s*(if|else|for|while|case|unique|priority|return|end)\b", code):
        return []
    match = re.match(r"^(\s*(?:assign\s+)?[\w.\[\]:{}, +\-'$()]+?)\s*(<=|=)(?!=)", code)
    return [(0, match.end(2))] if match else []


def operator_sites(code, operator, single_bits):
    # Each site is (start, end, replacement) within the code part of a line.
    sites = []
    spans = assignment_spans(code)

    def free(position):
        return not any(begin <= position < end for begin, end in spans)
    if operator == "compare-equal":
        for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
            if free(match.start()):
                sites.append((match.start(), match.end(), "!=" if match.group(1) == "==" else "=="))
    elif operator == "compare-less":
        for match in re.finditer(r"(?<![<>=!])(<=|<)(?![<=])", code):
            if not free(match.start()):
                continue
            sites.append((match.start(), match.end(), ">" if match.group(1) == "<=" else ">="))
    elif operator == "compare-greater":
        for match in re.finditer(r"(?<![<>=\-])(>=|>)(?![>=])", code):
            if not free(match.start()):
                continue
            sites.append((match.start(), match.end(), "<" if match.group(1) == ">=" else "<="))
    elif operator == "swap-and-or":
        for match in re.finditer(r"&&|\|\|", code):
            sites.append((match.start(), match.end(), "||" if match.group(0) == "&&" else "&&"))
    elif operator == "change-constant":
        depth = 0
        for match in re.finditer(r"\[|\]|(?<![\w'$])(\d+)'([bdh])([0-9a-fA-F_]+)\b|(?<![\w'$.])(\d+)(?![\w'.])", code):
            token = match.group(0)
            if token == "[":
                depth += 1
                continue
            if token == "]":
                depth -= 1
                continue
            if depth > 0 or not free(match.start()):
                continue
            if match.group(1):
                width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
                radix = {"b": 2, "d": 10, "h": 16}[base]
                if any(character not in "0123456789abcdefABCDEF"[:radix] for character in digits):
                    continue
                value = int(digits, radix)
                changed = value + 1 if value + 1 < (1 << width) else value - 1
                if changed < 0:
                    continue
                text = {"b": format(changed, f"0{len(digits)}b"), "d": str(changed),
                        "h": format(changed, f"0{len(digits)}x")}[base]
                sites.append((match.start(), match.end(), f"{width}'{base}{text}"))
            else:
                value = int(match.group(4))
                sites.append((match.start(), match.end(), str(value + 1 if value == 0 else value - 1)))
    elif operator == "drop-not":
        for match in re.finditer(r"!(?!=)\s*", code):
            sites.append((match.start(), match.end(), ""))
    elif operator == "swap-ternary":
        site = ternary_site(code, free)
        if site:
            sites.append(site)
    elif operator == "negate-assignment":
        match = re.match(r"^(\s*)([A-Za-z_]\w*)(\s*<=\s*)(.+?)(\s*;\s*)$", code)
        if match and match.group(2) in single_bits and not match.group(4).startswith("!("):
            right = match.group(4)
            sites.append((match.start(4), match.end(4), f"!({right})"))
    return sites


def ternary_site(code, free):
    if code.count("?") != 1 or "::" in code:
        return None
    question = code.index("?")
    if not free(question):
        return None
    depth = 0
    colon = None
    end = None
    for position in range(question + 1, len(code)):
        character = code[position]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            if depth == 0:
                end = position
                break
            depth -= 1
        elif character == ":" and depth == 0 and colon is None:
            colon = position
        elif character in ";," and depth == 0:
            end = position
            break
    if colon is None or end is None:
        return None
    first = code[question + 1:colon].strip()
    second = code[colon + 1:end].strip()
    if not first or not second or first == second:
        return None
    return (question, end, f"? {second} : {first}")


def sv_candidates(path, lines):
    single_bits = single_bit_names(lines)
    in_module = False
    for index, code in code_lines(lines):
        code, _ = split_comment(code)
        stripped = code.strip()
        if re.match(r"^module\b", stripped):
            in_module = True
        if not in_module or not stripped or "$" in stripped or "\t" in lines[index].strip():
            continue
        if SKIP_STARTS.match(stripped) and not re.match(r"^end\s+else\s+if\b", stripped):
            continue
        if stripped.startswith("."):
            continue
        choices = {}
        for operator in OPERATORS["sv"]:
            sites = operator_sites(code, operator, single_bits)
            if sites:
                choices[operator] = sites
        if choices:
            yield index, code, choices


# Constraint operators

def trellis_pins():
    candidates = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    database = next((path for path in candidates if path and os.path.isdir(path)), None)
    if database is None:
        fail("Trellis database not found (set TRELLIS_DB)")
    iodb = json.load(open(os.path.join(database, "ECP5", "LFE5U-85F", "iodb.json")))
    metadata = {(item["row"], item["col"], item["pio"]): item for item in iodb["pio_metadata"]}
    pins = {}
    for site, location in iodb["packages"]["CABGA381"].items():
        key = (location["row"], location["col"], location["pio"])
        if key in metadata:
            pins[site] = (key, metadata[key]["bank"])
    return pins


def lpf_candidates(lines, pins_loader):
    used = set(re.findall(r'SITE "([^"]+)"', "\n".join(lines)))
    for index, text in enumerate(lines):
        code = text.split("#")[0].strip()
        if not code or "\t" in text.strip():
            continue
        choices = {}
        located = re.match(r'LOCATE COMP "[^"]+" SITE "([^"]+)";', code)
        if located:
            pins = pins_loader()
            site = located.group(1)
            if site in pins:
                (row, column, pio), bank = pins[site]
                partner = {"A": "B", "B": "A", "C": "D", "D": "C"}.get(pio)
                pair = [name for name, (key, _) in pins.items() if key == (row, column, partner) and name not in used]
                if pair:
                    choices["site-pair"] = [(located.start(1), located.end(1), pair[0])]
                others = sorted(name for name, (key, other_bank) in pins.items()
                                if other_bank != bank and other_bank in range(8) and key[2] == pio and name not in used)
                if others:
                    choices["site-bank"] = [(located.start(1), located.end(1), name) for name in others]
        if "IO_TYPE=LVDS" in code:
            position = code.index("IO_TYPE=LVDS")
            choices["io-type"] = [(position, position + len("IO_TYPE=LVDS"), "IO_TYPE=LVCMOS25")]
        frequency = re.match(r'FREQUENCY (PORT|NET) "[^"]+" ([\d.]+) MHZ;', code)
        if frequency:
            choices["frequency"] = [(frequency.start(2), frequency.end(2), lowered(frequency.group(2)))]
        if choices:
            yield index, code, choices


def lowered(value):
    # A tenth below the figure, the usual way a wrong clock target eases timing.
    changed = float(value) * 0.9
    return str(int(changed)) if changed == int(changed) else f"{changed:.1f}"


def flow_candidates(path, lines):
    for index, text in enumerate(lines):
        code = text.split("#")[0].rstrip() if not path.endswith(".py") else text.split("# ")[0].rstrip()
        stripped = code.strip()
        if not stripped or "\t" in text.strip():
            continue
        choices = {}
        grades = [match for match in re.finditer(r"(--speed\s+|SPEED\s*\?=\s*|\$\{SPEED:-)([78])\b", code)]
        if grades:
            choices["speed-grade"] = [(match.start(2), match.end(2), "7" if match.group(2) == "8" else "8") for match in grades]
        device = list(re.finditer(r"--85k\b", code))
        if device:
            choices["device-size"] = [(match.start(), match.end(), "--45k") for match in device]
        package = list(re.finditer(r"\bCABGA381\b", code))
        if package and "nextpnr-ecp5" in code:
            choices["package"] = [(match.start(), match.end(), "CABGA256") for match in package]
        if path == "flow/check_timing.py":
            target = re.match(r'^\s*"(\w+_clk)":\s*([\d.]+),', code)
            if target:
                choices["frequency"] = [(target.start(2), target.end(2), lowered(target.group(2)))]
        if choices:
            yield index, code, choices


# Draw

def draw(arguments):
    root = os.path.abspath(arguments.root)
    table_path = os.path.join(root, arguments.table)
    rows = read_table(table_path)
    errors = table_errors(rows, None)
    if errors:
        fail("the table is malformed: " + "; ".join(errors))

    # list the files
    files = []
    for pattern in arguments.files:
        matched = sorted(glob.glob(os.path.join(root, pattern)))
        if not matched:
            fail(f"no file matches {pattern}")
        files.extend(os.path.relpath(path, root) for path in matched)
    files = sorted(set(files))
    print(f"mutate: drawing {arguments.count} lines from {len(files)} files, seed {arguments.seed}")

    # collect every line an operator applies to
    taken = {(row["file"], row["line"], row["occurrence"]) for row in rows}
    pins_cache = {}

    def pins_loader():
        if "pins" not in pins_cache:
            pins_cache["pins"] = trellis_pins()
        return pins_cache["pins"]

    candidates = []
    for path in files:
        kind = file_kind(path)
        if kind is None or check_for(path) is None:
            fail(f"{path} has no operator list or no check")
        lines = open(os.path.join(root, path)).read().split("\n")
        if kind == "sv":
            found = sv_candidates(path, lines)
        elif kind == "lpf":
            found = lpf_candidates(lines, pins_loader)
        else:
            found = flow_candidates(path, lines)
        for index, code, choices in found:
            text = lines[index].strip()
            occurrence = sum(1 for other in lines[:index] if other.strip() == text)
            if (path, text, str(occurrence)) in taken:
                continue
            candidates.append((path, index, lines[index], occurrence, code, choices))
    print(f"mutate: {len(candidates)} lines carry an operator")
    if len(candidates) < arguments.count:
        fail(f"only {len(candidates)} candidate lines for {arguments.count} draws")

    # pick lines, then an operator and a site on each
    generator = random.Random(arguments.seed)
    picked = generator.sample(candidates, arguments.count)
    next_number = max((int(row["id"][1:]) for row in rows), default=0) + 1
    for path, index, raw, occurrence, code, choices in picked:
        operator = generator.choice(sorted(choices))
        begin, end, replacement = generator.choice(choices[operator])
        mutated_code = code[:begin] + replacement + code[end:]
        if not raw.startswith(code):
            fail(f"{path}:{index + 1}: the line holds a block comment, which the draw cannot keep")
        text = raw.strip()
        mutated = (mutated_code + raw[len(code):]).strip()
        row = {
            "id": f"M{next_number:03d}", "file": path, "line": text, "occurrence": str(occurrence),
            "operator": operator, "mutated": mutated, "check": check_for(path), "status": "open", "note": "",
        }
        next_number += 1
        rows.append(row)
        print(f"mutate: {row['id']} {path}:{index + 1} {operator} -> {row['check']}")
        print(f"  - {text}")
        print(f"  + {mutated}")
    errors = table_errors(rows, None)
    if errors:
        fail("the drawn rows are malformed: " + "; ".join(errors))
    write_table(table_path, rows)
    print(f"mutate: {len(picked)} rows added to {os.path.relpath(table_path, root)}, {len(rows)} in all")


# Run

def tree_files(root):
    listing = subprocess.run(["git", "-C", root, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             capture_output=True, text=True)
    if listing.returncode != 0:
        fail(f"git ls-files failed: {listing.stderr.strip()}")
    return sorted(set(name for name in listing.stdout.split("\0") if name))


def copy_tree(root, files, destination):
    for name in files:
        source = os.path.join(root, name)
        if name == "build" or name.startswith("build/") or not os.path.lexists(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        elif os.path.isfile(source):
            shutil.copy2(source, target)


def plant(row, directory):
    path = os.path.join(directory, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, text in enumerate(lines) if text.strip() == row["line"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(matches):
        return None, (f"{row['file']} has {len(matches)} lines reading {row['line']!r}, the row needs "
                      f"occurrence {occurrence}; update the row by hand to follow the rewritten line")
    index = matches[occurrence]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return index + 1, None


def make_environment():
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    return environment


lint_baselines = {}
lint_lock = threading.Lock()


def lint_messages(directory, module):
    sources = ["rtl/pkg/lzo_pkg.sv"] + sorted(
        os.path.relpath(path, directory) for path in glob.glob(os.path.join(directory, "rtl", "*", "*.sv"))
        if not path.endswith(os.path.join("rtl", "pkg", "lzo_pkg.sv")))
    sources += sorted(os.path.relpath(path, directory) for path in glob.glob(os.path.join(directory, "sim", "ecp5", "*.v")))
    command = ["verilator", "--lint-only", "-Wall", "-Wno-fatal", "-Wno-DECLFILENAME", "-Wno-PINCONNECTEMPTY",
               "-Wno-UNUSEDPARAM", "-Wno-SYMRSVDWORD", "--top-module", module] + sources
    result = subprocess.run(command, cwd=directory, capture_output=True, text=True)
    output = result.stdout + result.stderr
    messages = [line for line in output.splitlines() if re.match(r"^%(Warning|Error)", line)]
    if result.returncode != 0 and not any(line.startswith("%Error") for line in messages):
        messages.append(f"%Error: verilator exited with {result.returncode}")
    return " ".join(command) + "\n" + output, messages


def lint_module(root, directory, row, log):
    # Lint the planted module against the unplanted tree, so a fault that
    # breaks the build, or adds a warning the -Wall benches stop on, is told
    # apart from one the check catches.
    text = open(os.path.join(directory, row["file"])).read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        return "no module found in the planted file"
    with lint_lock:
        if module.group(1) not in lint_baselines:
            lint_baselines[module.group(1)] = lint_messages(root, module.group(1))[1]
    baseline = lint_baselines[module.group(1)]
    output, messages = lint_messages(directory, module.group(1))
    with open(log, "w") as handle:
        handle.write(output)
    added = [message for message in messages if message not in baseline]
    return added[0] if added else None


def run_row(row, arguments, root, build, files):
    identifier = row["id"]
    directory = os.path.join(build, "mutation", identifier)
    say(f"[{identifier}] copying {len(files)} files to {directory}")
    if os.path.exists(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    copy_tree(root, files, directory)

    # take cached folders the fault cannot reach
    copy_build = os.path.join(directory, "build")
    os.makedirs(copy_build)
    for folder, prefixes in CACHE_FOLDERS.items():
        cached = os.path.join(build, folder)
        if os.path.isdir(cached) and not row["file"].startswith(prefixes):
            shutil.copytree(cached, os.path.join(copy_build, folder), symlinks=True)
            say(f"[{identifier}] reusing the cached {folder} build")

    # plant the fault
    number, problem = plant(row, directory)
    if problem:
        say(f"[{identifier}] cannot apply: {problem}")
        return "error", "line not found"
    say(f"[{identifier}] planted {row['operator']} at {row['file']}:{number}")
    say(f"[{identifier}]   - {row['line']}")
    say(f"[{identifier}]   + {row['mutated']}")
    if file_kind(row["file"]) == "sv":
        problem = lint_module(root, directory, row, os.path.join(directory, "lint.log"))
        if problem:
            say(f"[{identifier}] does not build: {problem}")
            return "unbuilt", problem[:200]

    # run the check
    log_path = os.path.join(directory, "check.log")
    command = ["make", "-C", directory, f"-j{arguments.jobs}", "BUILD=build", row["check"]]
    say(f"[{identifier}] running make {row['check']} (log {log_path})")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=make_environment(),
                                    timeout=arguments.timeout, start_new_session=True)
        except subprocess.TimeoutExpired:
            say(f"[{identifier}] check timed out after {arguments.timeout} s")
            return "error", f"check timed out after {arguments.timeout} s"
    seconds = time.time() - started
    output = open(log_path, errors="replace").read().splitlines()
    if result.returncode == 0:
        say(f"[{identifier}] MISSED: make {row['check']} passed in {seconds:.0f} s")
        return "missed", f"{row['check']} passed"
    evidence = [line for line in output if re.search(r"FAIL|ERROR|Error|mismatch|differs", line)][:3]
    for line in evidence:
        say(f"[{identifier}]   | {line[:160]}")
    say(f"[{identifier}] caught: make {row['check']} failed in {seconds:.0f} s")
    return "caught", ""


def run(arguments):
    root = os.path.abspath(arguments.root)
    table_path = os.path.join(root, arguments.table)
    build = os.path.abspath(arguments.build)
    rows = read_table(table_path)
    errors = table_errors(rows, root)
    for error in errors:
        say(f"mutate: table error {error}")
    if errors:
        fail(f"{len(errors)} errors in {table_path}")

    # choose the rows
    if arguments.id:
        unknown = set(arguments.id) - {row["id"] for row in rows}
        if unknown:
            fail(f"no row {', '.join(sorted(unknown))}")
        selected = [row for row in rows if row["id"] in arguments.id]
    else:
        selected = rows
    skipped = [row for row in selected if row["status"] == "equivalent"]
    selected = [row for row in selected if row["status"] != "equivalent"]
    for row in skipped:
        say(f"mutate: {row['id']} skipped, equivalent: {row['note']}")
    if not selected:
        fail("no row to run")

    # the checks must pass on the unplanted tree first
    checks = sorted(set(row["check"] for row in selected))
    os.makedirs(os.path.join(build, "mutation"), exist_ok=True)
    if arguments.checks_passed:
        say(f"mutate: baseline make {' '.join(checks)} already passed in this make run")
    else:
        run_baseline(arguments, root, build, checks)

    # run the rows side by side
    files = tree_files(root)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        futures = {pool.submit(run_row, row, arguments, root, build, files): row for row in selected}
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            try:
                results[row["id"]] = future.result()
            except Exception as problem:
                say(f"[{row['id']}] crashed: {problem!r}")
                results[row["id"]] = ("error", f"crashed: {problem!r}"[:200])

    # record and judge
    for row in rows:
        if row["id"] in results:
            row["status"], row["note"] = results[row["id"]]
            row["note"] = row["note"].replace("\t", " ")
    write_table(table_path, rows)
    caught = [row for row in selected if row["status"] == "caught"]
    missed = [row for row in selected if row["status"] == "missed"]
    broken = [row for row in selected if row["status"] in ("error", "unbuilt")]
    say("mutate: results")
    for row in selected:
        say(f"  {row['id']}  {row['status']:<8} {row['check']:<18} {row['file']} {row['operator']}")
    say(f"{len(caught)} passed, {len(missed) + len(broken)} failed")

    status = 0
    if missed:
        say(f"mutate: FAIL: {len(missed)} planted faults missed: {' '.join(row['id'] for row in missed)}")
        status = 1
    if broken:
        say(f"mutate: FAIL: {len(broken)} rows could not be judged: {' '.join(row['id'] for row in broken)}")
        status = 1
    if arguments.id:
        say("mutate: partial run, the sign-off counts apply only to a run of the whole table")
    else:
        if len(caught) + len(missed) < 3:
            say(f"mutate: FAIL: only {len(caught) + len(missed)} rows ran, at least 3 are needed")
            status = 1
        if not any(file_kind(row["file"]) in ("lpf", "flow") and row["status"] == "caught" for row in selected):
            say("mutate: FAIL: no caught row in the constraints or flow settings")
            status = 1
    return status


def run_baseline(arguments, root, build, checks):
    say(f"mutate: baseline make {' '.join(checks)} in {root}")
    baseline_log = os.path.join(build, "mutation", "baseline.log")
    with open(baseline_log, "w") as log:
        try:
            baseline = subprocess.run(["make", "-C", root, f"-j{arguments.jobs}", f"BUILD={build}"] + checks,
                                      stdout=log, stderr=subprocess.STDOUT, env=make_environment(),
                                      timeout=arguments.timeout, start_new_session=True)
        except subprocess.TimeoutExpired:
            fail(f"the baseline checks timed out after {arguments.timeout} s (log {baseline_log})")
    if baseline.returncode != 0:
        for line in open(baseline_log, errors="replace").read().splitlines()[-15:]:
            say(f"mutate: baseline | {line}")
        fail(f"the checks fail without a planted fault, so no row can be judged (log {baseline_log})")
    say("mutate: baseline passed")


# Check

def check(arguments):
    table_path = os.path.join(os.path.abspath(arguments.root), arguments.table)
    if not os.path.exists(table_path):
        fail(f"{table_path} does not exist")
    rows = read_table(table_path)
    for row in rows:
        print(f"{row['id']}  {row['status']:<10} {row['check']:<18} {row['operator']:<18} {row['file']}")
        print(f"      - {row['line']}")
        print(f"      + {row['mutated']}")
        if row["note"]:
            print(f"      note: {row['note']}")
    errors = table_errors(rows, os.path.abspath(arguments.root))
    for error in errors:
        print(f"mutate: table error {error}")
    design = [row for row in rows if file_kind(row["file"]) == "sv" and row["status"] != "equivalent"]
    settings = [row for row in rows if file_kind(row["file"]) in ("lpf", "flow") and row["status"] != "equivalent"]
    if len(design) + len(settings) < 3:
        errors.append("fewer than three rows to run")
        print("mutate: table error fewer than three rows to run")
    if not settings:
        errors.append("no row in the constraints or flow settings")
        print("mutate: table error no row in the constraints or flow settings")
    print(f"mutate: {len(rows)} rows, {len(design)} in the RTL, {len(settings)} in constraints and flow settings")
    if errors:
        fail(f"{len(errors)} table errors")
    print("mutate: table is well formed")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="mutate.py")
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--root", default=ROOT)
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True)

    running = commands.add_parser("run")
    running.add_argument("--id", action="append")
    running.add_argument("--build", default=os.environ.get("BUILD", "build"))
    running.add_argument("--jobs", type=int, default=4)
    running.add_argument("--parallel", type=int, default=3)
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--checks-passed", action="store_true",
                         help="the calling make has just run every check of the table on the unplanted tree")

    commands.add_parser("check")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    if arguments.command == "run":
        return run(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
