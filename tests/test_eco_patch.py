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


# MIX, NEW REGISTERS AND ONE SHARED NET

def run_case(out, case, *options, new="new.v"):
    folder = CASES / case
    command = [sys.executable, str(ROOT / "scripts" / "eco_patch.py"),
               "--released", str(folder / "released.v"), "--released-synth", str(folder / "released_synth.v"),
               "--new", str(folder / new), "--def", str(folder / "released.def"), "--liberty", str(LIBERTY),
               "--patch", str(out / "patch.txt"), "--report", str(out / "patch.rpt"), *options]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def patch_cells(out):
    return {words[1]: words[2] for words in map(str.split, (out / "patch.txt").read_text().splitlines())
            if words[0] == "cell"}


MIX = ["--mix", "sg13g2_nand2_1", "sg13g2_inv_1"]
RECTIFY_MIX = ["--mix", "sg13g2_nand2_1", "sg13g2_nand3_1", "sg13g2_inv_1", "sg13g2_mux2_1", "sg13g2_sdfrbpq_1"]


def test_gates_outside_the_mix_are_rewritten(tmp_path):
    result = run_case(tmp_path, "mix", *MIX)
    assert result.returncode == 0, result.stdout + result.stderr
    patch = (tmp_path / "patch.txt").read_text().splitlines()
    assert sorted(patch_cells(tmp_path).values()) == ["sg13g2_inv_1", "sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nand2_1"]

    # nand2b: the inverted input first, then the nand2
    assert patch[:10] == [
        "cell eco_r23_cell_1 sg13g2_inv_1 u_port.held$_DFF_P_",
        "net eco_r23_net_1",
        "connect eco_r23_cell_1 Y eco_r23_net_1",
        "connect eco_r23_cell_1 A a",
        "cell eco_r23_cell_2 sg13g2_nand2_1 u_port.held$_DFF_P_",
        "net eco_r23_net_2",
        "connect eco_r23_cell_2 Y eco_r23_net_2",
        "connect eco_r23_cell_2 A eco_r23_net_1",
        "connect eco_r23_cell_2 B c",
        "reconnect u_port.held$_DFF_P_ D eco_r23_net_2",
    ]

    # and2: a nand2 and an inverter on its output
    assert "connect eco_r23_cell_3 A a" in patch and "connect eco_r23_cell_3 B c" in patch
    assert "connect eco_r23_cell_4 A eco_r23_net_3" in patch
    assert patch[-1] == "reconnect u_port.state$_DFF_P_ D eco_r23_net_4"


def test_without_a_mix_gates_are_copied_as_they_are(tmp_path):
    result = run_case(tmp_path, "mix")
    assert result.returncode == 0, result.stdout + result.stderr
    assert sorted(patch_cells(tmp_path).values()) == ["sg13g2_and2_1", "sg13g2_nand2b_1"]


def test_gate_without_a_rewrite_fails(tmp_path):
    result = run_case(tmp_path, "mix", *MIX, new="new_mux.v")
    assert result.returncode != 0
    assert "_20_ is a sg13g2_mux2_1, which neither the mix nor a rewrite gives" in result.stderr


def test_rewrite_that_leaves_the_mix_fails(tmp_path):
    result = run_case(tmp_path, "mix", "--mix", "sg13g2_nand2_1")
    assert result.returncode != 0
    assert "the rewrite of sg13g2_nand2b_1 leaves the mix" in result.stderr


def test_new_registers_take_spare_flops(tmp_path):
    result = run_case(tmp_path, "registers", *MIX)
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "patch.rpt").read_text()
    assert "new registers: 2\n  u_sync.first\n  u_sync.second\n" in report
    assert "register u_sync.second as eco_r23_register_2, D from eco_r23_q_1" in report
    patch = (tmp_path / "patch.txt").read_text().splitlines()
    first = patch.index("register eco_r23_register_1 u_sync.first")
    assert patch[first:first + 6] == [
        "register eco_r23_register_1 u_sync.first",
        "net eco_r23_q_1",
        "connect eco_r23_register_1 Q eco_r23_q_1",
        "connect eco_r23_register_1 D go",
        "clock eco_r23_register_1 CLK clk",
        "tiehigh eco_r23_register_1 RESET_B",
    ]
    second = patch.index("register eco_r23_register_2 u_sync.second")
    assert patch[second:] == [
        "register eco_r23_register_2 u_sync.second",
        "net eco_r23_q_2",
        "connect eco_r23_register_2 Q eco_r23_q_2",
        "connect eco_r23_register_2 D eco_r23_q_1",
        "clock eco_r23_register_2 CLK clk",
        "connect eco_r23_register_2 RESET_B rst_n",
    ]
    # the changed register takes the new register's output
    assert "connect eco_r23_cell_1 A eco_r23_q_2" in patch
    assert "reconnect u_port.state$_DFF_P_ D eco_r23_net_1" in patch


def test_new_registers_without_a_mix_fail(tmp_path):
    result = run_case(tmp_path, "registers")
    assert result.returncode != 0
    assert "new registers need --mix" in result.stderr
    assert not (tmp_path / "patch.txt").exists()


def test_shared_enable_is_replaced_at_its_private_loads(tmp_path):
    result = run_case(tmp_path, "rectify", *RECTIFY_MIX, "--rectify-depth", "2")
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "patch.rpt").read_text()
    assert "replaced load_n (4 loads) by take_n of the new netlist, as eco_r23_net_1" in report
    assert "patched " not in report
    patch = (tmp_path / "patch.txt").read_text().splitlines()
    assert patch[:5] == [
        "cell eco_r23_cell_1 sg13g2_nand3_1 u_port.result[1]$_DFF_PN0_",
        "net eco_r23_net_1",
        "connect eco_r23_cell_1 Y eco_r23_net_1",
        "connect eco_r23_cell_1 A go",
        "connect eco_r23_cell_1 B ready",
    ]
    assert "connect eco_r23_cell_1 C eco_r23_q_1" in patch
    # the busy register keeps the old enable
    assert sorted(line for line in patch if line.startswith("reconnect ")) == [
        "reconnect _13_ A eco_r23_net_1",
        "reconnect _20_ S eco_r23_net_1",
        "reconnect _21_ S eco_r23_net_1",
        "reconnect _22_ B1 eco_r23_net_1",
    ]

    # The new register's D equals the old function of _1_, which the rewiring changes, so it gets
    # its own mux on the old enable.
    assert patch_cells(tmp_path)["eco_r23_cell_2"] == "sg13g2_mux2_1"
    assert "connect eco_r23_cell_2 S load_n" in patch
    assert "connect eco_r23_register_1 D eco_r23_net_2" in patch
    assert not any(line.split()[-1] in ("_1_", "_2_", "_3_", "_4_", "load") for line in patch)


def test_net_behind_the_moved_loads_is_not_reused(tmp_path):
    # without a spare mux, the new register's D could only come from _1_
    mix = [master for master in RECTIFY_MIX if master != "sg13g2_mux2_1"]
    result = run_case(tmp_path, "rectify", *mix, "--rectify-depth", "2")
    assert result.returncode != 0
    assert "_11_ is a sg13g2_mux2_1, which neither the mix nor a rewrite gives" in result.stderr


def test_without_the_search_each_register_gets_a_cone(tmp_path):
    result = run_case(tmp_path, "rectify", *RECTIFY_MIX, "sg13g2_a22oi_1")
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "patch.rpt").read_text()
    assert "replaced" not in report
    patch = (tmp_path / "patch.txt").read_text().splitlines()
    assert sorted(line.rsplit(" ", 1)[0] for line in patch if line.startswith("reconnect ")) == [
        "reconnect u_port.result[0]$_DFF_PN0_ D",
        "reconnect u_port.result[1]$_DFF_PN0_ D",
        "reconnect u_port.result[2]$_DFF_PN0_ D",
    ]
