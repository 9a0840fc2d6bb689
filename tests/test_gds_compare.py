import pathlib
import struct
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gds_compare.py"


def record(kind, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, data_type) + body


def library(date=1, x=0):
    dates = struct.pack(">12h", *([2026, 12, 23, date, 0, 0] * 2))
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"bpe\x00"),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"bpe\x00"),
        record(0x08, 0x00),
        record(0x10, 0x03, struct.pack(">10i", x, 0, 10, 0, 10, 10, 0, 10, x, 0)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def compare(tmp_path, first, second):
    a, b = tmp_path / "a.gds", tmp_path / "b.gds"
    a.write_bytes(first)
    b.write_bytes(second)
    return subprocess.run([sys.executable, str(SCRIPT), str(a), str(b)], capture_output=True, text=True)


def test_dates_alone_differ(tmp_path):
    result = compare(tmp_path, library(date=1), library(date=9))
    assert result.returncode == 0, result.stdout
    assert "equal in all 10 records with the dates of 2 BGNLIB and BGNSTR records masked" in result.stdout


def test_moved_shape_fails(tmp_path):
    result = compare(tmp_path, library(), library(x=5))
    assert result.returncode == 1, result.stdout
    assert "differ at record of type 0x10" in result.stdout


def test_cut_file_fails(tmp_path):
    result = compare(tmp_path, library(), library()[:-6])
    assert result.returncode == 2, result.stdout
