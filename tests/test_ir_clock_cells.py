import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ir"


def run_check(out, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / "ir_clock_cells.py"), "--out", str(out),
               "--netlist", str(CASES / "clock_tree.v"), *arguments]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_clock_cells_within_limit_pass():
    result = run_check(CASES / "good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk: 3 clock-tree cells" in result.stdout
    assert "ring_clk: 1 clock-tree cells" in result.stdout
    # The data buffer input1 has the rail's worst drop but carries no clock.
    assert "pass VDD: worst clock-tree cell u_lane.u_gate.u_cell" in result.stdout
    assert "rail worst 16.00 mV" in result.stdout


def test_clock_cell_over_limit_fails():
    result = run_check(CASES / "over")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL VSS: worst clock-tree cell clkinv_gated" in result.stdout
    assert "13.50 mV = 1.250%" in result.stdout
    assert "pass VDD" in result.stdout


def test_missing_voltage_file_fails():
    result = run_check(CASES / "missing")
    assert result.returncode == 2
    assert "cannot read" in result.stderr and "VSS.voltage.csv" in result.stderr


def test_clock_cell_without_voltage_fails():
    result = run_check(CASES / "partial")
    assert result.returncode == 2
    assert "1 clock-tree cells have no voltage in VSS.voltage.csv, for example clkinv_gated" in result.stderr


def test_no_clock_cell_fails():
    result = run_check(CASES / "good", "--clock", "gate_en")
    assert result.returncode == 2
    assert "no clock-tree cell found on gate_en" in result.stderr
