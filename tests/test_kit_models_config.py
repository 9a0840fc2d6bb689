import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "kit_models_config.py"

CONFIG = """include = "signoff/x.limits.toml"
[[macro]]
name = "RAM_A"
model = ["tb/models/RAM_A.sv"]

[[macro]]
name = "RAM_B"
model = ["tb/models/RAM_B.sv"]

[[mode]]
name = "func"
"""


def run(tmp_path, *models):
    config = tmp_path / "x.toml"
    config.write_text(CONFIG)
    out = tmp_path / "copy.toml"
    args = [sys.executable, str(SCRIPT), "--config", str(config), "--out", str(out)]
    for model in models:
        args += ["--model", model]
    return subprocess.run(args, capture_output=True, text=True), out


def test_models_replaced_and_rest_kept(tmp_path):
    a1, a2 = tmp_path / "a.v", tmp_path / "core.v"
    a1.write_text("")
    a2.write_text("")
    result, out = run(tmp_path, f"RAM_A={a1},{a2}")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert f'model = ["{a1}", "{a2}"]' in text
    assert 'model = ["tb/models/RAM_B.sv"]' in text
    assert 'model = ["tb/models/RAM_A.sv"]' not in text
    assert text.splitlines()[1:] == CONFIG.replace('["tb/models/RAM_A.sv"]', f'["{a1}", "{a2}"]').splitlines()


def test_unknown_macro_fails(tmp_path):
    a1 = tmp_path / "a.v"
    a1.write_text("")
    result, out = run(tmp_path, f"RAM_C={a1}")
    assert result.returncode == 1
    assert "no [[macro]] entry with a model line for RAM_C" in result.stderr
    assert not out.exists()


def test_missing_model_file_fails(tmp_path):
    result, out = run(tmp_path, f"RAM_A={tmp_path / 'none.v'}")
    assert result.returncode == 1
    assert "is missing" in result.stderr
    assert not out.exists()


def test_bad_argument_fails(tmp_path):
    result, out = run(tmp_path, "RAM_A")
    assert result.returncode == 1
    assert "is not NAME=FILE" in result.stderr
