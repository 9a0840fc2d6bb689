import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "metal"
SCRIPT = ROOT / "scripts" / "metal_plan.py"


def run_plan(patch, tmp_path):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--patch", str(CASES / patch), "--def", str(CASES / "layout.def"),
         "--lef", str(CASES / "cells.lef"), "--settings", str(CASES / "spare.mk"), "--reach", str(CASES / "reach.txt"),
         "--net-prefix", "fix_net", "--plan", str(tmp_path / "plan.txt"), "--report", str(tmp_path / "plan.json"),
         "--used", str(tmp_path / "used.txt")],
        capture_output=True, text=True, cwd=ROOT)
    return result


def test_long_leg_gets_spare_buffers(tmp_path):
    result = run_plan("reconnect.txt", tmp_path)
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / "plan.json").read_text())
    leg = report["legs"][0]
    assert leg["repeaters"] == ["spare_c00_000", "spare_c01_000"]
    assert max(leg["legs_um"]) <= 300
    plan = (tmp_path / "plan.txt").read_text().splitlines()
    assert "connect spare_c00_000 A fixed_function" in plan
    assert "connect far_reg D fix_net_2" in plan
    assert {"reroute old_input", "reroute spare_c00_tie0_l_lo", "reroute spare_c01_tie0_l_lo"} <= set(plan)
    assert (tmp_path / "used.txt").read_text().split() == ["spare_c00_000", "sg13g2_buf_2", "spare_c01_000", "sg13g2_buf_2"]


def test_cone_goes_to_a_spare_of_its_master(tmp_path):
    result = run_plan("cone_near.txt", tmp_path)
    assert result.returncode == 0, result.stderr
    plan = (tmp_path / "plan.txt").read_text().splitlines()
    assert plan[:2] == ["net fix_net_1", "connect spare_c00_001 Y fix_net_1"]
    assert "connect near_reg D fix_net_1" in plan
    assert "reroute spare_c00_tie0_l_lo" in plan


def test_gate_outside_the_mix_fails(tmp_path):
    result = run_plan("foreign_master.txt", tmp_path)
    assert result.returncode != 0
    assert "sg13g2_xor2_1, which the spare mix lacks" in result.stderr


def test_leg_without_a_buffer_in_reach_fails(tmp_path):
    result = run_plan("reconnect_remote.txt", tmp_path)
    assert result.returncode != 0
    assert "no spare buffer within 300 um" in result.stderr
    assert not (tmp_path / "plan.txt").exists()
