import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "metal"
SCRIPT = ROOT / "scripts" / "metal_plan.py"


def run_plan(patch, tmp_path, layout="layout.def", lef=("cells.lef",), settings="spare.mk"):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--patch", str(CASES / patch), "--def", str(CASES / layout),
         "--lef", *(str(CASES / name) for name in lef), "--settings", str(CASES / settings),
         "--reach", str(CASES / "reach.txt"),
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


def test_cone_splits_over_the_nearest_two_clusters(tmp_path):
    result = run_plan("cone_split.txt", tmp_path, layout="split.def")
    assert result.returncode == 0, result.stderr
    plan = (tmp_path / "plan.txt").read_text().splitlines()
    assert "connect spare_c00_001 Y fix_net_1" in plan
    assert "connect spare_c01_001 A fix_net_1" in plan
    assert "connect near_reg D fix_net_2" in plan
    report = json.loads((tmp_path / "plan.json").read_text())
    assert report["registers"] == {} and report["clocks"] == [] and not report["scan"]


def test_cone_that_two_clusters_cannot_hold_fails(tmp_path):
    result = run_plan("cone_too_big.txt", tmp_path, layout="split.def")
    assert result.returncode != 0
    assert "no cluster within 300 um of near_reg holds {'sg13g2_nand2_1': 3}" in result.stderr


# SPARES OF AN EARLIER FIX
# In earlier.def a fix already took spare_c00_001 and spare_c00_000 ahead of driver/B.

def test_spares_of_an_earlier_fix_stay_taken(tmp_path):
    result = run_plan("reconnect.txt", tmp_path, layout="earlier.def")
    assert result.returncode == 0, result.stderr
    assert "spares taken by an earlier fix: 2 (spare_c00_000, spare_c00_001)" in result.stdout.splitlines()
    report = json.loads((tmp_path / "plan.json").read_text())
    # spare_c00_000 lies nearer to far_reg than spare_c00_002
    assert report["legs"][0]["repeaters"] == ["spare_c00_002", "spare_c01_000"]
    assert [used["name"] for used in report["used"]] == ["spare_c00_002", "spare_c01_000"]
    assert (tmp_path / "used.txt").read_text().splitlines() == [
        "spare_c00_000 sg13g2_buf_2", "spare_c00_001 sg13g2_nand2_1",
        "spare_c00_002 sg13g2_buf_2", "spare_c01_000 sg13g2_buf_2"]
    plan = (tmp_path / "plan.txt").read_text()
    assert "spare_c00_000" not in plan and "earlier_fix" not in plan


def test_cone_whose_only_spare_an_earlier_fix_took_fails(tmp_path):
    result = run_plan("cone_near.txt", tmp_path, layout="earlier.def")
    assert result.returncode != 0
    assert "no cluster within 300 um of near_reg holds {'sg13g2_nand2_1': 1}" in result.stderr
    assert not (tmp_path / "used.txt").exists()


# NEW REGISTERS
# Three new registers near request_gate: u_sync.q takes u_sync.meta's output, u_core.seen a gate's.

def run_flops(patch, tmp_path, layout="flops.def"):
    return run_plan(patch, tmp_path, layout=layout, lef=("cells.lef", "flops.lef"), settings="flops.mk")


def changed_layout(tmp_path, *replacements):
    text = (CASES / "flops.def").read_text()
    for old, new in replacements:
        assert old in text
        text = text.replace(old, new)
    (tmp_path / "layout.def").write_text(text)
    return tmp_path / "layout.def"


def crowd(net, count):
    """Pads a net of flops.def to more pins."""
    return f"    - {net} (", f"    - {net} " + "".join(f"( pad_{number} A ) " for number in range(count)) + "("


def test_registers_take_the_nearest_spare_flops(tmp_path):
    result = run_flops("registers.txt", tmp_path)
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / "plan.json").read_text())
    assert report["registers"] == {"u_sync.meta": "spare_c00_002", "u_core.seen": "spare_c00_003",
                                   "u_sync.q": "spare_c01_002"}
    plan = (tmp_path / "plan.txt").read_text().splitlines()
    assert "connect spare_c00_002 D request" in plan
    assert "connect spare_c01_002 D fix_net_1" in plan
    assert "connect spare_c00_001 Y fix_net_2" in plan and "connect spare_c00_003 D fix_net_2" in plan
    used = (tmp_path / "used.txt").read_text().splitlines()
    assert used[:3] == ["spare_c00_002 sg13g2_sdfrbpq_1", "spare_c00_003 sg13g2_sdfrbpq_1",
                        "spare_c01_002 sg13g2_sdfrbpq_1"]


def test_register_without_a_free_spare_flop_fails(tmp_path):
    layout = changed_layout(tmp_path, ("    - spare_c01_002 sg13g2_sdfrbpq_1 + PLACED ( 410000 200000 ) N ;\n", ""))
    result = run_flops("registers.txt", tmp_path, layout=layout)
    assert result.returncode != 0
    assert "no free spare flip-flop for u_sync.q" in result.stderr


def test_constant_on_a_connect_fails(tmp_path):
    result = run_flops("register_constant.txt", tmp_path)
    assert result.returncode != 0
    assert "fix_register_1/RESET_B needs a constant" in result.stderr


def test_clocks_take_the_nearest_leaf_with_room(tmp_path):
    result = run_flops("registers.txt", tmp_path)
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / "plan.json").read_text())
    # leaf 2 had 7 sinks; the ring clock's leaf is nearer to spare_c00_003 but of another clock
    assert [(leg["flop"], leg["net"], leg["sinks"]) for leg in report["clocks"]] == [
        ("spare_c00_002", "clknet_leaf_2_clk", 8),
        ("spare_c00_003", "clknet_leaf_1_clk", 2),
        ("spare_c01_002", "clknet_leaf_1_clk", 3),
    ]
    plan = (tmp_path / "plan.txt").read_text().splitlines()
    assert "connect spare_c00_002 CLK clknet_leaf_2_clk" in plan
    assert "reroute clknet_leaf_3_ring_clk" not in plan


def test_clock_without_a_leaf_with_room_fails(tmp_path):
    layout = changed_layout(tmp_path, crowd("clknet_leaf_1_clk", 7))
    result = run_flops("registers.txt", tmp_path, layout=layout)
    assert result.returncode != 0
    assert "no leaf net of clk with room for spare_c00_003" in result.stderr


def test_resets_share_one_spare_inverter_on_a_tie_low_net(tmp_path):
    result = run_flops("registers.txt", tmp_path)
    assert result.returncode == 0, result.stderr
    plan = (tmp_path / "plan.txt").read_text().splitlines()
    assert "net fix_net_high_1" in plan
    assert "connect spare_c00_004 Y fix_net_high_1" in plan
    assert [line for line in plan if " RESET_B " in line] == [
        "connect spare_c00_002 RESET_B fix_net_high_1",
        "connect spare_c00_003 RESET_B fix_net_high_1",
        "connect spare_c01_002 RESET_B fix_net_high_1",
    ]
    # the spare tie-high cell gains no pin
    assert not any("spare_c00_tie1" in line for line in plan)


def test_reset_without_an_inverter_on_a_tie_low_net_fails(tmp_path):
    layout = changed_layout(tmp_path, ("( spare_c00_004 A ) ", ""), ("( spare_c01_003 A ) ", ""))
    result = run_flops("registers.txt", tmp_path, layout=layout)
    assert result.returncode != 0
    assert "no spare inverter on a tie-low net for spare_c00_002" in result.stderr


# SCAN

def test_new_flops_are_stitched_ahead_of_the_nearest_scan_flop(tmp_path):
    result = run_flops("registers.txt", tmp_path)
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / "plan.json").read_text())
    # u_sync.q follows u_sync.meta, ahead of u_core.seen that comes first in the patch
    assert report["scan"] == {"before": "u_core.s0", "scan_in": "chain_7",
                              "chain": ["spare_c00_002", "spare_c01_002", "spare_c00_003"],
                              "enables": {"spare_c00_002": "scan_en_1", "spare_c01_002": "scan_en_2",
                                          "spare_c00_003": "scan_en_2"}}
    plan = (tmp_path / "plan.txt").read_text().splitlines()
    assert [line for line in plan if " SCD " in line] == [
        "connect spare_c00_002 SCD chain_7",
        "connect spare_c01_002 SCD fix_net_1",
        "connect spare_c00_003 SCD fix_net_4",
        "connect u_core.s0 SCD fix_net_3",
    ]
    assert "reroute scan_en_3" not in plan


def test_second_stage_follows_its_first_stage_in_any_patch_order(tmp_path):
    lines = (CASES / "registers.txt").read_text().splitlines()
    second = "register fix_register_3 u_sync.q"
    (tmp_path / "patch.txt").write_text("\n".join([second] + [line for line in lines if line != second]) + "\n")
    result = run_flops(tmp_path / "patch.txt", tmp_path)
    assert result.returncode == 0, result.stderr
    report = json.loads((tmp_path / "plan.json").read_text())
    chain = report["scan"]["chain"]
    meta, q = report["registers"]["u_sync.meta"], report["registers"]["u_sync.q"]
    assert chain.index(q) == chain.index(meta) + 1


def test_scan_enables_without_room_fail(tmp_path):
    layout = changed_layout(tmp_path, crowd("scan_en_2", 7))
    result = run_flops("registers.txt", tmp_path, layout=layout)
    assert result.returncode != 0
    assert "no scan enable net of clk with room for spare_c01_002" in result.stderr


def test_clock_without_scan_flops_fails(tmp_path):
    result = run_flops("register_ref_clk.txt", tmp_path)
    assert result.returncode != 0
    assert "no scan flop of ref_clk to stitch the new flip-flops ahead of" in result.stderr
