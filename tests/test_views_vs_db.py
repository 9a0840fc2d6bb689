import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "views"
SCRIPT = ROOT / "scripts" / "views_vs_db.py"
FILES = ["facts.txt", "bpe.lef", "bpe_slow.lib", "bpe_final.v", "bpe_slow.spef"]


def views(tmp_path, edits=None):
    """A copy of the good case, with (file, old, new) replacements."""
    for name in FILES:
        shutil.copy(CASES / name, tmp_path / name)
    for name, old, new in edits or []:
        path = tmp_path / name
        text = path.read_text()
        assert old in text, f"{old!r} not in {name}"
        path.write_text(text.replace(old, new, 1))
    return tmp_path


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "--facts", str(folder / "facts.txt"),
                           "--lef", str(folder / "bpe.lef"), "--liberty", str(folder / "bpe_slow.lib"),
                           "--netlist", str(folder / "bpe_final.v"), "--spef", str(folder / "bpe_slow.spef")],
                          capture_output=True, text=True)


def test_good_views_pass(tmp_path):
    result = run(views(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "fail:" not in result.stdout
    assert "4 pins alike in name, direction, layer and place (4 shapes: 1 N, 1 S, 0 E, 2 W)" in result.stdout
    assert "1 inputs with setup or recovery checks and 1 outputs with arcs" in result.stdout
    assert "2 instances with the same masters (1 fill cells left out), 5 instance pins on the same 4 nets" in result.stdout
    assert "the same 5 signal nets with wires or ports" in result.stdout
    assert "note: not compared with the database" in result.stdout


def expect_failure(tmp_path, edits, says):
    result = run(views(tmp_path, edits))
    assert result.returncode == 1, result.stdout + result.stderr
    assert says in result.stdout, result.stdout


def test_moved_pin_fails(tmp_path):
    expect_failure(tmp_path, [("bpe.lef", "RECT 9 9.8 9.2 10 ;", "RECT 9.4 9.8 9.6 10 ;")],
                   "1 pins differ in shape, layer or place")


def test_pin_on_another_layer_fails(tmp_path):
    expect_failure(tmp_path, [("bpe.lef", "LAYER Metal3 ;\n        RECT 0 6", "LAYER Metal4 ;\n        RECT 0 6")],
                   "1 pins differ in shape, layer or place")


def test_missing_obstruction_layer_fails(tmp_path):
    expect_failure(tmp_path, [("bpe.lef", "    LAYER Metal1 ;\n     RECT  0 0 20 10 ;\n", "")],
                   "but the database occupies Metal1, Metal2, Metal3")


def test_partial_obstruction_fails(tmp_path):
    expect_failure(tmp_path, [("bpe.lef", "LAYER Metal2 ;\n     RECT  0 0 20 10 ;", "LAYER Metal2 ;\n     RECT  0 0 20 5 ;")],
                   "obstructions on Metal2 do not cover the whole block")


def test_other_block_size_fails(tmp_path):
    expect_failure(tmp_path, [("bpe.lef", "SIZE 20 BY 10", "SIZE 20 BY 11")], "block size")


def test_missing_setup_arc_fails(tmp_path):
    text = (CASES / "bpe_slow.lib").read_text()
    start = text.index('    pin("d")')
    end = text.index('    pin("q")')
    expect_failure(tmp_path, [("bpe_slow.lib", text[start:end], '    pin("d") {\n      direction : input;\n    }\n')],
                   "1 ports that the database's timing reaches have no arc, first: d")


def test_arc_on_unreached_port_fails(tmp_path):
    expect_failure(tmp_path, [("facts.txt", "reach d check", "reach d -")],
                   "1 ports that the database's timing does not reach have arcs, first: d")


def test_liberty_direction_fails(tmp_path):
    expect_failure(tmp_path, [("bpe_slow.lib", 'pin("unused") {\n      direction : input;',
                               'pin("unused") {\n      direction : output;')],
                   "1 ports differ in name or direction")


def test_pin_on_another_net_fails(tmp_path):
    expect_failure(tmp_path, [("bpe_final.v", ".A(n1)", ".A(d)")], "1 instance pins join another net")


def test_other_master_fails(tmp_path):
    expect_failure(tmp_path, [("bpe_final.v", "sg13g2_buf_1 u_buf", "sg13g2_buf_2 u_buf")],
                   "1 instances have another master")


def test_missing_instance_fails(tmp_path):
    expect_failure(tmp_path, [("bpe_final.v", " sg13g2_buf_1 u_buf (.A(n1), .X(q));\n", "")],
                   "1 instances of the database are missing")


def test_spef_missing_net_fails(tmp_path):
    expect_failure(tmp_path, [("bpe_slow.spef", "*D_NET *3 0.01\n*END\n", "")],
                   "1 wired nets of the database have no parasitics, first: n1")


def test_unreadable_facts_fail(tmp_path):
    expect_failure(tmp_path, [("facts.txt", "units 1000", "units x")], "the database's facts cannot be read")


def test_unknown_fact_fails(tmp_path):
    expect_failure(tmp_path, [("facts.txt", "layer Metal1", "shape Metal1")], "unknown record shape")
