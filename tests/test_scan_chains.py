import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"


def run_chains(out, netlist, *options):
    command = [sys.executable, str(ROOT / "scripts" / "scan_chains.py"), "--netlist", str(CASES / netlist),
               "--liberty", str(LIBERTY), "--clocks", "clk,clk", "--report", str(out / "chains.json"),
               "--include", str(out / "chains.svh"), *options]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_spare_flop_off_the_chains_passes(tmp_path):
    result = run_chains(tmp_path, "spare.v", "--spare-prefix", "spare_")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare flops: 1 named spare_*, not stitched" in result.stdout
    assert "SCAN CHAINS PASS: 2 chains, 3 of 3 flip-flops" in result.stdout
    assert (tmp_path / "chains.svh").is_file()


def test_spare_flop_fails_without_the_prefix(tmp_path):
    result = run_chains(tmp_path, "spare.v")
    assert result.returncode == 1
    assert "1 scan flops are on no chain, first spare_c00_000" in result.stdout


def test_other_flop_off_the_chains_fails(tmp_path):
    result = run_chains(tmp_path, "bad.v", "--spare-prefix", "spare_")
    assert result.returncode == 1, result.stdout
    assert "1 scan flops are on no chain, first \\u_core.loose_q" in result.stdout
    assert "1 spare flops are on a chain, first spare_c00_001" in result.stdout
    assert not (tmp_path / "chains.svh").exists()


def test_used_spare_flop_on_a_chain_passes(tmp_path):
    result = run_chains(tmp_path, "used.v", "--spare-prefix", "spare_", "--used", str(CASES / "used.txt"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare flops: 1 named spare_*, not stitched" in result.stdout
    assert "used spare flop on a chain: spare_c00_000" in result.stdout
    assert "SCAN CHAINS PASS: 2 chains, 4 of 4 flip-flops" in result.stdout


def test_used_spare_flop_off_the_chains_fails(tmp_path):
    result = run_chains(tmp_path, "spare.v", "--spare-prefix", "spare_", "--used", str(CASES / "used.txt"))
    assert result.returncode == 1
    assert "1 scan flops are on no chain, first spare_c00_000" in result.stdout
    assert not (tmp_path / "chains.svh").exists()


def test_unused_spare_flop_on_a_chain_fails(tmp_path):
    # the same layout without the list of used spares
    result = run_chains(tmp_path, "used.v", "--spare-prefix", "spare_")
    assert result.returncode == 1
    assert "1 spare flops are on a chain, first spare_c00_000" in result.stdout
    assert not (tmp_path / "chains.svh").exists()
