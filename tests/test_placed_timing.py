import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "placed_timing"


def run(report, pending, level="mre_top"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_placed_timing.py"), "--level", level,
         "--report", str(CASES / report), "--pending", str(pending)],
        capture_output=True, text=True)


def test_met_passes(tmp_path):
    result = run("met.rpt", tmp_path / "none")
    assert result.returncode == 0
    assert result.stdout.startswith("PASS")


def test_negative_unlisted_fails(tmp_path):
    result = run("negative.rpt", tmp_path / "none")
    assert result.returncode == 1
    assert "has no row placed-setup-mre_top" in result.stdout


def test_negative_listed_is_open():
    result = run("negative.rpt", CASES / "pending")
    assert result.returncode == 0
    assert result.stdout.startswith("OPEN")


def test_listed_row_covers_only_its_level():
    result = run("negative.rpt", CASES / "pending", level="mre_slice")
    assert result.returncode == 1


def test_unreadable_report_fails(tmp_path):
    result = run("truncated.rpt", tmp_path / "none")
    assert result.returncode == 1
    assert "no setup_tns" in result.stdout or "no failing" in result.stdout
