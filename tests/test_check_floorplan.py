import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run_check(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


def test_bad_floorplan_fails_on_every_target():
    result = run_check("--def", CASES / "bad_placed.def", "--config", CASES / "bad_config.mk")
    assert result.returncode == 1, result.stdout + result.stderr
    misses = [line for line in result.stdout.splitlines() if line.startswith("miss: ")]
    expected = [
        "outline ratio 1.5000",
        "utilization",
        "expected a table and a histogram for lanes 0 to 7",
        "u_table.u_macro is N, expected FS",
        "u_hist.u_macro is off the 0.005 um grid",
        "has no keep-out",
        "clk is on the east edge, expected west",
        "pt_in_data[0] is not in the centre of the north edge",
        "scan_out[0] is on the west edge, expected south",
        "VDD pin on TopMetal2",
        "VSS has 0 pins",
        "MAX_ROUTING_LAYER is 'TopMetal2'",
        "shapes on TopMetal2",
        "POST_GLOBAL_PLACE_TCL is not set",
        "1 of 1 flip-flops are no scan flops",
        "chain 7 does not run",
    ]
    for text in expected:
        assert any(text in line for line in misses), f"no miss names '{text}':\n{result.stdout}"


def test_unreadable_input_fails():
    result = run_check("--def", CASES / "missing.def", "--config", CASES / "bad_config.mk")
    assert result.returncode != 0
    assert "cannot read" in result.stderr


def run_spares(design, patch):
    return run_check("--def", CASES / design, "--config", CASES / "bad_config.mk", "--spares", CASES / "spare.mk",
                     "--reach", CASES / "reach.txt", "--r23-patch", CASES / patch, "-v")


def lines_of(result, kind):
    return [line[len(kind):] for line in result.stdout.splitlines() if line.startswith(kind)]


def test_good_spares_pass_every_spare_check():
    result = run_spares("spare_good.def", "r23_patch.txt")
    passes = lines_of(result, "pass: ")
    expected = [
        "every scan flop in a chain, 8 spare flops (spare_*) not stitched",
        "2 spare clusters, 48 spares, 12 tie cells",
        "spare_c00: 4 full mixes",
        "every spare input tied to a sg13g2_tielo of the spares",
        "every spare output open",
        "no tie net has more than 8 loads",
        "every register within its reach of a full spare mix, the least margin 59.8 um",
        "lane 7 R23 cover within reach, need/have: buffer 3/12, sg13g2_nand2_1 2/8",
        "R23 cover on all lanes at once: 40 cells on distinct spares",
    ]
    for text in expected:
        assert any(text in line for line in passes), f"no pass names '{text}':\n{result.stdout}"

    # The small design fails the floorplan targets, but no scan or spare check.
    words = ("spare", "R23", "register", "chain", "scan flop", "tie")
    assert not [line for line in lines_of(result, "miss: ") if any(word in line for word in words)], result.stdout


def test_spare_flops_fail_the_scan_check_without_spares():
    result = run_check("--def", CASES / "spare_good.def", "--config", CASES / "bad_config.mk")
    assert "8 of 24 scan flops are in no chain" in result.stdout, result.stdout


def test_bad_spares_fail():
    result = run_spares("spare_bad.def", "r23_patch.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    misses = lines_of(result, "miss: ")
    expected = [
        "1 of 18 scan flops are in no chain, such as u_core.loose_q",
        "1 spare flops are stitched into a chain, such as spare_c01_011",
        "spare_spare_buf",
        "spare_c02 lacks 3 sg13g2_buf_2, 1 sg13g2_nand2_1, 1 sg13g2_sdfrbpq_1 for a full mix",
        "2 spare inputs are not tied to a sg13g2_tielo of the spares, such as spare_c00_005/CLK on clk",
        "spare outputs drive a net, such as spare_c01_011/Q",
        "tie nets have more than 8 loads, such as spare_c00_tie1_l_lo (9)",
        "loads of the tie nets are no spare inputs, such as u_core.loose_q/RESET_B",
        "1 registers have no full spare mix within their reach, such as u_core.far_q at 311.4 um of 100",
    ]
    for text in expected:
        assert any(text in line for line in misses), f"no miss names '{text}':\n{result.stdout}"
    assert not any("R23" in line for line in misses), result.stdout
    assert "every scan flop in a chain" not in result.stdout


def test_lane_short_of_r23_cover_fails():
    result = run_spares("spare_good.def", "r23_short.txt")
    assert result.returncode == 1
    misses = lines_of(result, "miss: ")
    assert any(line.startswith("lane 6 is short of R23 cover within reach: no spare for sg13g2_a21oi_1 for "
                               "g_lane[6].u_lane.u_hist_bist.pin_en") for line in misses), result.stdout
    assert not any(line.startswith("lane 5 ") for line in misses), result.stdout


def test_lanes_sharing_spares_fail_together():
    result = run_spares("spare_good.def", "r23_shared.txt")
    misses = lines_of(result, "miss: ")
    assert not any(line.startswith("lane ") for line in misses), result.stdout
    assert any(line.startswith("R23 on all lanes at once finds no distinct spare for 1 of 41 cells")
               for line in misses), result.stdout


def test_patch_cells_split_over_clusters_fail():
    result = run_check("--def", CASES / "spare_good.def", "--config", CASES / "bad_config.mk", "--spares", CASES / "spare.mk",
                       "--reach", CASES / "reach_wide.txt", "--r23-patch", CASES / "r23_split.txt")
    misses = lines_of(result, "miss: ")
    assert any(line.startswith("g_lane[0].u_lane.u_hist_bist.pin_en$_SDFF_PP0_: no one cluster within 1000 um holds")
               for line in misses), result.stdout
    assert not any(line.startswith("lane 0 is short") for line in misses), result.stdout


def test_register_without_reach_fails():
    result = run_check("--def", CASES / "spare_good.def", "--config", CASES / "bad_config.mk", "--spares", CASES / "spare.mk",
                       "--reach", CASES / "reach_missing.txt")
    assert result.returncode == 1
    assert any("registers have no reach, such as g_lane\\[3\\].u_lane.u_table_bist" in line
               for line in lines_of(result, "miss: ")), result.stdout


def test_six_lane_floorplan_fails_on_its_own_targets(tmp_path):
    config = tmp_path / "config.mk"
    config.write_text((CASES / "bad_config.mk").read_text() + "export DIE_AREA = 0 0 1850.88 1542.24\n")
    result = run_check("--def", CASES / "bad_placed.def", "--config", config, "--lanes", "6")
    assert result.returncode == 1, result.stdout + result.stderr
    misses = lines_of(result, "miss: ")
    expected = [
        "is not DIE_AREA ['0', '0', '1850.88', '1542.24']",
        "expected a table and a histogram for lanes 0 to 5",
        "pt_in_data[0] does not lie in the widest channel between the histograms",
    ]
    for text in expected:
        assert any(text in line for line in misses), f"no miss names '{text}':\n{result.stdout}"
    assert not any("centre of the north edge" in line for line in misses), result.stdout


def test_used_spare_still_tied_fails():
    used = CASES / "used_tied.txt"
    result = run_check("--def", CASES / "spare_good.def", "--config", CASES / "bad_config.mk", "--spares", CASES / "spare.mk",
                       "--reach", CASES / "reach.txt", "--used", used)
    assert result.returncode == 1
    misses = lines_of(result, "miss: ")
    assert any(line.startswith("used spare spare_c00_") and "is not wired into the fix" in line for line in misses), result.stdout
    assert "1 loads of the tie nets are no spare inputs" in " ".join(misses), result.stdout


def test_used_file_naming_no_spare_fails():
    result = run_check("--def", CASES / "spare_good.def", "--config", CASES / "bad_config.mk", "--spares", CASES / "spare.mk",
                       "--reach", CASES / "reach.txt", "--used", CASES / "used_unknown.txt")
    assert result.returncode == 1
    assert any("is named as used but is no spare of the DEF" in line for line in lines_of(result, "miss: ")), result.stdout


# USED SPARE FLOPS AND CONSTANTS
# In used_flop.def a fix took spare_c00_005 as a register behind lane 0's hist flop on chain 0, and
# spare_c00_006, a nand2 with both inputs still tied low, for the 1 on its RESET_B.

def run_used(design, used):
    return run_check("--def", design, "--config", CASES / "bad_config.mk", "--spares", CASES / "spare.mk",
                     "--reach", CASES / "reach.txt", "--used", used, "-v")


def test_used_spare_flop_on_a_chain_passes():
    result = run_used(CASES / "used_flop.def", CASES / "used_flop.txt")
    passes = lines_of(result, "pass: ")
    expected = [
        "chain 0: 3 flops on clk",
        "every scan flop in a chain, 7 spare flops (spare_*) not stitched",
        "no spare flop in a chain",
        "used spare spare_c00_005 (sg13g2_sdfrbpq_1) wired into the fix",
        "spare_c00: 3 full mixes",
    ]
    for text in expected:
        assert any(text in line for line in passes), f"no pass names '{text}':\n{result.stdout}"
    words = ("spare", "register", "chain", "scan flop", "tie")
    assert not [line for line in lines_of(result, "miss: ") if any(word in line for word in words)], result.stdout


def test_stitched_spare_flop_not_named_as_used_fails():
    result = run_used(CASES / "used_flop.def", CASES / "used_high.txt")
    assert result.returncode == 1
    misses = lines_of(result, "miss: ")
    assert "1 spare flops are stitched into a chain, such as spare_c00_005" in misses, result.stdout
    assert not any("scan flops are in no chain" in line for line in misses), result.stdout


def test_used_spare_flop_off_the_chains_fails():
    result = run_used(CASES / "spare_good.def", CASES / "used_loose.txt")
    assert result.returncode == 1
    misses = lines_of(result, "miss: ")
    assert "1 of 17 scan flops are in no chain, such as spare_c00_005" in misses, result.stdout
    assert not any("spare flops are stitched" in line for line in misses), result.stdout


def test_used_spare_with_tied_inputs_gives_a_constant():
    result = run_used(CASES / "used_flop.def", CASES / "used_flop.txt")
    passes = lines_of(result, "pass: ")
    assert "used spare spare_c00_006 (sg13g2_nand2_1) wired into the fix" in passes, result.stdout
    assert "tie nets tie spares alone" in passes, result.stdout
    assert not any("spare_c00_006" in line for line in lines_of(result, "miss: ")), result.stdout


def test_used_spare_with_open_inputs_gives_no_constant(tmp_path):
    text = (CASES / "used_flop.def").read_text()
    tied = "( spare_c00_tie1 L_LO ) ( spare_c00_006 A ) ( spare_c00_006 B )"
    assert tied in text
    design = tmp_path / "open.def"
    design.write_text(text.replace(tied, "( spare_c00_tie1 L_LO )"))
    result = run_used(design, CASES / "used_flop.txt")
    assert result.returncode == 1
    misses = lines_of(result, "miss: ")
    assert "used spare spare_c00_006 is not wired into the fix: A open, B open" in misses, result.stdout
