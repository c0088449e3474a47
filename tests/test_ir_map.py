import importlib.util
import shutil
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "ir_map.py"


def folder(tmp_path, vss="ir_VSS.csv"):
    out = tmp_path / "ir"
    out.mkdir()
    shutil.copy(CASES / "ir_power.rpt", out / "power.rpt")
    shutil.copy(CASES / "ir_layout.txt", out / "layout.txt")
    shutil.copy(CASES / "ir_VDD.csv", out / "VDD.csv")
    if vss:
        shutil.copy(CASES / vss, out / "VSS.csv")
    return out


def run(out, *arguments):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--level", "case", "--reports-only", "--out", str(out),
         "--images", str(out / "images"), *arguments],
        capture_output=True, text=True)


def worst(result, rail):
    line = next(line for line in result.stdout.splitlines() if line.startswith(f"case       {rail}"))
    return line.split()[2:4]


def test_drops_at_one_and_a_quarter_times_the_timer_power(tmp_path):
    out = folder(tmp_path)
    result = run(out)
    assert result.returncode == 0, result.stdout
    # 10 mV and 8 mV from the solver, times 1.25
    assert worst(result, "VDD") == ["12.500", "1.786%"]
    assert worst(result, "VSS") == ["10.000", "1.429%"]
    assert "u_logic.g2 (8.90, 8.41)" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS")


def test_peak_power_scales_the_drops(tmp_path):
    out = folder(tmp_path)
    result = run(out, "--power-mw", "31.150560")
    # half the timer's 62.30112 mW
    assert worst(result, "VDD") == ["6.250", "0.893%"]
    assert result.returncode == 0


def test_heat_maps_are_small_pngs(tmp_path):
    out = folder(tmp_path)
    run(out)
    for rail in ("VDD", "VSS"):
        image = (out / "images" / f"ir_case_{rail}.png").read_bytes()
        assert image.startswith(b"\x89PNG\r\n\x1a\n")
        width, height = struct.unpack(">II", image[16:24])
        assert (width, height) == (240 * 2 + 90, 120 * 2)
        assert len(image) < 200_000


def test_drop_over_the_limit_fails(tmp_path):
    out = folder(tmp_path)
    result = run(out, "--limit-pct", "1.5")
    assert result.returncode == 1
    assert "case VDD drops 1.786% (12.50 mV), over 1.5%" in result.stdout.splitlines()[-1]
    assert "VSS" not in result.stdout.splitlines()[-1]


def test_cut_voltage_file_fails(tmp_path):
    result = run(folder(tmp_path, vss="ir_cut.csv"))
    assert result.returncode == 1
    assert "unreadable row" in result.stdout


def test_missing_voltage_file_fails(tmp_path):
    result = run(folder(tmp_path, vss=None))
    assert result.returncode == 1
    assert "VSS.csv" in result.stdout


def test_added_power_goes_into_leakage(tmp_path):
    spec = importlib.util.spec_from_file_location("ir_map", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    library = tmp_path / "views.lib"
    library.write_text('library (views) {\n  leakage_power_unit : "1uW";\n'
                       '  cell (ram) {\n    pin (clk) { direction : input; }\n    cell_leakage_power : 128.9;\n  }\n'
                       '  cell ("blk") {\n    area : 10;\n    pin (a) { direction : input; }\n  }\n}\n')
    (tmp_path / "copies").mkdir()
    copies = module.power_libraries([library], {"ram": 0.1, "blk": 47.857}, tmp_path / "copies")
    text = copies[0].read_text()
    assert "cell_leakage_power : 228.9;" in text
    assert "cell_leakage_power : 47857;" in text
    assert text.index("47857") > text.index('cell ("blk")')
