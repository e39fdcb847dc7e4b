import os
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(FLOW, "reset_census.py")

UNIT = """// Counter with a data register.
module unit (input logic clk, input logic rst, input logic [7:0] d, output logic [7:0] q);
  logic [7:0] count;
  logic [7:0] data;
  logic       valid;

  // CONTROL
  always_ff @(posedge clk or posedge rst) begin
    if (rst) count <= '0;
    else     count <= count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) valid <= 1'b0;
    else     valid <= 1'b1;
  end

  // DATA
  always_ff @(posedge clk) begin
    data <= d;
  end

  always_ff @(posedge clk) q <= data;
endmodule
"""


def run(*args):
    return subprocess.run([sys.executable, SCRIPT] + list(args), capture_output=True, text=True)


def test_blocks_by_kind(tmp_path):
    (tmp_path / "group").mkdir()
    (tmp_path / "group" / "unit.sv").write_text(UNIT)
    result = run("--rtl", str(tmp_path))
    assert result.returncode == 0, result.stderr
    rows = [line.split() for line in result.stdout.splitlines()[1:-1]]
    assert rows == [[os.path.join(tmp_path.name, "group", "unit.sv"), "4", "1", "1", "2"]]
    assert result.stdout.splitlines()[-1].split() == ["total", "4", "1", "1", "2"]


def test_no_rtl_fails(tmp_path):
    result = run("--rtl", str(tmp_path))
    assert result.returncode != 0
    assert "no RTL" in result.stderr


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "empty.json"
    path.write_text("{}")
    result = run("--netlist", str(path))
    assert result.returncode != 0
