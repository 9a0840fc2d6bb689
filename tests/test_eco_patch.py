import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"


def run_patch(out, released=CASES / "released.v"):
    command = [sys.executable, str(ROOT / "scripts" / "eco_patch.py"),
               "--released", str(released), "--released-synth", str(CASES / "released_synth.v"),
               "--new", str(CASES / "new.v"), "--def", str(CASES / "released.def"), "--liberty", str(LIBERTY),
               "--patch", str(out / "patch.txt"), "--report", str(out / "patch.rpt")]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_changed_register_gets_new_cells(tmp_path):
    result = run_patch(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "patch.rpt").read_text()
    assert "changed against the released synthesis: 1\n  register u_port.state\n" in report
    assert "cells added: 2" in report
    patch = (tmp_path / "patch.txt").read_text().splitlines()
    assert sorted(line.split()[2] for line in patch if line.startswith("cell ")) == ["sg13g2_nand2_1", "sg13g2_o21ai_1"]
    reconnect = [line for line in patch if line.startswith("reconnect ")]
    assert len(reconnect) == 1 and reconnect[0].startswith("reconnect u_port.state$_SDFF_PP0_ D eco_r23_net_")
    # the unchanged register and the ports are reused, not copied
    assert "connect eco_r23_cell_1 A1 rst_n" in patch or "connect eco_r23_cell_2 A1 rst_n" in patch


def test_layout_that_differs_elsewhere_fails(tmp_path):
    # the unchanged register's input gate is swapped in the layout's netlist alone
    text = (CASES / "released.v").read_text()
    other = text.replace("sg13g2_nand2_1 _11_ (.A(go), .B(hold_in), .Y(_2_));", "sg13g2_and2_1 _11_ (.A(go), .B(hold_in), .X(_2_));")
    assert other != text
    (tmp_path / "released.v").write_text(other)
    result = run_patch(tmp_path, released=tmp_path / "released.v")
    assert result.returncode != 0
    assert "register u_port.held" in result.stderr
    assert "differs from the released synthesis elsewhere" in result.stderr
