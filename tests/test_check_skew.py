import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "skew"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"


def build_skew_case(out):
    """A database of the planted netlist and the sign-off folder layout around it."""
    (out / "layout").mkdir(parents=True)
    (out / "parasitics").mkdir()
    shutil.copy(CASES / "slow_1p08V_125C.spef", out / "parasitics")
    script = out / "make_db.tcl"
    script.write_text(f"read_lef {PLATFORM / 'lef' / 'sg13g2_tech.lef'}\n"
                      f"read_lef {PLATFORM / 'lef' / 'sg13g2_stdcell.lef'}\n"
                      f"read_verilog {CASES / 'chain.v'}\n"
                      "link_design bpe\n"
                      f"write_db {out / 'layout' / 'final.odb'}\n")
    subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                   check=True, capture_output=True, cwd=out)


def run_skew_check(out, **settings):
    environment = dict(os.environ, SIGNOFF_RUN=str(out), CORNER="slow_1p08V_125C",
                       SKEW_SDC=str(CASES / "clock.sdc"), **settings)
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(ROOT / "flow" / "check_skew.tcl")]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=environment)


def test_skew_over_limit_fails(tmp_path):
    build_skew_case(tmp_path)
    result = run_skew_check(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL clk slow_1p08V_125C" in result.stdout
    assert "over 2 sinks" in result.stdout
    assert "latest" in result.stdout and "late_reg/CLK" in result.stdout
    assert "earliest 0.000 ns early_reg/CLK" in result.stdout

    relaxed = run_skew_check(tmp_path, SKEW_LIMIT_NS="5.0")
    assert relaxed.returncode == 0, relaxed.stdout + relaxed.stderr
    assert "pass clk slow_1p08V_125C" in relaxed.stdout


def test_skew_missing_parasitics_fails(tmp_path):
    build_skew_case(tmp_path)
    (tmp_path / "parasitics" / "slow_1p08V_125C.spef").unlink()
    result = run_skew_check(tmp_path)
    assert result.returncode == 1
    assert "missing" in result.stdout and "slow_1p08V_125C.spef" in result.stdout
