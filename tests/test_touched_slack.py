import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "readback"


def run_slack(*logs):
    command = [sys.executable, str(ROOT / "scripts" / "touched_slack.py"), *(str(log) for log in logs)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_slack_by_pin_mode_and_corner():
    result = run_slack(CASES / "readback_paths_func_slow.log", CASES / "readback_paths_func_fast.log")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[0] == "pin func/fast(setup,hold) func/slow(setup,hold)"
    assert "_26162_/A1 7.354,0.341 6.210,0.958" in lines
    # a pin with no hold path, and one with no path at all, are reported and pass
    assert "spare_c00_000/D 7.986,none 7.472,none" in lines
    assert "spare_c00_000/SCE none,none none,none" in lines
    assert lines[-1] == "worst slack through the touched pins: 0.341 ns"


def test_log_without_a_hold_slack_fails():
    result = run_slack(CASES / "cut" / "readback_paths_func_slow.log")
    assert result.returncode == 1
    assert "_26162_/A1 6.210,?" in result.stdout
    assert "readback_paths_func_slow.log: no hold slack read for _26162_/A1" in result.stdout


def test_pin_missing_from_one_corner_fails(tmp_path):
    slow = tmp_path / "readback_paths_func_slow.log"
    text = (CASES / "readback_paths_func_slow.log").read_text()
    slow.write_text(text[:text.index("through spare_c00_000/SCE")])
    result = run_slack(slow, CASES / "readback_paths_func_fast.log")
    assert result.returncode == 1
    assert "spare_c00_000/SCE none,none -" in result.stdout
    assert "touched_slack: no report of spare_c00_000/SCE in func at slow" in result.stdout


def test_log_name_without_mode_and_corner_fails(tmp_path):
    log = tmp_path / "readback_paths_func.log"
    shutil.copy(CASES / "readback_paths_func_slow.log", log)
    result = run_slack(log)
    assert result.returncode != 0
    assert f"cannot tell the mode and corner of {log}" in result.stderr
