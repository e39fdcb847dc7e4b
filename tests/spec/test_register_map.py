import os
import re

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def read(path):
    with open(os.path.join(ROOT, path)) as source:
        return source.read()


# PACKAGE CONSTANTS
def package_addresses(package):
    return {name: int(value, 16) for name, value in
            re.findall(r"localparam logic \[14:0\] ADDR_(\w+)\s*=\s*15'h([0-9A-Fa-f]+);", package)}


def package_bits(package, group):
    return {name: int(value) for name, value in
            re.findall(r"localparam int %s_(\w+)\s*=\s*(\d+);" % group, package)}


def package_resets(defaults):
    values = {}
    for match in re.finditer(r"localparam logic (?:signed )?\[(\d+):0\] (\w+) = (-?)\d+'s?d(\d+);", defaults):
        width = int(match.group(1)) + 1
        value = int(match.group(4)) * (-1 if match.group(3) else 1)
        values[match.group(2)] = value & ((1 << width) - 1)
    for match in re.finditer(r"localparam logic \[(\d+):0\] (\w+) = \d+'h([0-9A-Fa-f_]+);", defaults):
        values[match.group(2)] = int(match.group(3).replace("_", ""), 16)
    return values


# DOCUMENT TABLES
def section(doc, title):
    start = doc.index("\n%s\n" % title)
    following = re.search(r"\n\S[^\n]*\n[-~=]{3,}\n", doc[start + len(title) + 2:])
    end = start + len(title) + 2 + following.start() if following else len(doc)
    return doc[start:end]


def map_rows(doc):
    rows = {}
    for match in re.finditer(r"^``0x([0-9A-F]{4})(?:-0x[0-9A-F]{4})?``\s+``(\w+)``(?:\s+\.\.)?\s+\w+\s+(\S+)",
                             section(doc, "Register map"), re.M):
        rows[match.group(2)] = (int(match.group(1), 16), match.group(3).strip("`"))
    return rows


def bit_rows(doc, title):
    return {name: int(bit) for bit, name in
            re.findall(r"^(\d+)\s+``(\w+)``", section(doc, title), re.M)}


def bin_gain_rows(doc):
    table = section(doc, "Register map").split("``G_d_3``", 1)[1]
    return {int(d): [int(value, 16) for value in values.replace("`", " ").split()] for d, values in
            re.findall(r"^([0-2])\s+((?:``0x[0-9A-F]{8}``\s*){3})$", table, re.M)}


# COMPARISON
def mismatches(doc, package, defaults):
    address = package_addresses(package)
    reset = package_resets(defaults)
    rows = map_rows(doc)
    found = []

    expected = {name: (address[name], 0) for name in (
        "RX_GOOD", "RX_CRC_ERR", "RX_FRAME_ERR", "RX_DROP", "RX_RELOCK", "CORE_OPENED",
        "CORE_COMMITTED", "CORE_OLD", "CORE_DUPLICATE", "CORE_STALE", "CORE_LOST",
        "CORE_DEADLINE", "TX_SENT", "CAL_REFUSED", "CFG_REFUSED")}
    expected.update({
        "ID": (address["ID"], int(re.search(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", package)
                                  .group(1).replace("_", ""), 16)),
        "VERSION": (address["VERSION"], int(re.search(r"VERSION_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", package)
                                            .group(1).replace("_", ""), 16)),
        "CTRL": (address["CTRL"], 0),
        "STATUS": (address["STATUS"], None),
        "ALARM": (address["ALARM"], 0),
        "ALARM_MASK": (address["ALARM_MASK"], 0),
        "SOUNDING": (address["SOUNDING"], 0),
        "DOPPLER_CLASS": (address["DOPPLER_CLASS"], reset["DOPPLER_CLASS_RESET"]),
        "INGEST_WINDOW": (address["INGEST_WINDOW"], reset["INGEST_WINDOW_US_RESET"]),
        "T_SNR": (address["T_SNR"], reset["T_SNR_RESET"]),
        "T_DS0": (address["T_DS0"], reset["T_DS0_RESET"]),
        "T_DS1": (address["T_DS0"] + 1, reset["T_DS1_RESET"]),
        "T_WIDE": (address["T_WIDE"], reset["T_DS2_RESET"]),
        "LANE0_BLOCK": (address["LANE"], 0),
        "LANE1_BLOCK": (address["LANE"] + 8, 0),
        "CAL_I": (address["CAL_I"], None),
        "CAL_Q": (address["CAL_Q"], None),
        "AL_STATS": (address["AL_STATS"], None),
    })
    for d in range(4):
        expected["RHO_%d" % d] = (address["RHO_0"] + d, reset["RHO_RESET_%d" % d] & 0x1FFFF)
        expected["G_%d" % d] = (address["G_0"] + d, reset["G_RESET_%d" % d] & 0x1FFFF)
    for d in range(3):
        expected["G_%d_1" % d] = (address["G_BIN"] + 4 * d + 1, None)

    for name, (want_address, want_reset) in expected.items():
        if name not in rows:
            found.append("%s missing from the register map" % name)
            continue
        got_address, got_reset = rows[name]
        if got_address != want_address:
            found.append("%s at 0x%04X, RTL 0x%04X" % (name, got_address, want_address))
        if want_reset is not None and int(got_reset, 0) != want_reset:
            found.append("%s resets to %s, RTL 0x%08X" % (name, got_reset, want_reset))

    window = re.search(r"^``0x[0-9A-F]{4}``\s+``INGEST_WINDOW``.*?(\d+) to (\d+)\s*$",
                       section(doc, "Register map"), re.M)
    want = (reset["INGEST_WINDOW_US_MIN"], reset["INGEST_WINDOW_US_MAX"])
    if window is None:
        found.append("INGEST_WINDOW row gives no range")
    elif (int(window.group(1)), int(window.group(2))) != want:
        found.append("INGEST_WINDOW range %s to %s, RTL %d to %d" % (window.group(1), window.group(2), *want))

    gains = bin_gain_rows(doc)
    for d in range(3):
        for k in range(1, 4):
            want = reset["G_RESET_%d_%d" % (d, k)] & 0x1FFFF
            if d not in gains or gains[d][k - 1] != want:
                found.append("G_%d_%d reset differs from 0x%08X" % (d, k, want))

    for title, group in (("CTRL", "CTRL"), ("STATUS", "STATUS"), ("Alarms", "ALARM")):
        documented = bit_rows(doc, title)
        for name, bit in package_bits(package, group).items():
            if documented.get(name) != bit:
                found.append("%s.%s in bit %s, RTL bit %d" % (group, name, documented.get(name), bit))
    return found


@pytest.fixture(scope="module")
def sources():
    return (read("doc/interface.rst"), read("rtl/host/host_regs_pkg.sv"),
            read("rtl/gen/chbuf_defaults_pkg.sv"))


def test_register_map_matches_rtl(sources):
    assert mismatches(*sources) == []


# PLANTED ERRORS
# Each edit makes the document disagree with the RTL in one place.
@pytest.mark.parametrize("original, wrong", [
    ("``0x0014``          ``T_DS1``", "``0x0016``          ``T_DS1``"),
    ("``0x0000077E``", "``0x0000077F``"),
    ("``0x0001E580``", "``0x0001E581``"),
    ("9      ``CORE_IN_RESET``", "11     ``CORE_IN_RESET``"),
    ("8      ``CAL_COMMIT``", "4      ``CAL_COMMIT``"),
    ("``0x002E``          ``CORE_DEADLINE``", "``0x002F``          ``CORE_DEADLINE``"),
    ("(600), 504 to 650", "(600), 500 to 650"),
    ("(600), 504 to 650", "(600), 504 to 670"),
    ("``0x0032``          ``CFG_REFUSED``", "``0x0033``          ``CFG_REFUSED``"),
])
def test_planted_error_is_caught(sources, original, wrong):
    doc, package, defaults = sources
    assert original in doc
    assert mismatches(doc.replace(original, wrong, 1), package, defaults) != []
