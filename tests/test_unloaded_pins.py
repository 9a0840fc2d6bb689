import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "unloaded"
SCRIPT = ROOT / "scripts" / "unloaded_pins.py"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
LEFS = [PLATFORM / "sg13g2_tech.lef", PLATFORM / "sg13g2_stdcell.lef"]


def run_trace(netlist, *more):
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--lef", *map(str, LEFS), *more],
                          capture_output=True, text=True, cwd=ROOT)


def test_logic_cell_that_drives_nothing_fails():
    result = run_trace(CASES / "dangling.v", "--spare-prefix", "spare_")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "spare cell outputs: 1" in result.stdout
    assert "1 outputs of logic cells drive nothing" in result.stderr


def test_spare_outputs_alone_pass(tmp_path):
    netlist = tmp_path / "spares.v"
    netlist.write_text((CASES / "dangling.v").read_text().replace("u_dangling", "spare_c00_001"))
    result = run_trace(netlist, "--spare-prefix", "spare_")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare cell outputs: 2" in result.stdout


def test_missing_netlist_fails():
    result = run_trace(CASES / "missing.v")
    assert result.returncode == 1, result.stdout + result.stderr


def test_cell_whose_load_a_fix_moved_passes_with_the_start(tmp_path):
    start = tmp_path / "start.v"
    start.write_text((CASES / "dangling.v").read_text().replace(
        "sg13g2_inv_1 spare_c00_000 (.A(a));", "sg13g2_inv_1 spare_c00_000 (.A(a));\n  sg13g2_inv_1 u_load (.A(n2), .Y(y2));")
        .replace("output y;", "output y;\n  output y2;"))
    final = tmp_path / "final.v"
    final.write_text(start.read_text().replace("u_load (.A(n2)", "u_load (.A(a)"))
    result = run_trace(final, "--spare-prefix", "spare_", "--start", start)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "cells left by a fix: 1" in result.stdout


def test_cell_open_at_the_start_still_fails():
    result = run_trace(CASES / "dangling.v", "--spare-prefix", "spare_", "--start", CASES / "dangling.v")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "1 outputs of logic cells drive nothing" in result.stderr
