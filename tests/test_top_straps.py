import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "top_straps"


def check(case, *options):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_top_straps.py"), "--def", str(CASES / case), *options],
        capture_output=True, text=True)


def findings(result, kind):
    return [line for line in result.stdout.splitlines() if line.startswith(kind + ":")]


def test_complete_grid_passes():
    result = check("complete.def")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[-2] == "2 columns; straps VDD 6, VSS 6; pads VDD 2, VSS 2; findings 0"
    assert lines[-1] == "PASS"


def test_units_of_4000_pass():
    result = check("complete_4000.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "PASS"


def test_given_pitch_and_offset_pass():
    result = check("complete.def", "--strap-pitch", "3.0", "--group-offset", "13.5")
    assert result.returncode == 0, result.stdout + result.stderr


def test_other_group_offset_fails():
    result = check("complete.def", "--group-offset", "12.0")
    assert result.returncode == 1
    assert "missing: VDD strap at x = 35.000 um beside column x = 50.000 um" in findings(result, "missing")
    assert result.stdout.splitlines()[-1] == "FAIL"


def test_missing_middle_strap_fails():
    result = check("missing_strap.def")
    assert result.returncode == 1
    assert findings(result, "missing") == ["missing: VDD strap at x = 86.500 um beside column x = 100.000 um"]
    assert result.stdout.splitlines()[-1] == "FAIL"


def test_unreached_edge_strap_fails():
    result = check("edge_strap.def")
    assert result.returncode == 1
    unreached = findings(result, "unreached")
    assert len(unreached) == 1
    assert unreached[0].startswith("unreached: VDD strap at x = 136.500 um")
    assert not findings(result, "missing")
    assert result.stdout.splitlines()[-1] == "FAIL"


def test_strap_in_other_group_fails():
    result = check("swapped_strap.def")
    assert result.returncode == 1
    assert "short: VSS strap at x = 89.500 um in the VDD group of column x = 100.000 um" in findings(result, "short")
    assert result.stdout.splitlines()[-1] == "FAIL"


def test_no_specialnets_cannot_run():
    result = check("no_specialnets.def")
    assert result.returncode == 2
    assert "no SPECIALNETS section" in result.stderr
    assert "PASS" not in result.stdout


def test_garbled_m9_line_cannot_run():
    result = check("garbled.def")
    assert result.returncode == 2
    assert "line 11" in result.stderr and "145O00" in result.stderr
    assert "PASS" not in result.stdout


def test_missing_file_cannot_run():
    result = check("absent.def")
    assert result.returncode == 2
    assert "PASS" not in result.stdout


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), str(tmp_path)], check=True)
    for written in sorted(tmp_path.iterdir()):
        assert written.read_text() == (CASES / written.name).read_text(), written.name
