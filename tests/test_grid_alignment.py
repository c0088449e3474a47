import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "grid_alignment"


def check(top):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_grid_alignment.py"),
         "--top-def", str(CASES / top), "--slice", str(CASES / "slice.def")],
        capture_output=True, text=True)


def test_aligned_grid_passes():
    result = check("top.def")
    assert result.returncode == 0
    assert "PASS" in result.stdout


def test_shifted_slice_fails():
    result = check("top_shifted.def")
    assert result.returncode == 1
    assert "FAIL" in result.stdout
