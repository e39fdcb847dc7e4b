#!/usr/bin/env python3
import argparse
import concurrent.futures
import difflib
import hashlib
import json
import os
import random
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join("tests", "faults", "table.tsv")
COLUMNS = ["id", "kind", "seed", "file", "line", "before", "after", "operator", "original", "faulty",
           "check", "status", "note"]
STATUSES = ("active", "equivalent", "dropped")

# CHECKS
# A unit testbench is chosen when it compiles the file and uses what the file
# defines, because it runs in a fraction of the top-level build time.
UNIT_CHECKS = [
    ("tb/unit/stats/run", ["rtl/dsp"], "tb/unit/stats"),
    ("tb/unit/report/run", ["rtl/dsp", "rtl/tx"], "tb/unit/report"),
    ("tb/unit/dsp/run", ["rtl/dsp"], "tb/unit/dsp"),
    ("tb/unit/host/run", ["rtl/gen", "rtl/host"], "tb/unit/host"),
    ("tb/unit/core/run", ["rtl/gen", "rtl/core"], "tb/unit/core"),
    ("tb/unit/rx/run", ["rtl/common", "rtl/rx", "rtl/tx"], "tb/unit/rx"),
]
TOP_CHECK = "tb/top/run smoke"
LINT_CHECK = "make --no-print-directory lint"
PIN_CHECK = "make --no-print-directory pins"
SETTINGS_CHECK = "python3 tests/faults/flow_settings.py"

# SCHEDULE
# Checks start longest first, in the order of their unit stage run times.
# The top-level checks build the whole design.
LONGEST_FIRST = ["tb/top/run", "tb/unit/core/run", "tb/unit/report/run", "tb/unit/stats/run",
                 "tb/unit/host/run", "tb/unit/rx/run", LINT_CHECK]

# A stage of make test stands for the clean copy of a check when it ran that
# check on the same tree and passed.
STAGE_WAIT = 5.0

SIM_LISTS = ["sim/models/files.f", "rtl/gen/files.f", "rtl/common/files.f", "rtl/rx/files.f",
             "rtl/tx/files.f", "rtl/core/files.f", "rtl/dsp/files.f", "rtl/host/files.f",
             "rtl/top/files.f"]
# Slang rejects some faults that Verilator only warns about, such as a
# constant index past the end of a packed array.
SYNTH_PROBE = ("make --no-print-directory build/top/synth.f && yosys -q -p "
               "'read_slang -f build/top/synth.f --top chbuf_top; hierarchy -check -top chbuf_top'")
BUILD_PROBE = ("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps "
               "-f {list} --top-module chbuf_top")

# The generated tables and the top level are left out. The top level is
# reached only by the slow top-level build.
RTL_UNITS = ["common", "core", "dsp", "host", "rx", "tx"]
TOP = "chbuf_top"

TRELLIS_DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")


class FaultError(Exception):
    pass


def normalize(text):
    return " ".join(text.split())


# SOURCE LINES
# Each eligible file is read as a list of (raw line, code) pairs, where the
# code has comments removed and string contents blanked so that no operator
# matches inside them.
def sv_code_lines(text):
    lines = []
    in_block = False
    for raw in text.split("\n"):
        code = []
        i = 0
        while i < len(raw):
            if in_block:
                end = raw.find("*/", i)
                if end < 0:
                    end = len(raw)
                else:
                    in_block = False
                    end += 2
                code.append(" " * (end - i))
                i = end
                continue
            if raw.startswith("//", i):
                break
            if raw.startswith("/*", i):
                in_block = True
                code.append("  ")
                i += 2
                continue
            if raw[i] == '"':
                end = raw.find('"', i + 1)
                end = len(raw) - 1 if end < 0 else end
                code.append('"' + "_" * (end - i - 1) + '"')
                i = end + 1
                continue
            code.append(raw[i])
            i += 1
        lines.append((raw, "".join(code)))
    return lines


def hash_code_lines(text):
    return [(raw, raw.split("#", 1)[0]) for raw in text.split("\n")]


def make_code_lines(text):
    return [(raw, "" if raw.lstrip().startswith("#") else raw) for raw in text.split("\n")]


def code_lines(path, text):
    if path.endswith((".sv", ".v", ".svh")):
        return sv_code_lines(text)
    if path.endswith(".lpf"):
        return hash_code_lines(text)
    return make_code_lines(text)


def repo_files(root):
    result = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                            cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        raise FaultError(f"git ls-files failed in {root}: {result.stderr.strip()}")
    names = sorted(set(name for name in result.stdout.split("\0") if name))
    return [name for name in names if os.path.isfile(os.path.join(root, name))]


def design_files(root, files):
    # Files whose modules or packages the top level reaches. A fault in a
    # module that nothing instantiates could never be caught.
    sources = [name for name in files if name.startswith("rtl/") and name.endswith((".sv", ".v"))]
    bodies, defines = {}, {}
    for name in sources:
        with open(os.path.join(root, name)) as handle:
            bodies[name] = "\n".join(code for _, code in sv_code_lines(handle.read()))
        for unit in re.findall(r"^\s*(?:module|package)\s+(\w+)", bodies[name], re.M):
            defines[unit] = name
    if TOP not in defines:
        raise FaultError(f"no file defines {TOP}")
    reached = {defines[TOP]}
    pending = [defines[TOP]]
    while pending:
        body = bodies[pending.pop()]
        for unit, name in defines.items():
            if name not in reached and re.search(r"\b" + unit + r"\b", body):
                reached.add(name)
                pending.append(name)
    return sorted(reached)


def eligible_files(root, kind, files=None):
    files = repo_files(root) if files is None else files
    if kind == "rtl":
        return [name for name in design_files(root, files)
                if name.split("/")[:2] in [["rtl", unit] for unit in RTL_UNITS]]
    if kind == "constraints":
        return [name for name in files if name.startswith("constraints/") and name.endswith(".lpf")]
    if kind == "flow":
        return [name for name in files if name == "Makefile" or (name.startswith("flow/") and name.endswith(".mk"))]
    raise FaultError(f"unknown kind {kind}")


def read_lines(root, name):
    with open(os.path.join(root, name)) as handle:
        return code_lines(name, handle.read())


# OPERATOR HELPERS
def matching_paren(code, start):
    depth = 0
    for i in range(start, len(code)):
        if code[i] == "(":
            depth += 1
        elif code[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    return -1


def bracket_depths(code):
    depths = []
    depth = 0
    for char in code:
        if char == "]":
            depth -= 1
        depths.append(depth)
        if char == "[":
            depth += 1
    return depths


def expression_regions(code):
    # Conditions of if statements and right-hand sides of assignments.
    regions = []
    for match in re.finditer(r"\bif\s*\(", code):
        close = matching_paren(code, match.end() - 1)
        if close > 0:
            regions.append((match.end(), close))
    if regions:
        return regions
    match = re.match(r"\s*(?:assign\s+)?[\w.\[\]:'{}, +-]+?\s*(<=|=)(?!=)\s*", code)
    if match and not re.match(r"\s*(input|output|inout|localparam|parameter|typedef|logic|wire|reg|bit|int)\b",
                              code):
        end = code.rfind(";")
        regions.append((match.end(), end if end > match.end() else len(code)))
    return regions


def in_regions(position, regions):
    return any(start <= position < end for start, end in regions)


DECLARATION = re.compile(r"\s*(input|output|inout|logic|wire|reg|bit|int|integer|genvar|typedef|module|"
                         r"endmodule|function|endfunction|import|package|endpackage)\b")
OPERAND_END = re.compile(r"[\w)\]']$")


def binary_sites(code, symbol, replacement):
    sites = []
    for match in re.finditer(r"(?<=\s)" + re.escape(symbol) + r"(?=\s)", code):
        before = code[:match.start()].rstrip()
        if before and OPERAND_END.search(before) and not before.endswith(("<", "=", "!")):
            sites.append((match.start(), match.end(), replacement))
    return sites


# RTL OPERATORS
def op_invert_condition(code, context):
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        close = matching_paren(code, match.end() - 1)
        if close > 0:
            condition = code[match.end():close]
            sites.append((match.start(), close + 1, code[match.start():match.end()] + "!(" + condition + "))"))
    return sites


def op_swap_equality(code, context):
    sites = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        sites.append((match.start(), match.end(), "!=" if match.group(1) == "==" else "=="))
    return sites


def bump(value, width):
    if width is not None and value + 1 >= (1 << width):
        return value - 1
    return value + 1


def op_off_by_one(code, context):
    if DECLARATION.match(code):
        return []
    sites = []
    depths = bracket_depths(code)
    taken = set()
    for match in re.finditer(r"(\d+)?'([sS]?)([dDhHbB])([0-9a-fA-F_]+)", code):
        taken.update(range(match.start(), match.end()))
        if depths[match.start()] > 0:
            continue
        width = int(match.group(1)) if match.group(1) else None
        base = {"d": 10, "h": 16, "b": 2}[match.group(3).lower()]
        digits = match.group(4).replace("_", "")
        try:
            value = bump(int(digits, base), width)
        except ValueError:
            continue
        if value < 0:
            continue
        text = {10: str(value), 16: format(value, "X"), 2: format(value, "b")}[base].zfill(len(digits))
        literal = (match.group(1) or "") + "'" + match.group(2) + match.group(3) + text
        sites.append((match.start(), match.end(), literal))
    for match in re.finditer(r"(?<![\w'.$#])\d+(?![\w'.])", code):
        if match.start() in taken or depths[match.start()] > 0:
            continue
        sites.append((match.start(), match.end(), str(int(match.group(0)) + 1)))
    return sites


def op_swap_plus_minus(code, context):
    if DECLARATION.match(code):
        return []
    return binary_sites(code, "+", "-") + binary_sites(code, "-", "+")


def op_and_to_or(code, context):
    if DECLARATION.match(code):
        return []
    return binary_sites(code, "&&", "||") + binary_sites(code, "&", "|")


RESET_CONDITION = re.compile(r"(rst\w*|reset\w*|\w+_rst\w*)")


def reset_branch(lines, index):
    for back in range(index - 1, max(index - 40, -1), -1):
        code = normalize(lines[back][1])
        if not code or code == "begin":
            continue
        if re.search(r"\b(else|end|case|endcase)\b", code):
            return False
        match = re.match(r"if \((.*)\)( begin)?$", code)
        if match:
            condition = match.group(1).replace(" ", "")
            if condition.startswith("!"):
                return condition[1:].endswith("_n") and RESET_CONDITION.fullmatch(condition[1:]) is not None
            return RESET_CONDITION.fullmatch(condition) is not None and not condition.endswith("_n")
        if re.fullmatch(r"[\w.\[\]:']+ <= [^;]+;", code):
            continue
        return False
    return False


def op_drop_reset_assignment(code, context):
    lines, index = context
    stripped = code.strip()
    if not re.fullmatch(r"[\w.\[\]:']+\s*<=\s*[^;]+;", stripped):
        return []
    if not reset_branch(lines, index):
        return []
    start = code.index(stripped)
    return [(start, start + len(stripped), ";")]


OPERAND = r"[\w.']+(?:\[[^\]\[]*\])?"


def op_swap_comparison(code, context):
    regions = expression_regions(code)
    sites = []
    for match in re.finditer(r"(?<![<>=!])(<=|>=|<|>)(?![<>=])", code):
        if not in_regions(match.start(), regions):
            continue
        left = re.search(r"(?<![\w.'\]])(" + OPERAND + r")\s*$", code[:match.start()])
        right = re.match(r"\s*(" + OPERAND + r")(?![\w.'\[])", code[match.end():])
        if not left or not right or left.group(1) == right.group(1):
            continue
        end = match.end() + right.end()
        sites.append((left.start(1), end, f"{right.group(1)} {match.group(1)} {left.group(1)}"))
    return sites


ENABLE = re.compile(r"(?<![\w.$'])(\w*_(?:en|we|enable|ce)|en|we|enable)\b(?!\s*\()")


def op_stuck_enable(code, context):
    if DECLARATION.match(code):
        return []
    regions = expression_regions(code)
    port = re.match(r"\s*\.\w+\s*\(", code)
    sites = []
    for match in ENABLE.finditer(code):
        if not (in_regions(match.start(), regions) or (port and match.start() >= port.end())):
            continue
        sites.append((match.start(), match.end(), None))
    return sites


RTL_OPERATORS = {
    "invert_condition": op_invert_condition,
    "swap_equality": op_swap_equality,
    "off_by_one": op_off_by_one,
    "swap_plus_minus": op_swap_plus_minus,
    "and_to_or": op_and_to_or,
    "drop_reset_assignment": op_drop_reset_assignment,
    "swap_comparison": op_swap_comparison,
    "stuck_enable": op_stuck_enable,
}


# CONSTRAINT OPERATORS
def op_move_locate(code, context):
    match = re.search(r'SITE\s+"(\w+)"', code)
    if not re.match(r"\s*LOCATE\b", code, re.I) or not match:
        return []
    return [(match.start(), match.end(), ("ball", match.group(1)))]


def op_swap_locate(code, context):
    match = re.search(r'SITE\s+"(\w+)"', code)
    if not re.match(r"\s*LOCATE\b", code, re.I) or not match:
        return []
    return [(match.start(), match.end(), ("swap", match.group(1)))]


IO_SWAP = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS18": "LVCMOS25", "LVDS": "LVDS25E"}


def op_change_io_type(code, context):
    match = re.search(r"IO_TYPE=(\w+)", code)
    if not match or match.group(1).upper() not in IO_SWAP:
        return []
    return [(match.start(), match.end(), "IO_TYPE=" + IO_SWAP[match.group(1).upper()])]


def op_drop_frequency(code, context):
    stripped = code.strip()
    if not re.match(r"FREQUENCY\b", stripped, re.I):
        return []
    start = code.index(stripped)
    return [(start, start + len(stripped), "")]


def op_halve_frequency(code, context):
    match = re.search(r"\b([\d.]+)(\s+MHZ)", code, re.I)
    if not re.match(r"\s*FREQUENCY\b", code, re.I) or not match:
        return []
    value = float(match.group(1)) / 2
    text = f"{value:g}"
    return [(match.start(), match.end(), text + match.group(2))]


CONSTRAINT_OPERATORS = {
    "move_locate": op_move_locate,
    "swap_locate": op_swap_locate,
    "change_io_type": op_change_io_type,
    "drop_frequency": op_drop_frequency,
    "halve_frequency": op_halve_frequency,
}


# FLOW OPERATORS
def nextpnr_line(code):
    return re.search(r"\bnextpnr-ecp5\b", code) is not None and "--version" not in code


def op_change_speed(code, context):
    match = re.search(r"--speed\s+(\d)", code)
    if not nextpnr_line(code) or not match:
        return []
    return [(match.start(), match.end(), "--speed " + ("6" if match.group(1) != "6" else "8"))]


def op_change_device(code, context):
    match = re.search(r"--(25k|45k|85k|um-25k|um-45k|um-85k|um5g-85k)\b", code)
    if not nextpnr_line(code) or not match:
        return []
    return [(match.start(), match.end(), "--45k" if match.group(1) != "45k" else "--85k")]


def op_change_package(code, context):
    match = re.search(r"--package\s+(\w+)", code)
    if not nextpnr_line(code) or not match:
        return []
    return [(match.start(), match.end(), "--package " + ("CABGA756" if match.group(1) != "CABGA756" else "CABGA381"))]


def op_drop_lpf(code, context):
    match = re.search(r"\s--lpf\s+\S+", code)
    if not match or not (nextpnr_line(code) or "pnr_report.py" in code):
        return []
    return [(match.start(), match.end(), "")]


def op_set_freq(code, context):
    match = re.search(r"\bnextpnr-ecp5\b", code)
    if not match or not nextpnr_line(code) or "--freq" in code:
        return []
    return [(match.start(), match.end(), "nextpnr-ecp5 --freq 50")]


def op_allow_fail(code, context):
    match = re.search(r"\bnextpnr-ecp5\b", code)
    if not match or not nextpnr_line(code) or "--timing-allow-fail" in code:
        return []
    return [(match.start(), match.end(), "nextpnr-ecp5 --timing-allow-fail")]


FLOW_OPERATORS = {
    "change_speed": op_change_speed,
    "change_device": op_change_device,
    "change_package": op_change_package,
    "drop_lpf": op_drop_lpf,
    "set_freq": op_set_freq,
    "allow_fail": op_allow_fail,
}

OPERATORS = {"rtl": RTL_OPERATORS, "constraints": CONSTRAINT_OPERATORS, "flow": FLOW_OPERATORS}


# BALLS
def load_balls(database):
    path = os.path.join(database, "ECP5", "LFE5U-85F", "iodb.json")
    if not os.path.exists(path):
        raise FaultError(f"Trellis database not found at {path}")
    with open(path) as handle:
        iodb = json.load(handle)
    banks = {(pio["col"], pio["row"], pio["pio"]): pio["bank"] for pio in iodb["pio_metadata"]}
    return {ball: banks[(site["col"], site["row"], site["pio"])]
            for ball, site in iodb["packages"]["CABGA381"].items()}


def other_ball(ball, lines, rng):
    balls = load_balls(TRELLIS_DB)
    if ball not in balls:
        raise FaultError(f"ball {ball} is not bonded in CABGA381")
    used = set()
    for _, code in lines:
        used.update(re.findall(r'SITE\s+"(\w+)"', code))
    free = sorted(name for name, bank in balls.items() if bank == balls[ball] and name not in used)
    if not free:
        raise FaultError(f"no free ball in bank {balls[ball]}")
    return rng.choice(free)


# A swap takes the ball of another located port, preferably in the same bank,
# where the side and bank rules cannot see it.
def partner_ball(ball, lines, rng):
    balls = load_balls(TRELLIS_DB)
    if ball not in balls:
        raise FaultError(f"ball {ball} is not bonded in CABGA381")
    used = sorted(set(site for _, code in lines for site in re.findall(r'SITE\s+"(\w+)"', code)) - {ball})
    if not used:
        raise FaultError("no other located port to swap with")
    same_bank = [name for name in used if balls.get(name) == balls[ball]]
    return rng.choice(same_bank or used)


def swap_partner(root, row, name, index):
    # The partner is the other LOCATE line that holds the ball the row moves
    # to. It is found by its ball, so it follows a moved or rewritten line.
    old = re.search(r'SITE\s+"(\w+)"', row["original"])
    new = re.search(r'SITE\s+"(\w+)"', row["faulty"])
    if not old or not new:
        raise FaultError(f"swap row {row['id']} has no ball in {row['original']!r} or {row['faulty']!r}")
    lines = read_lines(root, name)
    pattern = r'SITE\s+"' + re.escape(new.group(1)) + '"'
    partners = [number for number, (_, code) in enumerate(lines)
                if number != index and re.match(r"\s*LOCATE\b", code, re.I) and re.search(pattern, code)]
    if len(partners) != 1:
        raise FaultError(f"swap partner on ball {new.group(1)} found {len(partners)} times in {name}")
    return partners[0], pattern, f'SITE "{old.group(1)}"'


# TABLE
def read_table(path):
    if not os.path.exists(path):
        return []
    rows = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise FaultError(f"{path}: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise FaultError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["status"] not in STATUSES:
            raise FaultError(f"{path}:{number}: unknown status {row['status']}")
        rows.append(row)
    return rows


def write_table(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            fields = [row[column] for column in COLUMNS]
            for field in fields:
                if "\t" in field or "\n" in field:
                    raise FaultError(f"row {row['id']}: field contains a tab or newline")
            handle.write("\t".join(fields) + "\n")
    os.replace(path + ".new", path)


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows]
    return "F%03d" % (max(numbers, default=0) + 1)


# DRAW
def context_of(lines, index):
    before = after = ""
    for back in range(index - 1, -1, -1):
        if lines[back][1].strip():
            before = normalize(lines[back][1])
            break
    for ahead in range(index + 1, len(lines)):
        if lines[ahead][1].strip():
            after = normalize(lines[ahead][1])
            break
    return before, after


def unique_fragment(code, start, end, replacement):
    # Grow the fragment a token at a time until it occurs once in the line.
    tokens = [match.span() for match in re.finditer(r"\w+|\S", code)]
    left, right = start, end
    grow_left = True
    while code.count(code[left:right]) > 1:
        before = [span for span in tokens if span[1] <= left]
        after = [span for span in tokens if span[0] >= right]
        if grow_left and before:
            left = before[-1][0]
        elif after:
            right = after[0][1]
        elif before:
            left = before[-1][0]
        else:
            break
        grow_left = not grow_left
    return code[left:right], code[left:start] + replacement + code[end:right]


def sites_of(kind, lines, index, only_operator=None):
    code = lines[index][1]
    found = []
    for name, operator in OPERATORS[kind].items():
        if only_operator and name != only_operator:
            continue
        for site in operator(code, (lines, index)):
            found.append((name, site))
    return found


def check_for(root, kind, name, files):
    if kind == "constraints":
        return PIN_CHECK
    if kind == "flow":
        return SETTINGS_CHECK
    with open(os.path.join(root, name)) as handle:
        text = handle.read()
    defined = re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M)
    for command, folders, bench in UNIT_CHECKS:
        if not os.path.exists(os.path.join(root, command)):
            continue
        if not any(name.startswith(folder + "/") for folder in folders):
            continue
        users = [other for other in files if other != name and other.endswith((".sv", ".v"))
                 and (any(other.startswith(folder + "/") for folder in folders) or other.startswith(bench + "/"))]
        for other in users:
            with open(os.path.join(root, other)) as handle:
                body = "\n".join(code for _, code in sv_code_lines(handle.read()))
            if any(re.search(r"\b" + module + r"\b", body) for module in defined):
                return command
    return TOP_CHECK


# A section runs from its capitals comment to the next one.
SECTION = re.compile(r"^\s*//\s*([A-Z][A-Z0-9 -]+?)\s*$")


def section_lines(lines, titles):
    chosen = set()
    current = None
    for index, (raw, _) in enumerate(lines):
        match = SECTION.match(raw)
        if match:
            current = match.group(1)
            continue
        if current in titles:
            chosen.add(index)
    return chosen


def draw(root, table, seed, count, kind, only_file=None, sections=None, top_cases=None, only_operator=None):
    rows = read_table(table)
    if only_operator and only_operator not in OPERATORS[kind]:
        raise FaultError(f"{only_operator} is not a {kind} operator")
    files = repo_files(root)
    candidates = []
    names = eligible_files(root, kind, files)
    if only_file:
        if only_file not in names:
            raise FaultError(f"{only_file} is not an eligible {kind} file")
        names = [only_file]
    for name in names:
        lines = read_lines(root, name)
        allowed = section_lines(lines, set(sections)) if sections else set(range(len(lines)))
        if sections and not allowed:
            raise FaultError(f"{name} has none of the sections {', '.join(sections)}")
        for index in sorted(allowed):
            if lines[index][1].strip() and sites_of(kind, lines, index, only_operator):
                candidates.append((name, index))
    if not candidates:
        raise FaultError(f"no eligible {kind} line")
    rng = random.Random(f"{kind}:{seed}")
    taken = {(row["file"], row["line"], row["operator"], row["faulty"]) for row in rows}
    added = []
    attempts = 0
    while len(added) < count:
        attempts += 1
        if attempts > 1000:
            raise FaultError(f"could not draw {count} new {kind} faults")
        name, index = rng.choice(candidates)
        lines = read_lines(root, name)
        sites = sites_of(kind, lines, index, only_operator)
        operator = rng.choice(sorted(set(site[0] for site in sites)))
        start, end, replacement = rng.choice([site[1] for site in sites if site[0] == operator])
        code = lines[index][1]
        if operator == "stuck_enable":
            replacement = rng.choice(["1'b0", "1'b1"])
        elif operator == "move_locate":
            replacement = f'SITE "{other_ball(replacement[1], lines, rng)}"'
        elif operator == "swap_locate":
            replacement = f'SITE "{partner_ball(replacement[1], lines, rng)}"'
        original, faulty = unique_fragment(code, start, end, replacement)
        line = normalize(code)
        key = (name, line, operator, normalize(faulty))
        if key in taken:
            continue
        taken.add(key)
        before, after = context_of(lines, index)
        row = dict(id=next_id(rows), kind=kind, seed=str(seed), file=name, line=line, before=before, after=after,
                   operator=operator, original=normalize(original), faulty=normalize(faulty),
                   check=("tb/top/run " + " ".join(top_cases)) if top_cases else check_for(root, kind, name, files),
                   status="active", note="")

        # A row that cannot be found again on the tree it was drawn from is skipped.
        try:
            if locate(root, row, files)[:2] != (name, index):
                continue
            if operator == "swap_locate":
                swap_partner(root, row, name, index)
        except FaultError:
            continue
        rows.append(row)
        added.append(row)
    write_table(table, rows)
    for row in added:
        print(f"{row['id']} {row['kind']:11} {row['file']}: {row['operator']}: "
              f"{row['original']!r} -> {row['faulty']!r}, check {row['check']}")
    return added


# LOCATE AND APPLY
def fragment_pattern(fragment):
    parts = [re.escape(part) for part in fragment.split()]
    return r"\s*".join(parts) if parts else None


def similarity(first, second):
    return difflib.SequenceMatcher(None, first, second).ratio()


def locate(root, row, files):
    kind = row["kind"]
    names = eligible_files(root, kind, files)
    if row["file"] in names:
        names.remove(row["file"])
        names.insert(0, row["file"])
    pattern = fragment_pattern(row["original"])

    def score(lines, index):
        before, after = context_of(lines, index)
        return (0.6 * similarity(normalize(lines[index][1]), row["line"]) + 0.2 * similarity(before, row["before"])
                + 0.2 * similarity(after, row["after"]))

    # exact text, in the recorded file first
    for name in names:
        lines = read_lines(root, name)
        exact = [index for index, (_, code) in enumerate(lines) if normalize(code) == row["line"]]
        if len(exact) == 1:
            return name, exact[0], "exact"
        if len(exact) > 1:
            same = [index for index in exact if context_of(lines, index) == (row["before"], row["after"])]
            if len(same) == 1:
                return name, same[0], "exact, by context"
            ranked = sorted(((score(lines, index), index) for index in exact), reverse=True)
            if ranked[0][0] - ranked[1][0] < 1e-6:
                raise FaultError(f"line found {len(exact)} times in {name} with the same context")
            return name, ranked[0][1], "exact, by context"

    # rewritten line, by similarity of the line and its neighbours
    ranked = []
    for name in names:
        lines = read_lines(root, name)
        for index, (_, code) in enumerate(lines):
            if pattern and re.search(pattern, code) is None:
                continue
            if not pattern and not code.strip():
                continue
            ranked.append((score(lines, index), name, index))
    ranked.sort(reverse=True)
    if not ranked or ranked[0][0] < 0.75:
        best = f", best match {ranked[0][0]:.2f} at {ranked[0][1]}:{ranked[0][2] + 1}" if ranked else ""
        raise FaultError(f"line not found{best}")
    if len(ranked) > 1 and ranked[0][0] - ranked[1][0] < 0.05:
        raise FaultError(f"line ambiguous, {ranked[0][1]}:{ranked[0][2] + 1} and {ranked[1][1]}:{ranked[1][2] + 1}")
    return ranked[0][1], ranked[0][2], f"moved or rewritten, match {ranked[0][0]:.2f}"


def apply_fault(root, row, files):
    name, index, how = locate(root, row, files)
    path = os.path.join(root, name)
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    raw = lines[index]
    code = code_lines(name, text)[index][1]
    pattern = fragment_pattern(row["original"])
    hits = list(re.finditer(pattern, code)) if pattern else []
    if len(hits) != 1:
        raise FaultError(f"fragment {row['original']!r} found {len(hits)} times in {name}:{index + 1}")
    start, end = hits[0].span()
    lines[index] = raw[:start] + row["faulty"] + raw[end:]
    if lines[index] == raw:
        raise FaultError(f"fault leaves {name}:{index + 1} unchanged")
    if row["operator"] == "swap_locate":
        partner, ball, replacement = swap_partner(root, row, name, index)
        lines[partner] = re.sub(ball, replacement, lines[partner], count=1)
        how += f", swapped with line {partner + 1}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return name, index + 1, how


# RUN
def copy_tree(root, files, destination):
    subprocess.run(["rm", "-rf", destination], check=True)
    os.makedirs(destination)
    result = subprocess.run(["rsync", "-a", "--from0", "--files-from=-", root + "/", destination + "/"],
                            input="\0".join(files), capture_output=True, text=True)
    if result.returncode != 0:
        raise FaultError(f"copy to {destination} failed: {result.stderr.strip()}")


def run_command(command, cwd, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(f"$ {command}\n")
        handle.flush()
        process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            code = None
    return code, time.time() - start


def first_failure(log):
    try:
        with open(log, errors="replace") as handle:
            lines = handle.read().split("\n")[1:]
    except OSError:
        return ""
    for line in lines:
        if re.search(r"\b(FAIL|FAILED|ERROR|Error|MISS|expected|violation)\b|%Warning-|pin_check: |flow_settings: ", line):
            return normalize(line)[:110]
    lines = [line for line in lines if line.strip()]
    return normalize(lines[-1])[:110] if lines else ""


def build_probe(copy, timeout):
    listing = os.path.join(copy, "build", "fault_probe.f")
    os.makedirs(os.path.dirname(listing), exist_ok=True)
    seen = []
    for name in SIM_LISTS:
        path = os.path.join(copy, name)
        if not os.path.exists(path):
            return None
        with open(path) as handle:
            for line in handle:
                if line.strip() and line.strip() not in seen:
                    seen.append(line.strip())
    with open(listing, "w") as handle:
        handle.write("\n".join(seen) + "\n")
    code, _ = run_command(BUILD_PROBE.format(list=listing), copy, os.path.join(copy, "build", "fault_probe.log"),
                          timeout)
    if code != 0:
        return False
    code, _ = run_command(SYNTH_PROBE, copy, os.path.join(copy, "build", "fault_probe_synth.log"), timeout)
    return code == 0


def baseline_task(root, files, work, check, timeout):
    copy = os.path.join(work, "clean-" + re.sub(r"\W+", "_", check).strip("_"))
    copy_tree(root, files, copy)
    code, seconds = run_command(check, copy, copy + ".log", timeout)
    return dict(code=code, seconds=seconds, log=copy + ".log", copy=copy)


def row_task(root, files, work, row, timeout):
    copy = os.path.join(work, row["id"])
    copy_tree(root, files, copy)
    try:
        name, number, how = apply_fault(copy, row, files)
    except FaultError as error:
        return dict(verdict="error", detail=f"not applied: {error}", seconds=0.0, log="")
    result = dict(where=f"{name}:{number}", how=how, copy=copy, seconds=0.0)
    if row["kind"] == "rtl":
        code, seconds = run_command(LINT_CHECK, copy, copy + ".lint.log", timeout)
        result.update(lint_code=code, seconds=seconds, lint_log=copy + ".lint.log")
    code, seconds = run_command(row["check"], copy, copy + ".log", timeout)
    result.update(code=code, log=copy + ".log")
    result["seconds"] += seconds
    # Lint runs the Verilator and Yosys front ends of the build probe with
    # more warnings, so a fault that passes lint builds.
    if row["kind"] == "rtl":
        result["builds"] = True if result["lint_code"] == 0 else build_probe(copy, timeout)
    return result


# SHARED CLEAN RUNS
def tree_key(root, files):
    digest = hashlib.sha256()
    for name in sorted(files):
        with open(os.path.join(root, name), "rb") as handle:
            digest.update(name.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    return digest.hexdigest()


def stage_of(root, check):
    words = check.split()
    if check == LINT_CHECK:
        return "lint"
    if len(words) == 1 and re.fullmatch(r"tb/unit/\w+/run", words[0]) and os.path.isfile(os.path.join(root, words[0])):
        return "unit"
    # The sim stage runs every case of tests/cases with its own defaults, as a
    # top-level check without options does.
    if words and words[0] == "tb/top/run" and all(
            word in ("registers", "loopback") or os.path.isfile(os.path.join(root, "tests", "cases", word, "stimulus.txt"))
            for word in words[1:]):
        return "sim"
    return None


def stage_task(stage_dir, stage, key, limit):
    status = os.path.join(stage_dir, stage + ".status")
    deadline = time.time() + limit
    while not os.path.exists(status):
        if time.time() > deadline:
            return None, f"no result of the {stage} stage after {limit:.0f} s"
        time.sleep(STAGE_WAIT)
    with open(status) as handle:
        verdict = handle.read().split()
    try:
        with open(os.path.join(stage_dir, stage + ".key")) as handle:
            stage_key = handle.read().strip()
    except OSError:
        stage_key = None
    if not verdict or verdict[0] != "passed":
        return None, f"the {stage} stage failed"
    if stage_key != key:
        return None, f"the tree changed while the {stage} stage ran"
    return dict(code=0, seconds=0.0, log=os.path.join(stage_dir, stage + ".log"), stage=stage), ""


def shared_baseline(pool, root, files, work, check, timeout, stage_dir, stage, key):
    result, reason = stage_task(stage_dir, stage, key, 3 * timeout)
    if result:
        return result
    result = pool.submit(baseline_task, root, files, work, check, timeout).result()
    result["note"] = reason
    return result


def rank(check):
    for index, prefix in enumerate(LONGEST_FIRST):
        if check == prefix or check.startswith(prefix + " "):
            return index
    return len(LONGEST_FIRST)


def judge(row, result, baseline, lint_baseline, clean_builds):
    if "verdict" in result:
        return result["verdict"], result["detail"]
    if result.get("builds") is False and clean_builds:
        return "unbuildable", f"the fault does not compile at {result['where']}, the row should be dropped"
    if "lint_code" in result and lint_baseline and lint_baseline["code"] == 0:
        if result["lint_code"] is None:
            return "error", f"lint timed out, see {result['lint_log']}"
        if result["lint_code"] != 0:
            return "caught", "lint: " + first_failure(result["lint_log"])
    if baseline["code"] != 0:
        reason = "timed out" if baseline["code"] is None else f"exit {baseline['code']}"
        return "error", f"check fails on the clean copy ({reason}), see {baseline['log']}"
    if result["code"] is None:
        return "error", f"check timed out after {result['seconds']:.0f} s, see {result['log']}"
    if result["code"] == 0:
        return "missed", f"check passed with the fault at {result['where']}"
    return "caught", first_failure(result["log"])


def run(root, table, work, jobs, timeout, selected, stage_dir=None, stages=()):
    rows = read_table(table)
    if not rows:
        raise FaultError(f"{table} has no rows")
    active = [row for row in rows if row["status"] == "active" and (not selected or row["id"] in selected)]
    unknown = set(selected) - {row["id"] for row in rows}
    if unknown:
        raise FaultError(f"no row {', '.join(sorted(unknown))}")
    files = repo_files(root)
    os.makedirs(work, exist_ok=True)

    # Every copy is taken from one snapshot, so that an edit made to the tree
    # while the run goes on cannot pass for a caught fault.
    snapshot = os.path.join(work, "snapshot")
    copy_tree(root, files, snapshot)
    root = snapshot

    checks = sorted(set(row["check"] for row in active))
    if any(row["kind"] == "rtl" for row in active):
        checks.append(LINT_CHECK)
    shared = {check: stage_of(root, check) for check in checks} if stage_dir else {}
    shared = {check: stage for check, stage in shared.items() if stage in stages}
    key = tree_key(root, files) if shared else None
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool, \
            concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(shared))) as waiters:
        baseline_jobs = {check: waiters.submit(shared_baseline, pool, root, files, work, check, timeout, stage_dir,
                                               stage, key) for check, stage in shared.items()}
        tasks = [(rank(check), 0, check) for check in checks if check not in shared]
        tasks += [(rank(row["check"]), 1, row) for row in active]
        row_jobs = {}
        for _, is_row, task in sorted(tasks, key=lambda item: item[:2]):
            if is_row:
                row_jobs[task["id"]] = pool.submit(row_task, root, files, work, task, timeout)
            else:
                baseline_jobs[task] = pool.submit(baseline_task, root, files, work, task, timeout)
        row_jobs = {row["id"]: row_jobs[row["id"]] for row in active}
        baselines = {}
        for check, job in baseline_jobs.items():
            try:
                baselines[check] = job.result()
            except Exception as error:  # a harness failure is reported per row, never skipped
                baselines[check] = dict(code=-1, seconds=0.0, log=f"harness error: {error}")
        results = {}
        for identifier, job in row_jobs.items():
            try:
                results[identifier] = job.result()
            except Exception as error:
                results[identifier] = dict(verdict="error", detail=f"harness error: {error}", seconds=0.0)
        clean_builds = None
        if any(result.get("builds") is False for result in results.values()):
            clean_builds = build_clean_probe(root, files, work, timeout)

    counts = {}
    report = []
    print(f"{'row':5} {'kind':11} {'operator':22} {'verdict':11} {'time':>6}  detail")
    for row in rows:
        if selected and row["id"] not in selected:
            continue
        if row["status"] != "active":
            verdict, seconds, detail = row["status"], 0.0, row["note"]
        else:
            result = results[row["id"]]
            verdict, detail = judge(row, result, baselines[row["check"]], baselines.get(LINT_CHECK), clean_builds)
            seconds = result.get("seconds", 0.0)
        counts[verdict] = counts.get(verdict, 0) + 1
        report.append("\t".join([row["id"], row["kind"], row["operator"], verdict, f"{seconds:.0f}", detail]))
        print(f"{row['id']:5} {row['kind']:11} {row['operator']:22} {verdict:11} {seconds:5.0f}s  {detail}")
    for check in checks:
        baseline = baselines[check]
        state = "passed" if baseline["code"] == 0 else "FAILED"
        if "stage" in baseline:
            print(f"clean copy: {check}: passed in the {baseline['stage']} stage on the same tree")
            continue
        note = f" ({baseline['note']})" if baseline.get("note") else ""
        print(f"clean copy: {check}: {state} in {baseline['seconds']:.0f} s{note}")
    with open(os.path.join(work, "results.tsv"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
    print(f"faults: {summary}, {time.time() - start:.0f} s")
    bad = sum(counts.get(verdict, 0) for verdict in ("missed", "error"))
    if sum(counts.get(verdict, 0) for verdict in ("caught", "unbuildable")) == 0:
        print("faults: no fault was caught")
        return 1
    return 1 if bad else 0


def build_clean_probe(root, files, work, timeout):
    copy = os.path.join(work, "clean-probe")
    copy_tree(root, files, copy)
    return build_probe(copy, timeout)


# MARK
def mark(table, identifier, status, reason):
    rows = read_table(table)
    for row in rows:
        if row["id"] == identifier:
            if row["status"] != "active":
                raise FaultError(f"{identifier} is already {row['status']}")
            if not reason.strip():
                raise FaultError("a reason is needed")
            row["status"] = status
            row["note"] = normalize(reason)
            write_table(table, rows)
            print(f"{identifier}: {status}, {row['note']}")
            return
    raise FaultError(f"no row {identifier}")


# SHOW
def show(root, table, identifier, destination):
    rows = [row for row in read_table(table) if row["id"] == identifier]
    if not rows:
        raise FaultError(f"no row {identifier}")
    files = repo_files(root)
    copy_tree(root, files, destination)
    name, number, how = apply_fault(destination, rows[0], files)
    print(f"{identifier} applied at {name}:{number} ({how}) in {destination}")
    subprocess.run(["diff", "-u", os.path.join(root, name), os.path.join(destination, name)])


def main():
    parser = argparse.ArgumentParser(description="Draw planted faults and check that CI catches them.")
    parser.add_argument("--root", default=ROOT)
    parser.add_argument("--table")
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", required=True, choices=sorted(OPERATORS))
    draw_parser.add_argument("--file", help="draw from this file alone")
    draw_parser.add_argument("--section", action="append", help="draw from this capitals section alone")
    draw_parser.add_argument("--top-case", action="append", help="check with these top-level cases")
    draw_parser.add_argument("--operator", help="draw with this operator alone")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=3)
    run_parser.add_argument("--timeout", type=float, default=600.0)
    run_parser.add_argument("--work")
    run_parser.add_argument("--stage-dir", help="status and key files of the make test stages")
    run_parser.add_argument("--reuse", action="append", default=[], choices=["lint", "unit", "sim"],
                            help="take the clean run of a check from this stage of make test")
    run_parser.add_argument("rows", nargs="*")
    commands.add_parser("key")
    mark_parser = commands.add_parser("mark")
    mark_parser.add_argument("row")
    mark_parser.add_argument("status", choices=["equivalent", "dropped"])
    mark_parser.add_argument("--reason", required=True)
    show_parser = commands.add_parser("show")
    show_parser.add_argument("row")
    show_parser.add_argument("--work")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    table = args.table or os.path.join(root, TABLE)
    try:
        if args.command == "draw":
            draw(root, table, args.seed, args.count, args.kind, args.file, args.section, args.top_case, args.operator)
            return 0
        if args.command == "run":
            work = os.path.abspath(args.work or os.path.join(root, "build", "mutation"))
            stage_dir = os.path.abspath(args.stage_dir) if args.stage_dir else None
            return run(root, table, work, args.jobs, args.timeout, args.rows, stage_dir, args.reuse)
        if args.command == "key":
            print(tree_key(root, repo_files(root)))
            return 0
        if args.command == "mark":
            mark(table, args.row, args.status, args.reason)
            return 0
        if args.command == "show":
            work = os.path.abspath(args.work or os.path.join(root, "build", "mutation", "show"))
            show(root, table, args.row, work)
            return 0
    except FaultError as error:
        print(f"faults: {error}", file=sys.stderr)
        return 1
    return 1


if __name__ == "__main__":
    sys.exit(main())
