import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ir"


def run_map(out, pictures):
    command = [sys.executable, str(ROOT / "scripts" / "ir_map.py"), "--out", str(out), "--def", str(out / "taps.def"),
               "--pictures", str(pictures)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_missing_voltage_file_fails(tmp_path):
    result = run_map(CASES / "missing", tmp_path)
    assert result.returncode == 2
    assert "cannot read" in result.stderr and "VSS.voltage.csv" in result.stderr
    assert not list(tmp_path.iterdir())


def test_rail_without_taps_fails(tmp_path):
    result = run_map(CASES / "no_vss_taps", tmp_path)
    assert result.returncode == 2
    assert "no block pin on VSS" in result.stderr
    assert not list(tmp_path.iterdir())
