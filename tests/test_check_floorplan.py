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
