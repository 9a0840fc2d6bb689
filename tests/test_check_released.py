import subprocess
import sys
from pathlib import Path

import pytest

CASES = Path(__file__).parent / "cases" / "released"
SCRIPT = Path(__file__).parent.parent / "scripts" / "check_released.py"


def run(final):
    return subprocess.run([sys.executable, str(SCRIPT), "--start", str(CASES / "start.def"), "--final", str(CASES / final),
                           "--prefix", "spare_"], capture_output=True, text=True)


def test_spares_added_pass():
    result = run("spares.def")
    assert result.returncode == 0, result.stdout
    assert "2 added (0 without the prefix spare_)" in result.stdout


@pytest.mark.parametrize("final, line", [("moved.def", "moved or resized: u_b"),
                                         ("resized.def", "moved or resized: u_a"),
                                         ("removed.def", "removed: u_flop"),
                                         ("foreign.def", "added without the prefix: eco_tie0")])
def test_changes_fail(final, line):
    result = run(final)
    assert result.returncode == 1
    assert line in result.stdout
    assert "check_released: FAIL" in result.stdout
