import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "round_table.py")
LOG = """Info: Routing..
Info:     iter=1 wires=764102 overused=54583 overuse=65405 tmgfail=25 archfail=NA
Info:     iter=20 wires=811748 overused=645 overuse=646 tmgfail=0 archfail=NA
Info:     iter=30 wires=811748 overused=418 overuse=419 tmgfail=0 archfail=NA
Info:     iter=31 wires=811748 overused=0 overuse=0 tmgfail=0 archfail=NA
"""
CENSUS = """clock core_clk, period 10.00 ns: 50391 endpoints

 arrival  LUTs count  route  start -> end
    8.86    40    39   5.70  u_a.first (66,45) -> u_a.sum.DI (45,33)
"""


def seed(folder, routed=True):
    folder.mkdir()
    (folder / "nextpnr.log").write_text(LOG)
    if routed:
        fmax = {"$glbnet$%s" % clock: {"achieved": 100.0 + index, "constraint": 100}
                for index, clock in enumerate(["core_clk", "reg_clk", "rx_clk", "tx_clk"])}
        (folder / "report.json").write_text(json.dumps({"fmax": fmax}))
        (folder / "census.txt").write_text(CENSUS)
    return str(folder)


def run(*args):
    return subprocess.run([sys.executable, SCRIPT] + list(args), capture_output=True, text=True)


def test_rows(tmp_path):
    result = run(seed(tmp_path / "seed1"), seed(tmp_path / "seed5", routed=False), "--paths")
    assert result.returncode == 0, result.stderr
    rows = result.stdout.splitlines()[2:]
    assert rows[0] == ("| 1 | 100.0 | 101.0 | 102.0 | 103.0 | 646 | 419 | 31 (0) | "
                       "8.86 ns (5.70 routing), u_a.first (66,45) to u_a.sum.DI (45,33) |")
    assert rows[1].startswith("| 5 | not routed | not routed | not routed | not routed | 646 | 419 | 31 (0) | - |")


def test_missing_log_fails(tmp_path):
    (tmp_path / "seed2").mkdir()
    result = run(str(tmp_path / "seed2"))
    assert result.returncode != 0
    assert "missing" in result.stderr


def test_log_without_passes_fails(tmp_path):
    folder = tmp_path / "seed3"
    folder.mkdir()
    (folder / "nextpnr.log").write_text("Info: Placing..\n")
    assert run(str(folder)).returncode != 0
