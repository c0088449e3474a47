import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(summary, drc, pending="routed_pending", level="mre_slice"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_routed.py"), "--level", level,
         "--summary", str(CASES / summary), "--drc", str(CASES / drc), "--pending", str(CASES / pending)],
        capture_output=True, text=True)


def test_clean_level_passes():
    result = run("routed_clean_summary.rpt", "routed_clean_drc.rpt")
    assert result.returncode == 0, result.stdout


def test_negative_slack_fails():
    result = run("routed_negative_summary.rpt", "routed_clean_drc.rpt")
    assert result.returncode == 1
    assert "FAIL    mre_slice setup at slow" in result.stdout


def test_router_violation_fails():
    result = run("routed_clean_summary.rpt", "routed_drc.rpt")
    assert result.returncode == 1
    assert "1 violations" in result.stdout


def test_unparsed_table_fails():
    result = run("routed_garbled_summary.rpt", "routed_clean_drc.rpt")
    assert result.returncode == 1
    assert "unparsed" in result.stdout


def test_missing_report_fails():
    result = run("routed_absent_summary.rpt", "routed_clean_drc.rpt")
    assert result.returncode == 1


def test_pending_row_lets_a_listed_miss_through():
    assert run("routed_negative_summary.rpt", "routed_clean_drc.rpt", level="mre_top").returncode == 1
    result = run("routed_negative_summary.rpt", "routed_clean_drc.rpt", pending="routed_pending_slack",
                 level="mre_top")
    assert result.returncode == 0, result.stdout
