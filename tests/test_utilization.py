import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(*arguments, definition="util_case.def"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "utilization.py"), "--def", str(CASES / definition),
         "--lef", str(CASES / "util_cells.lef"), *arguments],
        capture_output=True, text=True)


def row(result, level="util_case"):
    line = next(line for line in result.stdout.splitlines() if line.startswith(level))
    return line.split()


def test_cells_over_rows_left_by_the_macro():
    result = run()
    assert result.returncode == 0, result.stdout
    # 40 um2 of cells on 104 um2 of rows, then with the 18 um2 macro and
    # 2 um2 of taps over the 144 um2 core
    assert row(result)[1:5] == ["40", "104", "144", "18"]
    assert row(result)[-2:] == ["38.5%", "41.7%"]
    assert result.stdout.splitlines()[-1].startswith("PASS")


def test_taps_count_when_asked():
    result = run("--count-taps")
    assert row(result)[1] == "42"
    assert row(result)[-2] == "40.4%"


def test_outside_the_band_fails_and_still_reports():
    result = run("--band", "40", "62")
    assert result.returncode == 1
    assert row(result)[-2] == "38.5%"
    assert "util_case at 38.5%, outside 40 to 62%" in result.stdout.splitlines()[-1]


def test_unknown_master_fails():
    result = run(definition="util_unknown.def")
    assert result.returncode == 2
    assert "masters in no LEF: NOR3" in result.stdout


def test_missing_def_fails():
    result = run(definition="util_absent.def")
    assert result.returncode == 2
    assert result.stdout.startswith("FAIL")
