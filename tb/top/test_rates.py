import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rates.py")
sys.path.insert(0, os.path.dirname(SCRIPT))

import rates  # noqa: E402

GOOD = {
    "ingest_us": 357.8,
    "update{p}_busy_us": 329.0,
    "update{p}_busy_fraction": 0.92,
    "update{p}_cycles_per_block": 257.0,
    "readout{p}_als_bounded": 20.0,
    "readout{p}_mean_cycles": 514.0,
    "readout{p}_worst_cycles": 514.0,
    "readout{p}_meetings": 0.0,
    "readout{p}_worst_meeting_cycles": 0.0,
    "link_busy_us": 703.147,
    "latency_us": 359.5,
    "report_latency_us": 360.9,
    "report_after_last_us": 1.387,
}


def log_lines(case, count):
    lines = ["PASS tb_top %s" % case]
    for index in range(count):
        sounding = "%04x" % (0x0C00 + index)
        for pattern, value in GOOD.items():
            for lane in ((0, 1) if "{p}" in pattern else (None,)):
                name = pattern.format(p=lane) if lane is not None else pattern
                lines.append("RATE %s %s %s %.3f us" % (case, sounding, name, value))
    lines.append("RATE %s end %d soundings" % (case, count))
    return lines


def write_logs(folder, change=None):
    for case, (count, _) in rates.CASES.items():
        lines = log_lines(case, count)
        if change is not None:
            lines = change(case, lines)
        with open(os.path.join(folder, case + ".log"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, str(folder)], capture_output=True, text=True)


def test_good_logs_pass(tmp_path):
    write_logs(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "0 failures" in result.stdout


def test_every_figure_has_a_source():
    for name, limit, kind, source in rates.figure_names():
        assert source.startswith("Channel buffer specification, ")
        assert kind in ("max", "min") or limit is None


@pytest.mark.parametrize("bad", ["missing figure", "missing report", "over limit", "report over limit",
                                 "under limit", "missing end", "missing log", "unparsed line",
                                 "spread ingest only"])
def test_bad_logs_fail(tmp_path, bad):
    def change(case, lines):
        if case != "full_sounding":
            return lines
        if bad == "missing figure":
            return [line for line in lines if " latency_us " not in line]
        if bad == "missing report":
            return [line for line in lines if " report_" not in line]
        if bad == "report over limit":
            return [line.replace("report_latency_us 360.900", "report_latency_us 1000.100") for line in lines]
        if bad == "over limit":
            return [line.replace("latency_us 359.500", "latency_us 1000.500") for line in lines]
        if bad == "under limit":
            return [line.replace("readout0_als_bounded 20.000", "readout0_als_bounded 0.000")
                    for line in lines]
        if bad == "missing end":
            return [line for line in lines if " end " not in line]
        if bad == "unparsed line":
            return lines + ["RATE full_sounding 0c00 latency_us"]
        return lines

    write_logs(tmp_path, change)
    if bad == "missing log":
        os.remove(os.path.join(tmp_path, "full_two_soundings.log"))
    if bad == "spread ingest only":
        # The ingest limit applies only at the raw rate, so a slow spread
        # ingest passes and the same figure at the raw rate fails.
        path = os.path.join(tmp_path, "full_spread.log")
        with open(path) as handle:
            text = handle.read().replace("ingest_us 357.800", "ingest_us 600.000")
        with open(path, "w") as handle:
            handle.write(text)
        assert run(tmp_path).returncode == 0
        path = os.path.join(tmp_path, "full_sounding.log")
        with open(path) as handle:
            text = handle.read().replace("ingest_us 357.800", "ingest_us 600.000")
        with open(path, "w") as handle:
            handle.write(text)
    result = run(tmp_path)
    assert result.returncode == 1, result.stdout
