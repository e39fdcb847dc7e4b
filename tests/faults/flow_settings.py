#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# LFE5U-85F-8BG381
DEVICE = {"--package": "CABGA381", "--speed": "8", "--lpf": "constraints/chbuf.lpf"}
DEVICE_OPTIONS = ["--25k", "--45k", "--85k", "--um-25k", "--um-45k", "--um-85k", "--um5g-25k", "--um5g-45k",
                  "--um5g-85k"]
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--freq", "--ignore-loops", "--ignore-rel-clk"]
REPORT_LPF = "constraints/chbuf.lpf"

# Each target must run nextpnr at least this often, and pnr-release once per seed.
TARGETS = {"pnr": 1, "pack-check": 1, "pnr-release": 4}


def commands(root, target):
    result = subprocess.run(["make", "-n", "-B", "--no-print-directory", "OUT=build/flow_settings", target],
                            cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make -n {target} failed: {result.stderr.strip()[-300:]}")
    text = result.stdout.replace("\\\n", " ")
    found = []
    for line in text.split("\n"):
        lexer = shlex.shlex(line, posix=True, punctuation_chars=True)
        lexer.whitespace_split = True
        try:
            tokens = list(lexer)
        except ValueError as error:
            raise RuntimeError(f"{target}: unparsed command line: {line.strip()} ({error})")
        words = []
        for token in tokens + [";"]:
            if re.fullmatch(r"[;&|()<>]+", token):
                if words:
                    found.append(words)
                words = []
            else:
                words.append(token)
    return found


def value(words, option):
    for index, word in enumerate(words):
        if word == option:
            return words[index + 1] if index + 1 < len(words) else ""
        if word.startswith(option + "="):
            return word.split("=", 1)[1]
    return None


def check_nextpnr(words):
    problems = []
    devices = [word for word in words if word in DEVICE_OPTIONS]
    if devices != ["--85k"]:
        problems.append(f"device {' '.join(devices) or 'missing'}, expected --85k")
    for option in ("--package", "--speed", "--lpf"):
        found = value(words, option)
        if found != DEVICE[option]:
            problems.append(f"{option} {found or 'missing'}, expected {DEVICE[option]}")
    for option in FORBIDDEN:
        if any(word == option or word.startswith(option + "=") for word in words):
            problems.append(f"{option} is not allowed")
    return problems


def check_report(words):
    problems = []
    if value(words, "--lpf") != REPORT_LPF:
        problems.append(f"report check without --lpf {REPORT_LPF}")
    if "--compare" not in words and value(words, "--log") is None:
        problems.append("report check without the nextpnr log")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the place and route settings of the Makefile.")
    parser.add_argument("--root", default=ROOT, help="folder of the Makefile")
    args = parser.parse_args()

    problems = []
    checked = 0
    for target, minimum in TARGETS.items():
        try:
            found = commands(args.root, target)
        except RuntimeError as error:
            problems.append(str(error))
            continue
        runs = [words for words in found if any(os.path.basename(word) == "nextpnr-ecp5" for word in words)
                and "--version" not in words]
        reports = [words for words in found if any(word.endswith("pnr_report.py") for word in words[:2])]
        for words in runs:
            start = [os.path.basename(word) for word in words].index("nextpnr-ecp5")
            problems.extend(f"{target}: nextpnr {problem}" for problem in check_nextpnr(words[start:]))
        for words in reports:
            problems.extend(f"{target}: {problem}" for problem in check_report(words))
        pack_only = sum(1 for words in runs if "--pack-only" in words)
        placed = len(runs) - pack_only
        if target == "pack-check" and pack_only < minimum:
            problems.append(f"{target}: no nextpnr --pack-only run")
        if target != "pack-check" and placed < minimum:
            problems.append(f"{target}: {placed} place and route runs, expected at least {minimum}")
        if not reports:
            problems.append(f"{target}: no report check")
        crossing = [words for words in found if len(words) > 1 and os.path.basename(words[0]).startswith("python")
                    and words[1].endswith("crossing_check.py")]
        if target != "pack-check" and len(crossing) < placed:
            problems.append(f"{target}: {len(crossing)} crossing checks for {placed} place and route runs")
        delay = [words for words in found if len(words) > 1 and os.path.basename(words[0]).startswith("python")
                 and words[1].endswith("delay_check.py")]
        if target != "pack-check" and len(delay) < placed:
            problems.append(f"{target}: {len(delay)} input delay checks for {placed} place and route runs")
        checked += len(runs) + len(reports)

    for problem in problems:
        print(f"flow_settings: {problem}")
    if problems:
        print(f"flow_settings: FAILED, {len(problems)} problems")
        return 1
    print(f"flow_settings: {checked} commands checked, passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
