import json
import os
import re
import subprocess
import sys

import pytest

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
LPF = os.path.join(ROOT, "constraints", "chbuf.lpf")

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO",
             "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"]
CLOCKS = {"ref_clk": 100, "pll_eclk": 300, "pll_eclk90": 300, "core_clk": 100, "reg_clk": 50, "pl_clk": 300,
          "rx_clk": 150, "tx_clk": 150}


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(FLOW, script), *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# PNR REPORT
def crossing(source, target, delay):
    return {"from": f"posedge $glbnet${source}", "to": f"posedge $glbnet${target}",
            "path": [{"delay": delay, "type": "routing"}]}


def good_run():
    report = {
        "utilization": {cell: {"used": 1, "available": 10} for cell in RESOURCES},
        "fmax": {f"$glbnet${clock}": {"achieved": 2.0 * CLOCKS[clock], "constraint": CLOCKS[clock]}
                 for clock in ["core_clk", "reg_clk", "rx_clk", "tx_clk"]},
        "critical_paths": [crossing("rx_clk", "core_clk", 5.0), crossing("reg_clk", "core_clk", 3.0)],
    }
    log = "".join(f"Info: constraining clock net '{clock}' to {value:.2f} MHz\n" for clock, value in CLOCKS.items())
    log += "Info: placed PLL 'u_clock_reset.u_pll' at bel 'X125/Y4/EHXPLL_UR'\n"
    return report, log + "Info: Program finished normally.\n"


def check_pnr(tmp_path, report, log, *extra):
    report_path = tmp_path / "report.json"
    log_path = tmp_path / "nextpnr.log"
    report_path.write_text(json.dumps(report))
    log_path.write_text(log)
    return run("pnr_report.py", "--lpf", LPF, "--log", str(log_path), str(report_path), *extra)


def test_pnr_report_passes_a_clean_run(tmp_path):
    report, log = good_run()
    status, output = check_pnr(tmp_path, report, log)
    assert status == 0, output
    assert "rx_clk -> core_clk" in output


def test_pnr_report_fails_a_missed_clock(tmp_path):
    report, log = good_run()
    report["fmax"]["$glbnet$core_clk"]["achieved"] = 95.0
    status, output = check_pnr(tmp_path, report, log)
    assert status == 1
    assert "clock core_clk missed" in output


def test_pnr_report_fails_a_missing_section(tmp_path):
    report, log = good_run()
    del report["fmax"]
    status, output = check_pnr(tmp_path, report, log)
    assert status == 1
    assert "no fmax section" in output


def test_pnr_report_fails_a_missing_clock(tmp_path):
    report, log = good_run()
    del report["fmax"]["$glbnet$tx_clk"]
    status, output = check_pnr(tmp_path, report, log)
    assert status == 1
    assert "tx_clk is missing" in output


def test_pnr_report_fails_a_long_crossing(tmp_path):
    report, log = good_run()
    report["critical_paths"].append(crossing("core_clk", "tx_clk", 7.0))
    status, output = check_pnr(tmp_path, report, log)
    assert status == 1
    assert "crossing core_clk -> tx_clk" in output


def test_pnr_report_fails_a_dropped_constraint(tmp_path):
    report, log = good_run()
    log = log.replace("constraining clock net 'rx_clk'", "constraining clock net 'other'")
    status, output = check_pnr(tmp_path, report, log)
    assert status == 1
    assert "FREQUENCY on rx_clk was not applied" in output


def test_pnr_report_fails_a_derived_mismatch(tmp_path):
    report, log = good_run()
    log += ("Warning:     Overriding derived constraint of 90.0 MHz on net core_clk with user-specified "
            "constraint of 100.0 MHz.\n")
    status, output = check_pnr(tmp_path, report, log)
    assert status == 1
    assert "derived and constrained frequencies differ" in output


def test_pnr_report_fails_a_pll_off_its_corner(tmp_path):
    report, log = good_run()
    log = log.replace("X125/Y4/EHXPLL_UR", "X1/Y4/EHXPLL_UL")
    status, output = check_pnr(tmp_path, report, log)
    assert status == 1
    assert "not in the upper-right corner" in output


def test_pnr_report_fails_a_hold_violation(tmp_path):
    report, log = good_run()
    log += "Info: Hold/min time violation for path 'a' -> 'b'\n"
    status, output = check_pnr(tmp_path, report, log)
    assert status == 1


def test_pnr_report_fails_an_overfull_device(tmp_path):
    report, log = good_run()
    report["utilization"]["DP16KD"] = {"used": 209, "available": 208}
    status, output = check_pnr(tmp_path, report, log, "--pack-only")
    assert status == 1
    assert "EBR: 209 used" in output


def test_pnr_report_fails_without_a_report(tmp_path):
    status, output = run("pnr_report.py", "--lpf", LPF, "--log", str(tmp_path / "none.log"),
                         str(tmp_path / "none.json"))
    assert status != 0


def test_seed_comparison_needs_the_committed_seed(tmp_path):
    report, log = good_run()
    for seed, achieved in [("1", 95.0), ("2", 150.0)]:
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        report["fmax"]["$glbnet$core_clk"]["achieved"] = achieved
        (folder / "report.json").write_text(json.dumps(report))
        (folder / "nextpnr.log").write_text(log)
        (folder / "crossings.txt").write_text("crossing_check: passed\n")
        (folder / "resets.txt").write_text("reset_check: passed\n")
        (folder / "delays.txt").write_text("delay_check: passed\n")
    status, output = run("pnr_report.py", "--lpf", LPF, "--compare", str(tmp_path / "seed1"),
                         str(tmp_path / "seed2"))
    assert status == 1
    assert "committed seed FAILED, 1 of 1 other seeds met" in output


def write_seeds(tmp_path, achieved):
    report, log = good_run()
    for seed, value in achieved:
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        report["fmax"]["$glbnet$core_clk"]["achieved"] = value
        (folder / "report.json").write_text(json.dumps(report))
        (folder / "nextpnr.log").write_text(log)
        (folder / "crossings.txt").write_text("crossing_check: passed\n")
        (folder / "resets.txt").write_text("reset_check: passed\n")
        (folder / "delays.txt").write_text("delay_check: passed\n")
    return [str(tmp_path / f"seed{seed}") for seed, _ in achieved]


def test_seed_comparison_reports_a_bar_without_failing(tmp_path):
    folders = write_seeds(tmp_path, [("1", 110.0), ("2", 104.0), ("3", 120.0), ("4", 101.0)])
    status, output = run("pnr_report.py", "--lpf", LPF, "--compare", *folders, "--bar", "core_clk=105")
    assert status == 0
    assert "bar core_clk 105.0 MHz: reached on 2 of 4 seeds (1, 3)" in output


def test_seed_comparison_needs_enough_spread_seeds(tmp_path):
    folders = write_seeds(tmp_path, [("1", 110.0), ("2", 110.0), ("5", 99.0), ("6", 98.0), ("7", 110.0)])
    status, output = run("pnr_report.py", "--lpf", LPF, "--compare", *folders[:2],
                         "--spread", *folders[2:], "--spread-needed", "2")
    assert status == 1
    assert "spread seeds FAILED: 1 of 3 met, 2 needed" in output
    status, output = run("pnr_report.py", "--lpf", LPF, "--compare", *folders[:2],
                         "--spread", *folders[2:], "--spread-needed", "1")
    assert status == 0
    assert "spread seeds met: 1 of 3 met, 1 needed" in output


def test_seed_comparison_fails_a_missing_spread_seed(tmp_path):
    folders = write_seeds(tmp_path, [("1", 110.0), ("2", 110.0), ("5", 110.0)])
    status, output = run("pnr_report.py", "--lpf", LPF, "--compare", *folders[:2],
                         "--spread", folders[2], str(tmp_path / "seed6"), "--spread-needed", "2")
    assert status == 1
    assert "spread seeds FAILED: 1 of 2 met, 2 needed" in output


# SYNTHESIS REPORT
def test_synth_report_fails_an_empty_netlist(tmp_path):
    path = tmp_path / "utilization.json"
    path.write_text(json.dumps({"design": {"num_cells_by_type": {}}}))
    status, output = run("synth_report.py", str(path))
    assert status == 1


def test_synth_report_fails_too_many_multipliers(tmp_path):
    path = tmp_path / "utilization.json"
    path.write_text(json.dumps({"design": {"num_cells_by_type": {"LUT4": 10, "MULT18X18D": 157}}}))
    status, output = run("synth_report.py", str(path))
    assert status == 1
    assert "MULT18 use 157" in output


# PIN CHECK
def test_pin_check_passes_the_constraint_file():
    status, output = run("pin_check.py", LPF, "--top", os.path.join(ROOT, "rtl", "top", "chbuf_top.sv"))
    assert status == 0, output


def test_pin_check_fails_an_unparsed_line(tmp_path):
    path = tmp_path / "bad.lpf"
    path.write_text(open(LPF).read() + "LOCATE COMP spi_sck SITE A12;\n")
    status, output = run("pin_check.py", str(path))
    assert status == 1
    assert "unparsed LOCATE" in output


def test_pin_check_fails_a_missing_database(tmp_path):
    status, output = run("pin_check.py", LPF, "--database", str(tmp_path))
    assert status != 0


@pytest.mark.parametrize("port", ["ol_data[3]", "pl_data[0]", "alarm_fault"])
def test_pin_check_fails_an_unlocated_port(tmp_path, port):
    path = tmp_path / "bad.lpf"
    lines = [line for line in open(LPF) if not line.startswith(f'LOCATE COMP "{port}"')]
    path.write_text("".join(lines))
    status, output = run("pin_check.py", str(path))
    assert status == 1
    assert f"{port}: not located" in output


def plan_copy(tmp_path, old, new):
    text = open(os.path.join(ROOT, "doc", "pins.rst")).read()
    assert old in text
    path = tmp_path / "pins.rst"
    path.write_text(text.replace(old, new, 1))
    return str(path)


PL_DATA_3 = "``pl_data[3]``      D2    E1          C    7     left   LVDS"


def test_pin_check_fails_an_unparsed_plan_row(tmp_path):
    plan = plan_copy(tmp_path, PL_DATA_3, "``pl_data[3]``      D2    E1          C    seven left   LVDS")
    status, output = run("pin_check.py", LPF, "--plan", plan)
    assert status == 1
    assert "unparsed Ports row: ``pl_data[3]``" in output


def test_pin_check_fails_a_missing_plan(tmp_path):
    status, output = run("pin_check.py", LPF, "--plan", str(tmp_path / "pins.rst"))
    assert status == 1
    assert "pin and bank plan not found" in output


def test_pin_check_fails_a_port_missing_from_the_table(tmp_path):
    plan = plan_copy(tmp_path, PL_DATA_3 + "\n", "")
    status, output = run("pin_check.py", LPF, "--plan", plan)
    assert status == 1
    assert "pl_data[3]: in a plan group but not in the Ports table" in output


def test_pin_check_fails_a_table_port_missing_from_the_constraints(tmp_path):
    plan = plan_copy(tmp_path, PL_DATA_3, PL_DATA_3 + "\n``pl_data[10]``     A3    B3          C    7     left   LVDS")
    status, output = run("pin_check.py", LPF, "--plan", plan)
    assert status == 1
    assert "pl_data[10]: in the Ports table but in no plan group" in output


def test_pin_check_fails_a_table_row_against_the_database(tmp_path):
    plan = plan_copy(tmp_path, PL_DATA_3, "``pl_data[3]``      D2    E2          C    7     left   LVDS")
    status, output = run("pin_check.py", LPF, "--plan", plan)
    assert status == 1
    assert "Ports table, pl_data[3]: ball D2 has complement E1 in the database, the table gives E2" in output
    assert "pl_data[3]: complement E1, planned E2" in output


def test_pin_check_fails_an_open_table(tmp_path):
    text = open(os.path.join(ROOT, "doc", "pins.rst")).read()
    start = text.index("``alarm_link``")
    path = tmp_path / "pins.rst"
    path.write_text(text[:start])
    status, output = run("pin_check.py", LPF, "--plan", str(path))
    assert status == 1
    assert "Ports table is not closed" in output


def test_pin_check_fails_a_block_line(tmp_path):
    path = tmp_path / "bad.lpf"
    path.write_text("BLOCK RESETPATHS;\n" + open(LPF).read())
    status, output = run("pin_check.py", str(path))
    assert status == 1
    assert "BLOCK has no effect in nextpnr: BLOCK RESETPATHS" in output


# PATH CENSUS
CENSUS_CELLS = [("clock", "DCCA"), ("start", "TRELLIS_FF"), ("lut_a", "TRELLIS_COMB"), ("lut_b", "TRELLIS_COMB"),
                ("end", "TRELLIS_FF"), ("near", "TRELLIS_FF")]
CENSUS_NETS = [("$glbnet$core_clk", "clock", "CLKO", cell, "CLK", 0) for cell in ["start", "end", "near"]] + [
    ("q", "start", "Q", "lut_a", "A", 3000), ("a", "lut_a", "F", "lut_b", "B", 4000),
    ("b", "lut_b", "F", "end", "DI", 2000), ("q", "start", "Q", "near", "DI", 500)]


def write_dump(path, cells, nets):
    import gzip
    with gzip.open(path, "wt") as dump:
        for name, kind in cells:
            dump.write(f"C\t{name}\t{kind}\t1\t1\n")
        for net in nets:
            dump.write("N\t" + "\t".join(str(field) for field in net) + "\n")


def test_census_ranks_endpoints(tmp_path):
    path = tmp_path / "dump.tsv.gz"
    write_dump(path, CENSUS_CELLS, CENSUS_NETS)
    status, output = run("path_census.py", str(path), "--paths", "1")
    assert status == 0, output
    assert "2 endpoints, 1 within 1.00 ns of the period, worst estimate 9.76 ns" in output
    assert "path to end.DI, 9.76 ns" in output


def test_census_names_source_lines_from_the_netlist(tmp_path):
    import json
    path = tmp_path / "dump.tsv.gz"
    write_dump(path, CENSUS_CELLS, CENSUS_NETS)
    netlist = tmp_path / "netlist.json"
    cells = {"start": {"attributes": {"src": "rtl/a.sv:12.3-14.7|/usr/share/yosys/cells_map.v:5.1"}},
             "end": {"attributes": {"src": "rtl/b.sv:40.5"}}}
    netlist.write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    status, output = run("path_census.py", str(path), "--netlist", str(netlist), "--paths", "1")
    assert status == 0, output
    assert "from rtl/a.sv:12 to rtl/b.sv:40" in output


def test_census_fails_on_a_netlist_without_cells(tmp_path):
    import json
    path = tmp_path / "dump.tsv.gz"
    write_dump(path, CENSUS_CELLS, CENSUS_NETS)
    netlist = tmp_path / "netlist.json"
    netlist.write_text(json.dumps({"modules": {"top": {"cells": {}}}}))
    status, output = run("path_census.py", str(path), "--netlist", str(netlist))
    assert status == 1
    assert "no cells in netlist" in output


def test_census_times_a_multiplier_without_registers(tmp_path):
    import gzip
    path = tmp_path / "dump.tsv.gz"
    cells = [("clock", "DCCA"), ("start", "TRELLIS_FF"), ("product", "MULT18X18D"), ("end", "TRELLIS_FF")]
    nets = [("$glbnet$core_clk", "clock", "CLKO", cell, "CLK", 0) for cell in ["start", "end"]] + [
        ("a", "start", "Q", "product", "A0", 1000), ("p", "product", "P0", "end", "DI", 1000)]
    write_dump(path, cells, nets)
    with gzip.open(path, "at") as dump:
        dump.write("P\tproduct\tNONE\tNONE\tNONE\tNONE\n")
    status, output = run("path_census.py", str(path), "--paths", "1")
    assert status == 0, output
    assert "1 endpoints, 0 within 1.00 ns of the period, worst estimate 5.47 ns" in output


def test_census_fails_on_a_loop(tmp_path):
    path = tmp_path / "dump.tsv.gz"
    write_dump(path, CENSUS_CELLS, CENSUS_NETS + [("loop", "lut_b", "F", "lut_a", "B", 100)])
    status, output = run("path_census.py", str(path))
    assert status == 1
    assert "never became ready" in output


def test_census_fails_on_an_unparsed_line(tmp_path):
    import gzip
    path = tmp_path / "dump.tsv.gz"
    write_dump(path, CENSUS_CELLS, CENSUS_NETS)
    with gzip.open(path, "at") as dump:
        dump.write("N\tq\tstart\tQ\n")
    status, output = run("path_census.py", str(path))
    assert status == 1
    assert "unparsed dump line" in output


def test_census_fails_without_the_clock(tmp_path):
    path = tmp_path / "dump.tsv.gz"
    write_dump(path, CENSUS_CELLS, CENSUS_NETS)
    status, output = run("path_census.py", str(path), "--clock", "tx_clk")
    assert status == 1
    assert "no sequential cell" in output


# The second stage of a synchronizer, named by synthesis after its data
# input, starts the worst path through two LUTs. The first stage drives only
# the second.
def synchronizer_dump(path, second, output, end_cell="u_core_engine.u_out.report_num_TRELLIS_FF_Q_9", end_used=True):
    first = "u_tx_link.core_side.sync.meta_TRELLIS_FF_Q"
    cells = [("clock", "DCCA"), (first, "TRELLIS_FF"), (second, "TRELLIS_FF"), ("lut_a", "TRELLIS_COMB"),
             ("lut_b", "TRELLIS_COMB"), (end_cell, "TRELLIS_FF")]
    nets = [("$glbnet$core_clk", "clock", "CLKO", cell, "CLK", 0) for cell in (first, second, end_cell)] + [
        ("u_tx_link.core_side.sync.meta[1]", first, "Q", second, "M", 300),
        (output, second, "Q", "lut_a", "A", 2000), ("a", "lut_a", "F", "lut_b", "B", 3000),
        ("b", "lut_b", "F", end_cell, "CE", 4000)] + [("report_num[10]", end_cell, "Q", "lut_a", "C", 500)] * end_used
    write_dump(path, cells, nets)


@pytest.mark.parametrize("second, output, name", [
    ("u_tx_link.core_side.sync.meta_TRELLIS_FF_DI_1", "u_tx_link.core_side.want_sync",
     "u_tx_link.core_side.want_sync"),
    ("u_tx_link.core_side.sync.meta_TRELLIS_FF_DI_1", "u_tx_link.core_side.sync.meta_TRELLIS_FF_DI_1_Q[0]",
     "u_tx_link.core_side.sync.meta_TRELLIS_FF_DI_1_Q"),
    ("u_tx_link.core_side.want_sync_TRELLIS_FF_Q_1", "u_core_engine.hand_take_LUT4_Z_D[1]",
     "u_tx_link.core_side.want_sync")])
def test_census_names_a_flop_by_its_output(tmp_path, second, output, name):
    path = tmp_path / "dump.tsv.gz"
    synchronizer_dump(path, second, output)
    status, output = run("path_census.py", str(path), "--paths", "1")
    assert status == 0, output
    assert "worst estimate 9.76 ns" in output
    assert re.search(r"^ +9\.76 +2 +1 +9\.00  %s \(1,1\) -> report_num\.CE \(1,1\)$" % re.escape(name),
                     output, re.M), output
    assert "path to report_num[10].CE, 9.76 ns" in output
    assert "sync.meta (1,1) -> report_num" not in output and "sync.meta.Q" not in output


def test_census_names_an_unused_flop_by_its_cell(tmp_path):
    path = tmp_path / "dump.tsv.gz"
    synchronizer_dump(path, "u_tx_link.core_side.sync.meta_TRELLIS_FF_DI_1", "u_tx_link.core_side.want_sync",
                      "u_core_engine.u_out.report_num_TRELLIS_FF_DI", end_used=False)
    status, output = run("path_census.py", str(path), "--paths", "1")
    assert status == 0, output
    assert "path to u_core_engine.u_out.report_num_TRELLIS_FF_DI.CE, 9.76 ns" in output


# RELEASE TARGETS
STUB_NEXTPNR = r'''#!/usr/bin/env python3
import gzip, json, os, sys
args = sys.argv[1:]
if "--version" in args:
    print("nextpnr-ecp5 stub")
    sys.exit(0)
value = {args[i]: args[i + 1] for i in range(len(args) - 1) if args[i].startswith("--")}
seed = value["--seed"]
report = json.loads(os.environ["STUB_REPORT"])
if seed in os.environ.get("STUB_MISSED_SEEDS", "").split():
    report["fmax"]["$glbnet$core_clk"]["achieved"] = 95.0
open(value["--report"], "w").write(json.dumps(report))
open(value["--log"], "w").write(os.environ["STUB_LOG"])
open(value["--textcfg"], "w").write(".device LFE5U-85F\n")
open(os.environ["PLACEMENT_CSV"], "w").write("cell,type,x,y\na,TRELLIS_COMB,10,10\n")
with gzip.open(os.environ["STUB_DUMP"], "rb") as source, open(os.environ["TIMING_DUMP"], "wb") as dump:
    dump.write(gzip.compress(source.read()))
'''


def make_release(tmp_path, target, missed):
    report, log = good_run()
    stubs = tmp_path / "bin"
    stubs.mkdir()
    for name, text in [("nextpnr-ecp5", STUB_NEXTPNR), ("ecppack", "#!/bin/sh\ntouch \"$5\"\n")]:
        (stubs / name).write_text(text)
        (stubs / name).chmod(0o755)
    netlist = tmp_path / "netlist.json"
    with open(os.path.join(CAPTURE_CASES, "handshakes.json")) as handle:
        netlist.write_text(handle.read())
    dump = tmp_path / "dump.tsv.gz"
    write_crossing_dump(dump, *crossing_design(), extra=delay_lines(delay_design()))
    from test_reset_check import add_reset_design
    add_reset_design(netlist, dump)
    env = dict(os.environ, PATH=f"{stubs}:{os.environ['PATH']}", STUB_REPORT=json.dumps(report), STUB_DUMP=str(dump),
               STUB_LOG=log, STUB_MISSED_SEEDS=" ".join(missed))
    result = subprocess.run(["make", "--no-print-directory", "-C", ROOT, target, f"OUT={tmp_path / 'out'}",
                             f"PNR_JSON={netlist}", "RELEASE_SIMS=", "SEED=1", "RELEASE_SEEDS=2 3 4"],
                            capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("target", ["pnr-release", "release"])
@pytest.mark.parametrize("missed", [["1"], ["2", "3", "4"]])
def test_release_fails_when_seeds_miss(tmp_path, target, missed):
    status, output = make_release(tmp_path, target, missed)
    assert status != 0, output
    assert "FAILED" in output


def test_release_passes_the_committed_seed_and_one_other(tmp_path):
    status, output = make_release(tmp_path, "release", ["3", "4"])
    assert status == 0, output
    assert "committed seed met, 1 of 3 other seeds met" in output


# CONGESTION SUMMARY
def write_heatmap(prefix, iteration, grid, nets):
    with open(f"{prefix}_congestion_by_coordinate_{iteration}.csv", "w") as handle:
        handle.write("".join(",".join(str(count) for count in line) + ",\n" for line in grid))
    with open(f"{prefix}_congestion_by_net_{iteration}.csv", "w") as handle:
        handle.write("".join(f"{name},{count}\n" for name, count in nets))


def test_congestion_names_the_hottest_tile_and_unit(tmp_path):
    prefix = str(tmp_path / "router2")
    write_heatmap(prefix, 1, [[0, 0], [0, 9]], [("u_host_port.cfg_vector[3]", 9)])
    write_heatmap(prefix, 2, [[0, 0, 0], [0, 0, 0], [0, 0, 5]], [("u_host_port.cfg_vector[3]", 4),
                                                              ("u_core_engine.lane_g[0]_LUT4_Z", 1)])
    status, output = run("congestion.py", prefix)
    assert status == 0, output
    assert "iteration 2: 5 overused wires on 1 tiles, 2 nets" in output
    assert "    2,   2: 5" in output
    assert "u_host_port.cfg_vector" in output


def test_congestion_keeps_the_lane_index(tmp_path):
    prefix = str(tmp_path / "router2")
    write_heatmap(prefix, 1, [[0, 3]], [("g_lane[0].u_stats_select.sum[2]", 2),
                                       ("g_lane[1].u_stats_select.sum[2]_LUT4_Z", 1)])
    status, output = run("congestion.py", prefix)
    assert status == 0, output
    assert "g_lane[0].u_stats_select                   1    2" in output
    assert "g_lane[1].u_stats_select                   1    1" in output


def test_congestion_fails_an_unparsed_line(tmp_path):
    prefix = str(tmp_path / "router2")
    write_heatmap(prefix, 1, [[0, 1]], [("a", 1)])
    with open(f"{prefix}_congestion_by_coordinate_1.csv", "a") as handle:
        handle.write("0,x,\n")
    status, output = run("congestion.py", prefix)
    assert status != 0
    assert "is not a row of counts" in output


def test_congestion_fails_without_a_heatmap(tmp_path):
    status, output = run("congestion.py", str(tmp_path / "router2"))
    assert status != 0
    assert "no heatmap" in output

def test_seed_comparison_fails_a_seed_without_its_delay_check(tmp_path):
    report, log = good_run()
    for seed in ("1", "2"):
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        (folder / "report.json").write_text(json.dumps(report))
        (folder / "nextpnr.log").write_text(log)
        (folder / "crossings.txt").write_text("crossing_check: passed\n")
        (folder / "resets.txt").write_text("reset_check: passed\n")
    (tmp_path / "seed1" / "delays.txt").write_text("delay_check: passed\n")
    (tmp_path / "seed2" / "delays.txt").write_text("delay_check: FAILED with 1 problems\n")
    status, output = run("pnr_report.py", "--lpf", LPF, "--compare", str(tmp_path / "seed1"),
                         str(tmp_path / "seed2"))
    assert status == 1
    assert "delay check failed" in output
    assert "committed seed met, 0 of 1 other seeds met" in output


def test_seed_comparison_fails_every_seed_on_its_reset_check(tmp_path):
    folders = write_seeds(tmp_path, [(str(seed), 110.0) for seed in range(1, 9)])
    for folder in folders:
        with open(os.path.join(folder, "resets.txt"), "w") as handle:
            handle.write("copy of rst_core_local released in 10.40 ns, bound 10.00 ns\n"
                         "reset_check: FAILED with 1 problems\n")
    status, output = run("pnr_report.py", "--lpf", LPF, "--compare", *folders[:4],
                         "--spread", *folders[4:], "--spread-needed", "3", "--bar", "core_clk=105")
    assert status != 0
    assert "reset check failed" in output
    assert output.count("reset check failed") == 8
    assert "committed seed FAILED, 0 of 3 other seeds met" in output
    assert "spread seeds FAILED: 0 of 4 met, 3 needed" in output


def test_seed_comparison_fails_a_seed_without_its_reset_check(tmp_path):
    folders = write_seeds(tmp_path, [("1", 110.0), ("2", 110.0)])
    os.remove(os.path.join(folders[1], "resets.txt"))
    status, output = run("pnr_report.py", "--lpf", LPF, "--compare", *folders)
    assert status == 1
    assert "reset check" in output and "is missing" in output
    assert "committed seed met, 0 of 1 other seeds met" in output


# INPUT DELAY CHECK
# The 11 pilot lanes as nextpnr leaves them: the pad cell drives PADDI of the
# I/O register, which holds the delay code as a 32-bit string.
PILOT_LANES = [f"pl_data[{lane}]" for lane in range(10)] + ["pl_frame"]


def delay_design():
    return {lane: {"MODE": "IDDRXN", "DELAY.DEL_VALUE": format(11, "032b"), "DELAY.OUTDEL": "DISABLED"}
            for lane in PILOT_LANES}


def delay_lines(design):
    lines = []
    for lane, setting in design.items():
        pad, register = f"{lane}$tr_io", f"{lane}$tr_io$IOL"
        lines.append(f"C\t{pad}\tTRELLIS_IO\t0\t20\n")
        lines.append(f"C\t{register}\tIOLOGIC\t0\t20\n")
        lines.append(f"S\t{register}\t" + "\t".join(f"{key}={value}" for key, value in setting.items()) + "\n")
        lines.append(f"N\tg_lane.delayed\t{pad}\tO\t{register}\tPADDI\t0\n")
    return "".join(lines)


def check_delays(tmp_path, design, extra=""):
    import gzip
    path = tmp_path / "delay_dump.tsv.gz"
    with gzip.open(path, "wt") as dump:
        dump.write("C\tu_core\tTRELLIS_FF\t10\t10\n" + delay_lines(design) + extra)
    return run("delay_check.py", str(path))


def test_delay_check_passes_centred_lanes(tmp_path):
    status, output = check_delays(tmp_path, delay_design())
    assert status == 0, output
    assert output.splitlines()[-1] == "delay_check: passed"
    assert output.count(" met") == 11


@pytest.mark.parametrize("key, value, message", [
    ("DELAY.DEL_VALUE", "0000000", "delay code 0, ECLK_CENTERED is 11"),
    ("DELAY.DEL_VALUE", format(21, "032b"), "delay code 21, ECLK_CENTERED is 11"),
    ("DELAY.DEL_VALUE", "11", "'11' is not a delay code"),
    ("DELAY.DEL_VALUE", "NONE", "'NONE' is not a delay code"),
    ("DELAY.OUTDEL", "ENABLED", "DELAY.OUTDEL is ENABLED, expected DISABLED"),
    ("MODE", "IREG_OREG", "MODE is IREG_OREG, expected IDDRXN"),
])
def test_delay_check_fails_a_lane_off_its_setting(tmp_path, key, value, message):
    design = delay_design()
    design["pl_data[3]"][key] = value
    status, output = check_delays(tmp_path, design)
    assert status == 1
    assert f"pl_data[3] (pl_data[3]$tr_io$IOL): " in output and message in output
    assert output.splitlines()[-1] == "delay_check: FAILED with 1 problems"


def test_delay_check_fails_a_missing_lane(tmp_path):
    design = delay_design()
    del design["pl_frame"]
    status, output = check_delays(tmp_path, design)
    assert status == 1
    assert "pl_frame: 0 input cells found, expected 1" in output


def test_delay_check_fails_an_unparsed_line(tmp_path):
    status, output = check_delays(tmp_path, delay_design(), extra="X\tpl_data[0]\n")
    assert status == 1
    assert "line 46: X" in output


def test_delay_check_fails_without_a_dump(tmp_path):
    status, output = run("delay_check.py", str(tmp_path / "none.tsv.gz"))
    assert status == 1
    assert "cannot read" in output


# CROSSING CHECK
# A small design with one path for each crossing that the table expects, on
# the clock tree of the real one.
def crossing_design():
    cells = {"u_clock_reset.u_pll": "EHXPLLL", "pl_clk$tr_io": "TRELLIS_IO", "u_rx_link.edge_sync": "ECLKSYNCB",
             "u_rx_link.divider": "CLKDIVF", "u_tx_link.edge_data": "ECLKSYNCB", "u_tx_link.divider": "CLKDIVF"}
    nets = [("pl_clk$TRELLIS_IO_IN", "pl_clk$tr_io", "O", "u_rx_link.edge_sync", "ECLKI", 250),
            ("u_rx_link.rx_eclk", "u_rx_link.edge_sync", "ECLKO", "u_rx_link.divider", "CLKI", 0),
            ("rx_clk", "u_rx_link.divider", "CDIVX", "$gbuf$rx_clk", "CLKI", 150),
            ("pll_eclk", "u_clock_reset.u_pll", "CLKOP", "u_tx_link.edge_data", "ECLKI", 150),
            ("u_tx_link.eclk", "u_tx_link.edge_data", "ECLKO", "u_tx_link.divider", "CLKI", 0),
            ("tx_clk", "u_tx_link.divider", "CDIVX", "$gbuf$tx_clk", "CLKI", 150),
            ("core_clk", "u_clock_reset.u_pll", "CLKOS2", "$gbuf$core_clk", "CLKI", 0),
            ("reg_clk", "u_clock_reset.u_pll", "CLKOS3", "$gbuf$reg_clk", "CLKI", 0)]
    for clock in ["core_clk", "reg_clk", "rx_clk", "tx_clk"]:
        cells[f"$gbuf${clock}"] = "DCCA"

    # A flop is named by its output net, or by its cell where it drives nothing.
    def flop(name, clock, suffix="_ff"):
        cells[name + suffix] = "TRELLIS_FF"
        nets.append((f"$glbnet${clock}", f"$gbuf${clock}", "CLKO", name + suffix, "CLK", 0))
        return name + suffix

    def path(source, source_clock, target, target_clock, pin="M", delay=800):
        start = flop(source, source_clock) if source_clock else source
        nets.append((source, start, "O" if not source_clock else "Q", flop(target, target_clock, ""), pin, delay))

    for bit in range(4):
        path(f"u_rx_link.commit_gray[{bit}]", "rx_clk", f"u_rx_link.commit_sync.meta[{bit}]", "core_clk")
        path(f"u_rx_link.release_gray[{bit}]", "core_clk", f"u_rx_link.release_sync.meta[{bit}]", "rx_clk")
        path(f"u_tx_link.commit_gray[{bit}]", "core_clk", f"u_tx_link.commit_sync.meta[{bit}]", "tx_clk")
        path(f"u_tx_link.sent_gray[{bit}]", "tx_clk", f"u_tx_link.sent_sync.meta[{bit}]", "core_clk")
    cells["u_rx_link.header_word.0.0$DPRAM_COMB0"] = "TRELLIS_COMB"
    nets += [("$glbnet$rx_clk", "$gbuf$rx_clk", "CLKO", "u_rx_link.header_word.0.0$DPRAM_COMB0", "WCK", 0),
             ("u_rx_link.header_word.0.0", "u_rx_link.header_word.0.0$DPRAM_COMB0", "F",
              flop("u_rx_link.bf_hdr_word[0]", "core_clk"), "DI", 600)]
    path("u_tx_link.header_word[0][0]", "core_clk", "u_tx_link.header_half[0][0]", "tx_clk")
    path("u_rx_link.core_flush", "core_clk", "u_rx_link.rx_side.sync.meta", "rx_clk")
    path("u_rx_link.activity", "rx_clk", "u_rx_link.status_sync.meta[0]", "core_clk")
    path("u_rx_link.realign_hold", "core_clk", "u_rx_link.realign_crossing.meta", "rx_clk")
    nets += [("u_rx_link.eclk_stop", flop("u_rx_link.eclk_stop", "core_clk"), "Q", "u_rx_link.edge_sync", "STOP", 700),
             ("u_rx_link.divider_reset", flop("u_rx_link.divider_reset", "core_clk"), "Q", "u_rx_link.divider",
              "RST", 1400),
             ("u_tx_link.eclk_stop", flop("u_tx_link.eclk_stop", "core_clk"), "Q", "u_tx_link.edge_data", "STOP", 900),
             ("u_tx_link.divider_reset", flop("u_tx_link.divider_reset", "core_clk"), "Q", "u_tx_link.divider",
              "RST", 1100)]
    path("u_host_port.u_cfg_xfer.req", "reg_clk", "u_host_port.u_cfg_xfer.u_req_sync.meta", "core_clk")
    path("u_host_port.cfg_far[0]", "reg_clk", "cfg_g[0]", "core_clk")
    path("u_host_port.u_cmd_xfer.req", "reg_clk", "u_host_port.u_cmd_xfer.u_req_sync.meta", "core_clk")
    path("u_host_port.cmd_far[0]", "reg_clk", "cal_wr_addr[0]", "core_clk")
    path("u_host_port.u_cmd_xfer.rsp_hold[0]", "core_clk", "u_host_port.cmd_response[0]", "reg_clk")
    path("u_host_port.u_rx_snap.u_handshake.req", "reg_clk", "u_host_port.u_rx_snap.u_handshake.u_req_sync.meta",
         "rx_clk")
    for unit, clock in [("core", "core_clk"), ("rx", "rx_clk"), ("tx", "tx_clk")]:
        path(f"u_host_port.u_{unit}_snap.u_handshake.rsp_hold[0]", clock, f"u_host_port.{unit}_snap[0]", "reg_clk")
    for pad, target, clock in [("spi_sck", "u_host_port.u_spi.sck_sync[0]", "reg_clk"),
                               ("frame_pulse", "u_host_port.frame_sync[0]", "core_clk"),
                               ("reset_n", "u_clock_reset.core_sync[0]", "core_clk")]:
        cells[pad + "$tr_io"] = "TRELLIS_IO"
        path(pad + "$tr_io", None, target, clock, "LSR" if pad == "reset_n" else "M", 3000)
    path("u_core_engine.count", "core_clk", "u_core_engine.count_next", "core_clk", "DI", 900)
    path("u_host_port.ctrl_rst_rx", "reg_clk", "u_host_port.u_rx_reset.chain[0]", "rx_clk", "LSR", 2000)

    path("u_clock_reset.rst_core_sync", "core_clk", "u_host_port.u_reset_status.meta[1]", "reg_clk")
    return cells, nets


def write_crossing_dump(path, cells, nets, extra=""):
    import gzip
    with gzip.open(path, "wt") as dump:
        for name, kind in cells.items():
            dump.write(f"C\t{name}\t{kind}\t1\t1\n")
        for net in nets:
            dump.write("N\t" + "\t".join(str(field) for field in net) + "\n")
        dump.write(extra)


def check_crossings(tmp_path, cells, nets, extra=""):
    path = tmp_path / "crossing_dump.tsv.gz"
    write_crossing_dump(path, cells, nets, extra)
    return run("crossing_check.py", str(path))


def test_crossing_check_passes_a_listed_design(tmp_path):
    status, output = check_crossings(tmp_path, *crossing_design())
    assert status == 0, output
    assert output.splitlines()[-1] == "crossing_check: passed"


def test_crossing_check_fails_an_unlisted_endpoint(tmp_path):
    cells, nets = crossing_design()
    cells["u_rx_link.word_count_ff"] = cells["u_core_engine.word_count_ff"] = "TRELLIS_FF"
    nets += [("$glbnet$rx_clk", "$gbuf$rx_clk", "CLKO", "u_rx_link.word_count_ff", "CLK", 0),
             ("$glbnet$core_clk", "$gbuf$core_clk", "CLKO", "u_core_engine.word_count_ff", "CLK", 0),
             ("u_rx_link.word_count", "u_rx_link.word_count_ff", "Q", "u_core_engine.word_count_ff", "DI", 900)]
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 1
    assert "rx_clk -> core_clk  u_core_engine.word_count_ff.DI <- u_rx_link.word_count.Q" in output, output
    assert "1 cross-clock endpoints match no crossing" in output


def renamed_command_flop(cells, nets, cell):
    """The command word flop drives a net that the LUT mapper named."""
    for index, net in enumerate(nets):
        if net[1] == "u_host_port.cmd_far[0]_ff":
            nets[index] = ("u_cal_store.swap_LUT4_Z_C[0]", cell) + net[2:]
        elif net[3] == "u_host_port.cmd_far[0]_ff":
            nets[index] = net[:3] + (cell,) + net[4:]
    cells[cell] = cells.pop("u_host_port.cmd_far[0]_ff")


def test_crossing_check_names_a_flop_by_its_cell_when_its_net_was_renamed(tmp_path):
    cells, nets = crossing_design()
    renamed_command_flop(cells, nets, "u_host_port.cmd_far_TRELLIS_FF_Q_28")
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 0, output


def test_crossing_check_does_not_name_a_flop_by_its_d_net(tmp_path):
    cells, nets = crossing_design()
    renamed_command_flop(cells, nets, "u_host_port.cmd_far_TRELLIS_FF_DI")
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 1
    assert "cal_wr_addr[0].M <- u_cal_store.swap_LUT4_Z_C[0].Q" in output, output


def test_crossing_check_fails_a_gray_bit_over_its_bound(tmp_path):
    cells, nets = crossing_design()
    nets = [net[:5] + (6500,) if net[0] == "u_rx_link.commit_gray[2]" else net for net in nets]
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 1
    assert "crossing 'block FIFO commit pointer' misses its bound of 6.67 ns" in output


def lut_ram_counter(cells, nets, loop_port):
    # A LUT RAM counter reads its word, adds one and writes it back. The
    # write passes the RAMW slice into the write port of the RAM's LUT.
    ram = "g_lane[0].u_stats_select.count_mem.0.0"
    cells[ram + "$DPRAM_COMB0"] = cells[ram + "_inc"] = "TRELLIS_COMB"
    cells[ram + "$RAMW_SLICE"] = "TRELLIS_RAMW"
    nets += [("$glbnet$core_clk", "$gbuf$core_clk", "CLKO", ram + "$DPRAM_COMB0", "WCK", 0),
             ("count_now[0]", ram + "$DPRAM_COMB0", "F", ram + "_inc", "A", 300),
             ("count_di[0]", ram + "_inc", "F", ram + "$RAMW_SLICE", "D0", 300),
             ("count_wdo[0]", ram + "$RAMW_SLICE", "WDO0", ram + "$DPRAM_COMB0", loop_port, 0)]


def test_crossing_check_passes_a_lut_ram_that_writes_back_its_read(tmp_path):
    cells, nets = crossing_design()
    lut_ram_counter(cells, nets, "WD0")
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 0, output


def test_crossing_check_fails_a_combinational_loop(tmp_path):
    cells, nets = crossing_design()
    lut_ram_counter(cells, nets, "A")
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 1
    assert "combinational cells never became ready" in output


def test_crossing_check_fails_an_unparsed_line(tmp_path):
    status, output = check_crossings(tmp_path, *crossing_design(), extra="N\tnet\tonly\tfour\n")
    assert status == 1
    assert "unparsed dump line" in output


def test_crossing_check_fails_a_row_without_paths(tmp_path):
    cells, nets = crossing_design()
    nets = [net for net in nets if net[0] != "frame_pulse$tr_io"]
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 1
    assert "crossing 'frame_pulse to core_clk' has no paths" in output


def test_crossing_check_fails_an_unknown_clock(tmp_path):
    cells, nets = crossing_design()
    cells["gated_ff"] = "TRELLIS_FF"
    nets.append(("gated_clock", "u_rx_link.activity_ff", "Q", "gated_ff", "CLK", 300))
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 1
    assert "which no clock table entry names" in output


def test_crossing_rows_match_the_clock_plan():
    sys.path.insert(0, FLOW)
    import crossing_check
    with open(os.path.join(ROOT, "doc", "clocks.rst")) as handle:
        text = handle.read()
    lines = text.split("\nCrossings\n---------\n")[1].splitlines()
    rules = [number for number, line in enumerate(lines) if line.startswith("=")][:3]
    assert len(rules) == 3, "the crossings table needs a header and closing rule"
    width = len(lines[rules[0]].split()[0])
    names = [line[:width].strip() for line in lines[rules[1] + 1:rules[2]] if line[:width].strip()]
    assert names == [row.name for row in crossing_check.ROWS]


def test_crossing_check_fails_an_unsynchronized_reset_release(tmp_path):
    cells, nets = crossing_design()
    cells["u_host_port.ctrl_stop_ff"] = cells["u_core_engine.state"] = "TRELLIS_FF"
    nets += [("$glbnet$reg_clk", "$gbuf$reg_clk", "CLKO", "u_host_port.ctrl_stop_ff", "CLK", 0),
             ("$glbnet$core_clk", "$gbuf$core_clk", "CLKO", "u_core_engine.state", "CLK", 0),
             ("u_host_port.ctrl_stop", "u_host_port.ctrl_stop_ff", "Q", "u_core_engine.state", "LSR", 900)]
    status, output = check_crossings(tmp_path, cells, nets)
    assert status == 1
    assert "reg_clk -> core_clk  u_core_engine.state.LSR <- u_host_port.ctrl_stop.Q" in output


@pytest.mark.parametrize("unit, name", [("rx", "receive relock controls"), ("tx", "transmit start sequence")])
def test_sequence_bound_follows_the_step_length(unit, name):
    sys.path.insert(0, FLOW)
    import crossing_check
    with open(os.path.join(ROOT, "rtl", unit, f"{unit}_link.sv")) as handle:
        step = int(re.search(r"STEP_CYCLES\s*=\s*(\d+)", handle.read()).group(1))
    row = next(row for row in crossing_check.ROWS if row.name == name)
    assert row.bound == (("core_clk", step),)


def test_seed_comparison_needs_the_crossing_check(tmp_path):
    report, log = good_run()
    for seed, verdict in [("1", "crossing_check: passed"), ("2", "crossing_check: FAILED with 1 problems")]:
        folder = tmp_path / f"seed{seed}"
        folder.mkdir()
        (folder / "report.json").write_text(json.dumps(report))
        (folder / "nextpnr.log").write_text(log)
        (folder / "crossings.txt").write_text(verdict + "\n")
        (folder / "resets.txt").write_text("reset_check: passed\n")
        (folder / "delays.txt").write_text("delay_check: passed\n")
    status, output = run("pnr_report.py", "--lpf", LPF, "--compare", str(tmp_path / "seed1"),
                         str(tmp_path / "seed2"))
    assert status == 1
    assert "crossing check failed" in output
    assert "committed seed met, 0 of 1 other seeds met" in output


def test_timing_dump_writes_what_the_crossing_check_reads(tmp_path):
    from types import SimpleNamespace as Item
    sys.path.insert(0, FLOW)
    import crossing_check
    width = format(36, "032b")
    ram = Item(name="ram", type="DP16KD", bel=None, params={"DATA_WIDTH_A": width, "DATA_WIDTH_B": width})
    flop = Item(name="flop", type="TRELLIS_FF", bel=None, params={"SRMODE": "ASYNC"})
    net = Item(driver=Item(cell=flop, port="Q"), users=[Item(cell=ram, port="DIB0")])
    ctx = Item(cells=[("ram", ram), ("flop", flop)], nets=[("q", net)],
               getBelLocation=None, getNetinfoRouteDelay=lambda net, user: 700)
    path = tmp_path / "dump.tsv.gz"
    os.environ["TIMING_DUMP"] = str(path)
    try:
        with open(os.path.join(FLOW, "timing_dump.py")) as handle:
            exec(handle.read(), {"ctx": ctx})
    finally:
        del os.environ["TIMING_DUMP"]
    cells, settings, arcs, unparsed = crossing_check.load(str(path))
    assert unparsed == []
    assert crossing_check.number(settings["ram"]["DATA_WIDTH_A"]) == 36
    assert settings["flop"]["SRMODE"] == "ASYNC" and settings["flop"]["CLKMUX"] == "NONE"
    assert arcs == [("flop", "Q", "ram", "DIB0", 700, "q")]


@pytest.mark.parametrize("width, unlisted", [(36, 0), (18, 2), (None, 0)])
def test_crossing_check_takes_block_ram_sides_from_the_width(tmp_path, width, unlisted):
    cells, nets = crossing_design()
    cells.update({"ram": "DP16KD", "u_rx_link.port_data_ff": "TRELLIS_FF", "u_rx_link.bf_rd_data": "TRELLIS_FF"})
    nets += [("$glbnet$rx_clk", "$gbuf$rx_clk", "CLKO", "ram", "CLKA", 0),
             ("$glbnet$core_clk", "$gbuf$core_clk", "CLKO", "ram", "CLKB", 0),
             ("$glbnet$rx_clk", "$gbuf$rx_clk", "CLKO", "u_rx_link.port_data_ff", "CLK", 0),
             ("$glbnet$core_clk", "$gbuf$core_clk", "CLKO", "u_rx_link.bf_rd_data", "CLK", 0),
             ("u_rx_link.port_data", "u_rx_link.port_data_ff", "Q", "ram", "DIB0", 900),
             ("u_rx_link.ram_data", "ram", "DOA0", "u_rx_link.bf_rd_data", "DI", 900)]
    extra = "" if width is None else f"S\tram\tDATA_WIDTH_A={width:032b}\tDATA_WIDTH_B={width:032b}\n"
    status, output = check_crossings(tmp_path, cells, nets, extra)
    if unlisted:
        assert status == 1
        assert f"{unlisted} cross-clock endpoints match no crossing" in output
    else:
        assert status == 0, output


# CAPTURE ENABLES
# The handshake case holds every held word of the host port as synthesis
# maps it. Each bad case changes one cell of it.
CAPTURE_CASES = os.path.join(ROOT, "tests", "cases", "crossing_check")


def capture_case(name="handshakes.json"):
    with open(os.path.join(CAPTURE_CASES, name)) as handle:
        return json.load(handle)


def check_enables(tmp_path, netlist, *dump):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist))
    return run("crossing_check.py", *dump, "--netlist", str(path))


def flop_of(netlist, name, bit=0):
    module = netlist["modules"]["chbuf_top"]
    output = module["netnames"][name]["bits"][bit]
    return next(cell for cell in module["cells"].values()
                if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"] == [output])


def bit_of(netlist, name, bit=0):
    return netlist["modules"]["chbuf_top"]["netnames"][name]["bits"][bit]


def test_capture_enables_pass_the_handshake_case(tmp_path):
    status, output = check_enables(tmp_path, capture_case())
    assert status == 0, output
    for name, sources, captures in [("configuration word", 4, 4), ("command word", 4, 4), ("command response", 3, 3),
                                    ("core snapshot", 4, 4), ("receive snapshot", 4, 4), ("transmit snapshot", 4, 4)]:
        assert re.search(r"^%s +%d +%d .* met$" % (name, sources, captures), output, re.M), name
    assert re.search(r"^block FIFO header words .* not traced$", output, re.M)
    assert "u_host_port.u_cmd_xfer.u_req_sync, second stage" in output
    assert "u_host_port.u_tx_snap.u_handshake.g_hold[0].taking" in output
    assert output.splitlines()[-1] == "crossing_check: passed"


def test_capture_enables_fail_an_enable_from_the_wrong_request(tmp_path):
    status, output = check_enables(tmp_path, capture_case("wrong_enable.json"))
    assert status == 1
    assert ("u_host_port.cal_wr_addr[0] takes 'command word' while the synchronized level can be low, its enable"
            " comes from rst_core, u_host_port.u_cfg_xfer.req_far, u_host_port.u_cmd_xfer.req_last") in output
    assert "crossing_check: FAILED with 1 problems" in output


def test_capture_cases_match_their_generator():
    import importlib.util
    spec = importlib.util.spec_from_file_location("generate", os.path.join(CAPTURE_CASES, "generate.py"))
    generate = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generate)
    for name, wrong in [("handshakes.json", False), ("wrong_enable.json", True)]:
        with open(os.path.join(CAPTURE_CASES, name)) as handle:
            assert handle.read() == generate.design(wrong).text(), name


def test_capture_enable_from_the_first_stage_fails(tmp_path):
    netlist = capture_case()
    flop_of(netlist, "u_host_port.cfg_core", 2)["connections"]["CE"] = [
        bit_of(netlist, "u_host_port.u_cfg_xfer.u_req_sync.meta")]
    status, output = check_enables(tmp_path, netlist)
    assert status == 1
    assert "u_host_port.cfg_core[2] takes 'configuration word' while the synchronized level can be low" in output


def test_capture_without_an_enable_fails(tmp_path):
    netlist = capture_case()
    flop = flop_of(netlist, "u_host_port.u_rx_snap.u_handshake.response", 1)
    flop["parameters"]["CEMUX"] = "1 "
    del flop["connections"]["CE"]
    status, output = check_enables(tmp_path, netlist)
    assert status == 1
    assert "u_host_port.u_rx_snap.u_handshake.response[1] takes 'receive snapshot'" in output


def test_capture_guard_set_on_reset_fails(tmp_path):
    netlist = capture_case()
    flop_of(netlist, "u_host_port.u_cmd_xfer.g_hold[0].taking")["parameters"]["REGSET"] = "SET"
    status, output = check_enables(tmp_path, netlist)
    assert status == 1
    assert "crossing_check: FAILED with 3 problems" in output
    assert "u_host_port.u_cmd_xfer.response[0] takes 'command response'" in output


def test_capture_enable_with_an_undefined_input_fails(tmp_path):
    netlist = capture_case()
    lut = next(cell for cell in netlist["modules"]["chbuf_top"]["cells"].values() if cell["type"] == "LUT4"
               and cell["connections"]["Z"] == flop_of(netlist, "u_host_port.cal_wr_addr", 1)["connections"]["CE"])
    lut["connections"]["D"] = ["x"]
    status, output = check_enables(tmp_path, netlist)
    assert status == 1
    assert ("the enable of u_host_port.cal_wr_addr[1] for 'command word' cannot be traced: logic before"
            in output)


# The copy flop has its data, reset and own output besides the enable, so 16
# spare inputs make 20 in all
@pytest.mark.parametrize("spares, inputs", [(16, 20), (17, 21)])
def test_capture_enable_over_the_input_limit_fails(tmp_path, spares, inputs):
    import importlib.util
    spec = importlib.util.spec_from_file_location("generate", os.path.join(CAPTURE_CASES, "generate.py"))
    generate = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generate)
    design = generate.design()
    enable = design.netnames["u_host_port.g_cfg_slice[0].load"]["bits"][0]
    for index in range(spares):
        spare = design.register("u_host_port.spare[%d]" % index, "core_clk")
        enable = design.lut(lambda first, second: first and second, enable, spare)
    netlist = json.loads(design.text())
    flop_of(netlist, "u_host_port.cfg_core", 3)["connections"]["CE"] = [enable]
    status, output = check_enables(tmp_path, netlist)
    if inputs <= 20:
        assert status == 0, output
    else:
        assert status == 1
        assert "cfg_core[3] for 'configuration word' cannot be traced: 21 inputs, more than the 20" in output


def test_held_word_into_a_block_ram_fails(tmp_path):
    netlist = capture_case()
    netlist["modules"]["chbuf_top"]["cells"]["u_core_engine.bank"] = {
        "type": "DP16KD", "parameters": {}, "attributes": {},
        "port_directions": {"CLKA": "input", "DIA0": "input"},
        "connections": {"CLKA": [bit_of(netlist, "core_clk")],
                        "DIA0": [bit_of(netlist, "u_host_port.u_cmd_xfer.req_hold", 0)]}}
    status, output = check_enables(tmp_path, netlist)
    assert status == 1
    assert "'command word' reaches u_core_engine.bank (DP16KD), whose enable the check cannot trace" in output


def test_capture_enables_fail_without_the_synchronizer(tmp_path):
    netlist = capture_case()
    names = netlist["modules"]["chbuf_top"]["netnames"]
    names["u_host_port.u_cmd_xfer.u_req_sync.stage"] = names.pop("u_host_port.u_cmd_xfer.u_req_sync.meta")
    status, output = check_enables(tmp_path, netlist)
    assert status == 1
    assert "'command word' has no synchronizer" in output


def test_capture_enables_fail_without_a_netlist(tmp_path):
    status, output = run("crossing_check.py", "--netlist", str(tmp_path / "none.json"))
    assert status == 1
    assert "cannot read netlist" in output


def test_crossing_check_reads_the_dump_and_the_netlist_together(tmp_path):
    dump = tmp_path / "crossing_dump.tsv.gz"
    write_crossing_dump(dump, *crossing_design())
    status, output = check_enables(tmp_path, capture_case(), str(dump))
    assert status == 0, output
    assert "held word" in output
    status, output = check_enables(tmp_path, capture_case("wrong_enable.json"), str(dump))
    assert status == 1
    assert "crossing_check: FAILED with 1 problems" in output


# FIRST STAGES
# The synchronizer case gives every row a path and every synchronizer both
# stages, named as nextpnr keeps them. Each bad case adds one load.
def dump_case(name="synchronizers.tsv"):
    with open(os.path.join(CAPTURE_CASES, name)) as handle:
        return handle.read()


def check_dump_text(tmp_path, text, *netlist):
    path = tmp_path / "dump.tsv"
    path.write_text(text)
    return run("crossing_check.py", str(path), *netlist)


def added_flop(name, clock):
    return f"C\t{name}\tTRELLIS_FF\t1\t1\nN\t$glbnet${clock}\t$gbuf${clock}\tCLKO\t{name}\tCLK\t0\n"


def test_dump_cases_match_their_generator():
    import importlib.util
    spec = importlib.util.spec_from_file_location("generate_dump", os.path.join(CAPTURE_CASES, "generate_dump.py"))
    generate = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generate)
    for name, extra_load in [("synchronizers.tsv", False), ("first_stage_load.tsv", True)]:
        assert dump_case(name) == generate.design(extra_load).text(), name


def test_first_stages_pass_the_synchronizer_case(tmp_path):
    status, output = check_dump_text(tmp_path, dump_case())
    assert status == 0, output
    for name, stages, logic in [("FIFO flush handshakes", 6, 0), ("block FIFO commit pointer", 4, 0),
                                ("reset_n and PLL lock release", 2, 1), ("domain reset request release", 1, 0),
                                ("SPI pins to reg_clk", 1, 0)]:
        assert re.search(r"^%s +%d +%d  met$" % (name, stages, logic), output, re.M), name
    assert ("u_clock_reset.reg_sync_TRELLIS_FF_Q_DI_LUT4_Z_D[1] reaches its second stage through "
            "u_clock_reset.reg_sync_TRELLIS_FF_Q_DI_LUT4_Z") in output


def test_first_stage_with_a_second_load_fails(tmp_path):
    status, output = check_dump_text(tmp_path, dump_case("first_stage_load.tsv"))
    assert status == 1
    assert ("first stage u_tx_link.core_side.sync.meta[1] of 'FIFO flush handshakes' drives "
            "u_core_engine.u_out.report_fire_LUT4_Z_D_LUT4_C.B besides its second stage "
            "u_tx_link.core_side.sync.meta_TRELLIS_FF_DI_1_Q[0]") in output
    assert re.search(r"^FIFO flush handshakes +6 +0  FAILED$", output, re.M)
    assert "crossing_check: FAILED with 1 problems" in output


def test_first_stage_with_two_second_stages_fails(tmp_path):
    copy = "u_rx_link.commit_sync.meta_copy"
    text = dump_case() + added_flop(copy, "core_clk") + (
        f"N\tu_rx_link.commit_sync.meta[2]\tu_rx_link.commit_sync.meta_TRELLIS_FF_Q_2\tQ\t{copy}\tM\t300\n")
    status, output = check_dump_text(tmp_path, text)
    assert status == 1
    assert ("first stage u_rx_link.commit_sync.meta[2] of 'block FIFO commit pointer' drives 2 flops "
            f"(u_rx_link.commit_sync.meta_TRELLIS_FF_DI_2_Q[0], {copy}), where only its second stage may be") in output
    assert "crossing_check: FAILED with 1 problems" in output


def test_reset_chain_first_stage_with_a_load_fails(tmp_path):
    text = dump_case() + "C\tu_core_engine.start_LUT4_Z\tTRELLIS_COMB\t1\t1\n" + (
        "N\tu_clock_reset.core_sync[0]\tu_clock_reset.core_sync_TRELLIS_FF_Q_1\tQ\t"
        "u_core_engine.start_LUT4_Z\tA\t500\n")
    status, output = check_dump_text(tmp_path, text)
    assert status == 1
    assert ("first stage u_clock_reset.core_sync[0] of 'reset_n and PLL lock release' drives "
            "u_core_engine.start_LUT4_Z.A besides its second stage u_clock_reset.core_sync[1]") in output
    assert "crossing_check: FAILED with 1 problems" in output


# The LUT between the two register reset stages may feed the second stage
# alone
def test_logic_between_the_stages_with_another_load_fails(tmp_path):
    text = dump_case() + added_flop("u_host_port.ctrl_copy", "reg_clk") + (
        "N\tu_clock_reset.reg_sync_TRELLIS_FF_Q_DI[1]\tu_clock_reset.reg_sync_TRELLIS_FF_Q_DI_LUT4_Z\tF\t"
        "u_host_port.ctrl_copy\tDI\t400\n")
    status, output = check_dump_text(tmp_path, text)
    assert status == 1
    assert ("first stage u_clock_reset.reg_sync_TRELLIS_FF_Q_DI_LUT4_Z_D[1] of 'reset_n and PLL lock release' drives "
            "u_clock_reset.reg_sync_TRELLIS_FF_Q_DI_LUT4_Z.D besides no second stage") in output


def marked_netlist(tmp_path, name, value="true"):
    netlist = capture_case()
    netlist["modules"]["chbuf_top"]["netnames"][name]["attributes"]["async_reg"] = value
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist))
    return str(path)


@pytest.mark.parametrize("value", ["true", "00000000000000000000000000000001"])
def test_first_stage_marked_async_reg_passes(tmp_path, value):
    netlist = marked_netlist(tmp_path, "u_host_port.u_cmd_xfer.u_req_sync.meta", value)
    status, output = check_dump_text(tmp_path, dump_case(), "--netlist", netlist)
    assert status == 0, output
    assert re.search(r"^marked async_reg +1 +0  met$", output, re.M), output


# A flop marked async_reg that is no first stage of a row still may drive
# only a second stage of its own clock
def test_flop_marked_async_reg_with_a_foreign_load_fails(tmp_path):
    netlist = marked_netlist(tmp_path, "u_host_port.u_cmd_xfer.req")
    status, output = check_dump_text(tmp_path, dump_case(), "--netlist", netlist)
    assert status == 1
    assert ("first stage u_host_port.u_cmd_xfer.req of 'marked async_reg' drives "
            "u_host_port.u_cmd_xfer.u_req_sync.meta.M besides no second stage") in output
    assert "crossing_check: FAILED with 1 problems" in output


def test_flop_marked_async_reg_missing_from_the_dump_fails(tmp_path):
    netlist = marked_netlist(tmp_path, "u_host_port.u_cmd_xfer.req_last")
    status, output = check_dump_text(tmp_path, dump_case(), "--netlist", netlist)
    assert status == 1
    assert ("flop u_host_port.u_cmd_xfer.req_last_TRELLIS_FF_Q, marked async_reg in the netlist, is not in the dump"
            in output)


# A CCU2C as Yosys maps an adder, against the sum
def test_capture_trace_evaluates_a_carry_cell_as_an_adder(tmp_path):
    sys.path.insert(0, FLOW)
    import crossing_check
    ports = ["A0", "B0", "A1", "B1", "CIN"]
    connections = dict({port: [2 + index] for index, port in enumerate(ports)}, C0=["0"], C1=["0"], D0=["1"],
                       D1=["1"], S0=[10], S1=[11], COUT=[12])
    directions = {port: "output" if port in ("S0", "S1", "COUT") else "input" for port in connections}
    adder = {"type": "CCU2C", "connections": connections, "port_directions": directions,
             "parameters": {"INIT0": "1001011010101010", "INIT1": "1001011010101010", "INJECT1_0": "NO",
                            "INJECT1_1": "NO"}}
    path = tmp_path / "adder.json"
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                                    "cells": {"adder": adder}, "netnames": {}}}}))
    netlist = crossing_check.Netlist(str(path))
    values, index = crossing_check.assignments(list(range(2, 7)))
    bit = lambda position: (index >> position) & 1
    total = bit(0) + bit(1) + 2 * (bit(2) + bit(3)) + bit(4)
    for output, weight in [(10, 1), (11, 2), (12, 4)]:
        assert (netlist.evaluate(output, values, {}) == ((total & weight) != 0)).all(), output


def test_congestion_splits_the_overuse_by_load_pin(tmp_path):
    prefix = str(tmp_path / "router2")
    write_heatmap(prefix, 1, [[0, 4]], [("rst_local", 3), ("enable", 2), ("word[1]", 1), ("gone", 1)])
    flop = {"type": "TRELLIS_FF", "port_directions": {"LSR": "input", "CE": "input", "DI": "input"},
            "connections": {"LSR": [2], "CE": [3], "DI": [5]}}
    netlist = {"modules": {"chbuf_top": {"cells": {"u_flop": flop}, "netnames": {
        "rst_local": {"bits": [2]}, "enable": {"bits": [3]}, "word": {"bits": [4, 5]}}}}}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist))
    status, output = run("congestion.py", prefix, "--netlist", str(path))
    assert status == 0, output
    assert "  LSR                                        1    3" in output
    assert "  CE                                         1    2" in output
    assert "  data                                       1    1" in output
    assert "  not in netlist                             1    1" in output


# FILE LISTS
# Every module of the RTL file lists is instantiated by another listed file,
# except the top, so no idle logic is compiled into the build.
def listed_sources():
    sources = []
    for unit in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
        listing = os.path.join(ROOT, "rtl", unit, "files.f")
        if os.path.exists(listing):
            with open(listing) as handle:
                sources.extend(line.strip() for line in handle if line.strip())
    return sources


def without_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def unused_modules(sources):
    texts = {}
    for source in sources:
        with open(os.path.join(ROOT, source)) as handle:
            texts[source] = without_comments(handle.read())
    declared = {name: source for source, text in texts.items()
                for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)}
    unused = []
    for name, home in declared.items():
        pattern = re.compile(rf"^\s*{name}\s*(#|\w+\s*\()", flags=re.M)
        if name != "chbuf_top" and not any(pattern.search(text) for source, text in texts.items() if source != home):
            unused.append(name)
    return sorted(unused)


def test_every_listed_module_is_instantiated():
    sources = listed_sources()
    assert "rtl/top/chbuf_top.sv" in sources
    assert unused_modules(sources) == []


def test_an_unused_module_is_found(tmp_path):
    idle = tmp_path / "idle_unit.sv"
    idle.write_text("// Unused unit.\nmodule idle_unit (input logic clk);\nendmodule\n")
    assert unused_modules(listed_sources() + [str(idle)]) == ["idle_unit"]
