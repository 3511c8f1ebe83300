import struct
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("gds_compare.py")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def library(year=2026, x=100, end=True):
    dates = struct.pack(">12h", year, 12, 24, 9, 0, 0, year, 12, 24, 9, 0, 0)
    points = struct.pack(">10i", 0, 0, x, 0, x, 50, 0, 50, 0, 0)
    data = (record(0x00, 2, struct.pack(">h", 600)) + record(0x01, 2, dates) + record(0x02, 6, b"LIB\0")
            + record(0x03, 5, bytes(16)) + record(0x05, 2, dates) + record(0x06, 6, b"TOP\0")
            + record(0x08, 0) + record(0x0D, 2, struct.pack(">h", 8)) + record(0x0E, 2, struct.pack(">h", 0))
            + record(0x10, 3, points) + record(0x11, 0) + record(0x07, 0))
    if end:
        data += record(0x04, 0)
    return data


def run(tmp_path, *contents):
    paths = []
    for index, content in enumerate(contents):
        path = tmp_path / f"{index}.gds"
        path.write_bytes(content)
        paths.append(str(path))
    return subprocess.run([sys.executable, str(SCRIPT), *paths], capture_output=True, text=True)


def test_dates_alone_differ(tmp_path):
    result = run(tmp_path, library(2026), library(2027))
    assert result.returncode == 0, result.stdout
    assert "gds compare: same, 2 files" in result.stdout


def test_shape_differs(tmp_path):
    result = run(tmp_path, library(x=100), library(x=101))
    assert result.returncode == 1
    assert "DIFFERENT" in result.stdout


def test_missing_end(tmp_path):
    result = run(tmp_path, library(), library(end=False))
    assert result.returncode == 2
    assert "no ENDLIB" in result.stdout


def test_cut_record(tmp_path):
    result = run(tmp_path, library(), library()[:-3])
    assert result.returncode == 2
    assert "FAIL" in result.stdout


def test_padding_after_end(tmp_path):
    result = run(tmp_path, library(), library() + bytes(2044))
    assert result.returncode == 0, result.stdout
