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


def test_tap_currents_sum_the_segments_that_leave_each_tap(tmp_path):
    table = tmp_path / "taps.csv"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_map.py"), "--out", str(CASES / "tap_currents"),
                             "--def", str(CASES / "tap_currents" / "taps.def"), "--pictures", str(tmp_path),
                             "--tap-currents", str(table)], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr
    rows = table.read_text().splitlines()
    assert rows[1] == "VDD,north,25.00,99.00,30.00,4.50,100.0"
    assert rows[2] == "VSS,south,75.00,1.00,30.00,4.50,100.0"


def test_tap_without_current_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_map.py"), "--out", str(CASES / "dead_tap"),
                             "--def", str(CASES / "dead_tap" / "taps.def"), "--pictures", str(tmp_path),
                             "--tap-currents", str(tmp_path / "taps.csv")], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "the VSS tap at (75, 1) carries no current" in result.stderr
    assert not (tmp_path / "taps.csv").exists()
