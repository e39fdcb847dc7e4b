import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import faults  # noqa: E402

COUNTER = """\
// Small counter used by the harness tests.
module counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       count_en,
  output logic [7:0] value,
  output logic       wrapped
);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      value   <= '0;
      wrapped <= 1'b0;
    end else if (count_en && value != 8'd200) begin
      value   <= value + 8'd3;
      wrapped <= value >= 8'd197;
    end
  end

endmodule
"""

TOP = """\
// Top level of the harness tests.
module chbuf_top (input logic clk, input logic rst, output logic [7:0] value);
  logic wrapped;
  counter count (.clk, .rst, .count_en(1'b1), .value, .wrapped);
endmodule
"""


def tree(tmp_path, text=COUNTER):
    root = tmp_path / "repo"
    (root / "rtl" / "core").mkdir(parents=True)
    (root / "rtl" / "core" / "counter.sv").write_text(text)
    (root / "rtl" / "top").mkdir()
    (root / "rtl" / "top" / "chbuf_top.sv").write_text(TOP)
    subprocess.run(["git", "init", "-q", str(root)], check=True)
    return str(root)


def row_for(root, operator, original, faulty, line, check="true"):
    lines = faults.read_lines(root, "rtl/core/counter.sv")
    index = next(i for i, (_, code) in enumerate(lines) if faults.normalize(code) == line)
    before, after = faults.context_of(lines, index)
    return dict(id="F001", kind="rtl", seed="0", file="rtl/core/counter.sv", line=line, before=before, after=after,
                operator=operator, original=original, faulty=faulty, check=check, status="active", note="")


def sites(line, operator, lines=None, index=0):
    code = line
    return [(code[start:end], replacement)
            for start, end, replacement in faults.OPERATORS["rtl"][operator](code, (lines or [(line, line)], index))]


# OPERATORS
def test_rtl_operators_find_their_sites():
    line = "    end else if (count_en && value != 8'd200) begin"
    assert sites(line, "invert_condition") == [("if (count_en && value != 8'd200)",
                                                "if (!(count_en && value != 8'd200))")]
    assert sites(line, "swap_equality") == [("!=", "==")]
    assert sites(line, "and_to_or") == [("&&", "||")]
    assert sites(line, "off_by_one") == [("8'd200", "8'd201")]
    assert [site[0] for site in sites(line, "stuck_enable")] == ["count_en"]
    assert sites("      value   <= value + 8'd3;", "swap_plus_minus") == [("+", "-")]
    assert sites("      wrapped <= value >= 8'd197;", "swap_comparison") == [("value >= 8'd197", "8'd197 >= value")]


def test_off_by_one_keeps_the_width_and_skips_selects():
    assert sites("  x <= 2'b11;", "off_by_one") == [("2'b11", "2'b10")]
    assert sites("  x <= y[3] + 4'hF;", "off_by_one") == [("4'hF", "4'hE")]
    assert sites("  logic [7:0] z;", "off_by_one") == []


def test_reset_assignments_only_in_the_reset_branch():
    lines = faults.sv_code_lines(COUNTER)
    dropped = [index + 1 for index in range(len(lines))
               if faults.op_drop_reset_assignment(lines[index][1], (lines, index))]
    assert dropped == [12, 13]


def test_comments_and_strings_are_not_mutated():
    lines = faults.sv_code_lines('  x <= 1; // y == 2\n  $display("a == b");\n  x <= a /* b - c */ - d;\n')
    assert sites(lines[0][1], "swap_equality") == []
    assert sites(lines[1][1], "swap_equality") == []
    start, end, _ = faults.op_swap_plus_minus(lines[2][1], None)[0]
    assert lines[2][0][start - 2:end + 2] == "/ - d"


def test_constraint_and_flow_operators():
    assert faults.op_halve_frequency('FREQUENCY NET "core_clk" 100 MHZ;', None)[0][2] == "50 MHZ"
    assert faults.op_change_io_type('IOBUF PORT "a" IO_TYPE=LVCMOS33;', None)[0][2] == "IO_TYPE=LVCMOS25"
    make = "\tnextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/chbuf.lpf --json x \\"
    assert faults.op_change_speed(make, None)[0][2] == "--speed 6"
    assert make[slice(*faults.op_drop_lpf(make, None)[0][:2])] == " --lpf constraints/chbuf.lpf"
    assert faults.op_allow_fail("\t{ nextpnr-ecp5 --version; }", None) == []


# DRAW
def test_draw_skips_modules_outside_the_design(tmp_path):
    root = tree(tmp_path)
    (tmp_path / "repo" / "rtl" / "core" / "spare.sv").write_text(COUNTER.replace("module counter", "module spare"))
    assert faults.eligible_files(root, "rtl") == ["rtl/core/counter.sv"]


def test_draw_is_fixed_by_the_seed(tmp_path):
    root = tree(tmp_path)
    first = faults.draw(root, str(tmp_path / "a.tsv"), "7", 3, "rtl")
    second = faults.draw(root, str(tmp_path / "b.tsv"), "7", 3, "rtl")
    assert [row["original"] for row in first] == [row["original"] for row in second]
    more = faults.draw(root, str(tmp_path / "a.tsv"), "8", 1, "rtl")
    rows = faults.read_table(str(tmp_path / "a.tsv"))
    assert [row["id"] for row in rows] == ["F001", "F002", "F003", "F004"]
    assert rows[:3] == first and rows[3] == more[0]


# FOLLOW
PLUS_LINE = "value <= value + 8'd3;"


def apply(root, row):
    return faults.apply_fault(root, row, faults.repo_files(root))


def test_fault_follows_a_moved_line(tmp_path):
    root = tree(tmp_path)
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE)
    moved = COUNTER.replace("  always_ff", "  logic spare;\n  assign spare = 1'b0;\n\n  always_ff")
    (tmp_path / "repo" / "rtl" / "core" / "counter.sv").write_text(moved)
    name, number, how = apply(root, row)
    assert (name, number, how) == ("rtl/core/counter.sv", 18, "exact")
    assert "value   <= value - 8'd3;" in (tmp_path / "repo" / "rtl" / "core" / "counter.sv").read_text()


def test_fault_follows_a_renamed_file(tmp_path):
    root = tree(tmp_path)
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE)
    os.rename(os.path.join(root, "rtl/core/counter.sv"), os.path.join(root, "rtl/core/tick_counter.sv"))
    name, _, _ = apply(root, row)
    assert name == "rtl/core/tick_counter.sv"


def test_fault_follows_a_rewritten_line(tmp_path):
    root = tree(tmp_path)
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE)
    path = tmp_path / "repo" / "rtl" / "core" / "counter.sv"
    path.write_text(COUNTER.replace("value   <= value + 8'd3;", "value   <= value + 8'd3; // step"))
    assert apply(root, row)[2] == "exact"
    path.write_text(COUNTER.replace("value   <= value + 8'd3;", "value   <= 8'(value + 8'd3);"))
    name, number, how = apply(root, row)
    assert number == 15 and how.startswith("moved or rewritten")
    assert "8'(value - 8'd3)" in path.read_text()


def test_a_repeated_line_is_told_apart_by_its_neighbours(tmp_path):
    text = COUNTER.replace("      value   <= value + 8'd3;\n", "      value   <= '0;\n      value   <= value + 8'd3;\n")
    root = tree(tmp_path, text)
    row = row_for(root, "drop_reset_assignment", "value <= '0;", ";", "value <= '0;")
    assert row["after"] == "wrapped <= 1'b0;"
    name, number, how = apply(root, row)
    assert (number, how) == (12, "exact, by context")


def test_a_deleted_line_is_an_error(tmp_path):
    root = tree(tmp_path)
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE)
    path = tmp_path / "repo" / "rtl" / "core" / "counter.sv"
    path.write_text(COUNTER.replace("      value   <= value + 8'd3;\n", ""))
    with pytest.raises(faults.FaultError, match="not found"):
        apply(root, row)


# SWAP
SWAP_LPF = """\
LOCATE COMP "ol_data[0]" SITE "C18";
LOCATE COMP "ol_data[1]" SITE "D18";
LOCATE COMP "ol_clk" SITE "K16";
"""


def swap_tree(tmp_path):
    root = tree(tmp_path)
    (tmp_path / "repo" / "constraints").mkdir()
    (tmp_path / "repo" / "constraints" / "chbuf.lpf").write_text(SWAP_LPF)
    return root


def swap_row(line, before, after, original, faulty):
    return dict(id="F001", kind="constraints", seed="0", file="constraints/chbuf.lpf", line=line, before=before,
                after=after, operator="swap_locate", original=original, faulty=faulty, check="true",
                status="active", note="")


def test_swap_moves_both_balls(tmp_path):
    root = swap_tree(tmp_path)
    row = swap_row('LOCATE COMP "ol_data[0]" SITE "C18";', "", 'LOCATE COMP "ol_data[1]" SITE "D18";',
                   'SITE "C18"', 'SITE "K16"')
    name, number, how = apply(root, row)
    assert (name, number) == ("constraints/chbuf.lpf", 1) and how.endswith("swapped with line 3")
    text = (tmp_path / "repo" / "constraints" / "chbuf.lpf").read_text()
    assert 'COMP "ol_data[0]" SITE "K16"' in text and 'COMP "ol_clk" SITE "C18"' in text
    assert 'COMP "ol_data[1]" SITE "D18"' in text


def test_swap_without_its_partner_is_an_error(tmp_path):
    root = swap_tree(tmp_path)
    (tmp_path / "repo" / "constraints" / "chbuf.lpf").write_text(SWAP_LPF.replace('"K16"', '"J19"'))
    row = swap_row('LOCATE COMP "ol_data[0]" SITE "C18";', "", 'LOCATE COMP "ol_data[1]" SITE "D18";',
                   'SITE "C18"', 'SITE "K16"')
    with pytest.raises(faults.FaultError, match="swap partner on ball K16 found 0 times"):
        apply(root, row)


def test_draw_keeps_to_the_named_operator(tmp_path):
    root = swap_tree(tmp_path)
    rows = faults.draw(root, os.path.join(root, "table.tsv"), 3, 2, "constraints", only_operator="swap_locate")
    assert [row["operator"] for row in rows] == ["swap_locate", "swap_locate"]
    for row in rows:
        assert row["faulty"] in [f'SITE "{ball}"' for ball in ("C18", "D18", "K16")]
        assert row["faulty"] != row["original"]
    with pytest.raises(faults.FaultError, match="not a constraints operator"):
        faults.draw(root, os.path.join(root, "table.tsv"), 3, 1, "constraints", only_operator="and_to_or")


# RUN
def run_table(tmp_path, root, rows):
    table = str(tmp_path / "table.tsv")
    faults.write_table(table, rows)
    return faults.run(root, table, str(tmp_path / "work"), 2, 60.0, [])


def test_a_check_that_always_passes_is_missed(tmp_path, capsys):
    root = tree(tmp_path)
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE, check="true")
    assert run_table(tmp_path, root, [row]) == 1
    assert "missed" in capsys.readouterr().out


def test_a_check_that_sees_the_fault_catches_it(tmp_path, capsys):
    root = tree(tmp_path)
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE, check="grep -q 'value + 8' rtl/core/counter.sv")
    equivalent = dict(row, id="F002", status="equivalent", note="shown equal")
    assert run_table(tmp_path, root, [row, equivalent]) == 0
    output = capsys.readouterr().out
    assert "caught" in output and "equivalent" in output and "1 caught" in output


def test_a_check_failing_on_the_clean_copy_is_an_error(tmp_path, capsys):
    root = tree(tmp_path)
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE, check="false")
    assert run_table(tmp_path, root, [row]) == 1
    assert "fails on the clean copy" in capsys.readouterr().out


def test_a_time_out_is_an_error(tmp_path, capsys):
    root = tree(tmp_path)
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE,
                  check="grep -q 'value + 8' rtl/core/counter.sv || sleep 30")
    table = str(tmp_path / "table.tsv")
    faults.write_table(table, [row])
    assert faults.run(root, table, str(tmp_path / "work"), 2, 2.0, []) == 1
    assert "timed out" in capsys.readouterr().out


def test_a_lost_line_is_an_error(tmp_path, capsys):
    root = tree(tmp_path)
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE, check="true")
    (tmp_path / "repo" / "rtl" / "core" / "counter.sv").write_text(COUNTER.replace(" + 8'd3", ""))
    assert run_table(tmp_path, root, [row]) == 1
    assert "not applied" in capsys.readouterr().out


# FLOW SETTINGS
def settings(root):
    return subprocess.run([sys.executable, os.path.join(HERE, "flow_settings.py"), "--root", root],
                          capture_output=True, text=True)


def test_flow_settings_pass_on_the_makefile():
    result = settings(ROOT)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("--speed 8", "--speed 6", "--speed 6, expected 8"),
    ("--package CABGA381", "--package CABGA756", "--package CABGA756"),
    (" --lpf constraints/chbuf.lpf --json", " --json", "--lpf missing"),
    ("nextpnr-ecp5 --85k", "nextpnr-ecp5 --lpf-allow-unconstrained --85k", "--lpf-allow-unconstrained is not"),
    ("--speed 8 --lpf", "--speed 8 --freq 50 --lpf", "--freq is not allowed"),
    ("pnr_report.py --pack-only --lpf constraints/chbuf.lpf", "pnr_report.py --pack-only",
     "report check without --lpf"),
    ("$(PYTHON) flow/crossing_check.py", ": flow/crossing_check.py", "0 crossing checks for 1 place and route runs"),
    ("$(PYTHON) flow/delay_check.py", ": flow/delay_check.py", "0 input delay checks for 1 place and route runs"),
])
def test_flow_settings_fail_on_a_bad_makefile(tmp_path, old, new, message):
    with open(os.path.join(ROOT, "Makefile")) as handle:
        text = handle.read()
    assert old in text
    (tmp_path / "Makefile").write_text(text.replace(old, new))
    result = settings(str(tmp_path))
    assert result.returncode == 1
    assert message in result.stdout


def test_flow_settings_fail_without_a_makefile(tmp_path):
    result = settings(str(tmp_path))
    assert result.returncode == 1
    assert "make -n" in result.stdout


def test_committed_table_reads():
    rows = faults.read_table(os.path.join(ROOT, faults.TABLE))
    kinds = {row["kind"] for row in rows}
    assert {"rtl", "constraints", "flow"} <= kinds
    assert len([row for row in rows if row["status"] == "active"]) >= 3
    assert all(row["file"] and row["check"] and row["original"] for row in rows)


SECTIONED = COUNTER.replace("  always_ff", "  // COUNT\n  always_ff").replace(
    "endmodule", "  // FLAG\n  assign spare = value == 8'd7;\n\nendmodule")


def test_draw_keeps_to_the_named_section(tmp_path):
    root = tree(tmp_path, SECTIONED.replace("output logic       wrapped", "output logic       wrapped,\n  output logic spare"))
    table = os.path.join(root, "table.tsv")
    rows = faults.draw(root, table, 5, 4, "rtl", "rtl/core/counter.sv", ["COUNT"], ["smoke"])
    assert len(rows) == 4
    assert all("spare" not in row["line"] for row in rows)
    assert all(row["check"] == "tb/top/run smoke" for row in rows)


def test_draw_fails_on_a_missing_section(tmp_path):
    root = tree(tmp_path, SECTIONED.replace("output logic       wrapped", "output logic       wrapped,\n  output logic spare"))
    with pytest.raises(faults.FaultError):
        faults.draw(root, os.path.join(root, "table.tsv"), 5, 1, "rtl", "rtl/core/counter.sv", ["ARBITER"])


# SHARED CLEAN RUNS
def unit_tree(tmp_path, script):
    root = tree(tmp_path)
    run = tmp_path / "repo" / "tb" / "unit" / "demo" / "run"
    run.parent.mkdir(parents=True)
    run.write_text("#!/bin/sh\n" + script + "\n")
    run.chmod(0o755)
    return root


def stage_dir(tmp_path, root, stage, verdict, key=None):
    folder = tmp_path / "stages"
    folder.mkdir(exist_ok=True)
    (folder / f"{stage}.status").write_text(f"{verdict} 10 s, cpu 10 s\n")
    if key is None:
        key = faults.tree_key(root, faults.repo_files(root))
    (folder / f"{stage}.key").write_text(key + "\n")
    (folder / f"{stage}.log").write_text("")
    return str(folder)


def run_shared(tmp_path, root, folder, check, stages=("unit",), timeout=60.0):
    row = row_for(root, "swap_plus_minus", "+", "-", PLUS_LINE, check=check)
    table = str(tmp_path / "table.tsv")
    faults.write_table(table, [row])
    return faults.run(root, table, str(tmp_path / "work"), 2, timeout, [], folder, stages)


def test_a_passed_stage_on_the_same_tree_stands_for_the_clean_copy(tmp_path, capsys):
    root = unit_tree(tmp_path, "grep -q 'value + 8' rtl/core/counter.sv")
    folder = stage_dir(tmp_path, root, "unit", "passed")
    assert run_shared(tmp_path, root, folder, "tb/unit/demo/run") == 0
    output = capsys.readouterr().out
    assert "passed in the unit stage on the same tree" in output and "1 caught" in output
    assert not (tmp_path / "work" / "clean-tb_unit_demo_run").exists()


def test_a_stage_on_another_tree_is_not_taken(tmp_path, capsys):
    root = unit_tree(tmp_path, "false")
    folder = stage_dir(tmp_path, root, "unit", "passed", key="0" * 64)
    assert run_shared(tmp_path, root, folder, "tb/unit/demo/run") == 1
    output = capsys.readouterr().out
    assert "fails on the clean copy" in output and "tree changed" in output


def test_a_failed_stage_is_not_taken(tmp_path, capsys):
    root = unit_tree(tmp_path, "grep -q 'value + 8' rtl/core/counter.sv")
    folder = stage_dir(tmp_path, root, "unit", "failed")
    assert run_shared(tmp_path, root, folder, "tb/unit/demo/run") == 0
    output = capsys.readouterr().out
    assert "passed in" in output and "the unit stage failed" in output
    assert (tmp_path / "work" / "clean-tb_unit_demo_run").exists()


def test_a_missing_stage_is_waited_for_until_its_limit(tmp_path, capsys, monkeypatch):
    monkeypatch.setattr(faults, "STAGE_WAIT", 0.1)
    root = unit_tree(tmp_path, "false")
    folder = tmp_path / "stages"
    folder.mkdir()
    assert run_shared(tmp_path, root, str(folder), "tb/unit/demo/run", timeout=1.0) == 1
    output = capsys.readouterr().out
    assert "fails on the clean copy" in output and "no result of the unit stage" in output


def test_a_check_is_taken_only_from_the_stage_that_runs_it(tmp_path):
    root = unit_tree(tmp_path, "true")
    (tmp_path / "repo" / "tests" / "cases" / "smoke").mkdir(parents=True)
    (tmp_path / "repo" / "tests" / "cases" / "smoke" / "stimulus.txt").write_text("")
    assert faults.stage_of(root, faults.LINT_CHECK) == "lint"
    assert faults.stage_of(root, "tb/unit/demo/run") == "unit"
    assert faults.stage_of(root, "tb/top/run smoke registers") == "sim"
    for check in ["tb/unit/demo/run --seed 2", "tb/unit/other/run", "tb/top/run smoke --seed 3",
                  "tb/top/run full_sounding", "tb/top/run --full", faults.PIN_CHECK]:
        assert faults.stage_of(root, check) is None, check
