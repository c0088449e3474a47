import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "ir_combined"
SCRIPT = ROOT / "scripts" / "ir_combined.py"


def run(top, block):
    return subprocess.run([sys.executable, str(SCRIPT), "--top", str(CASES / top), "--slice", str(CASES / block)],
                          capture_output=True, text=True)


def test_within_limit():
    result = run("top.txt", "slice.txt")
    assert result.returncode == 0
    assert "VDD   1.889    0.447      2.336" in result.stdout


def test_over_limit_fails():
    result = run("top_over.txt", "slice.txt")
    assert result.returncode == 1
    assert "FAIL  VDD drops 3.136%" in result.stdout


def test_garbled_summary_fails():
    result = run("top_garbled.txt", "slice.txt")
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_missing_summary_fails():
    result = run("absent.txt", "slice.txt")
    assert result.returncode == 1

