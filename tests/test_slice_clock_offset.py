import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "slice_clock_offset.py"


def summarize(path):
    return subprocess.run([sys.executable, str(SCRIPT), "--report", str(path)], capture_output=True, text=True)


def test_offset_is_split_into_pin_and_insertion():
    result = summarize(CASES / "slice_clock_offset.rpt")
    assert result.returncode == 0, result.stdout
    rows = {line.split()[0]: line.split() for line in result.stdout.splitlines() if line.startswith("u_slice")}
    # pin, slew, model, estimate, flat, offset, inside, excess
    assert rows["u_slice0"][1:9] == ["220.2", "32.5", "278.0", "498.2", "494.0", "-4.1", "273.8", "+4.1"]
    assert rows["u_slice1"][6] == "-3.1"
    assert len(rows) == 4


def test_unparsed_line_fails(tmp_path):
    lines = (CASES / "slice_clock_offset.rpt").read_text().splitlines()
    bad = tmp_path / "bad.rpt"
    bad.write_text("\n".join(lines[:2] + ["slice u_slice9 pin 1.0"] + lines[2:]) + "\n")
    result = summarize(bad)
    assert result.returncode == 1
    assert "unparsed line: slice u_slice9 pin 1.0" in result.stdout


def test_stopped_run_fails(tmp_path):
    lines = (CASES / "slice_clock_offset.rpt").read_text().splitlines()
    cut = tmp_path / "cut.rpt"
    cut.write_text("\n".join(lines[:-1]) + "\n")
    result = summarize(cut)
    assert result.returncode == 1
    assert "no end line" in result.stdout


def test_missing_inputs_fail(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--out", str(tmp_path)], capture_output=True, text=True)
    assert result.returncode == 2
    assert result.stdout.startswith("FAIL: missing input")
