import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "flat_timing.py"


def judge(*reports):
    return subprocess.run([sys.executable, str(SCRIPT), "--reports", *(str(CASES / name) for name in reports)],
                          capture_output=True, text=True)


def table(result):
    rows = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 8 and words[2] in ("setup", "hold"):
            rows[tuple(words[:3])] = words[3:6]
    return rows


def test_met_passes():
    result = judge("flat_met.rpt")
    assert result.returncode == 0, result.stdout
    assert table(result)[("func", "slow", "setup")] == ["4.12", "0.00", "0"]
    assert table(result)[("func", "slow", "hold")] == ["11.37", "0.00", "0"]
    assert ("     4.12  u_slice3/u_lookup.u_vtep_queue.request_data[5]$_DFF_P_/QN -> u_vtep_xbar.in_row[29]$_DFF_P_/D"
            in result.stdout)
    assert "cfg_wdata[4] -> u_register_port.held_wdata[4]$_DFFE_PP_/D" in result.stdout
    assert "drivers left out of the annotation count: no load 1616, tie 0" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS")


def test_negative_slack_fails():
    result = judge("flat_met.rpt", "flat_negative.rpt")
    assert result.returncode == 1
    assert table(result)[("shift", "slow", "setup")] == ["-3.21", "-7.85", "3"]
    assert result.stdout.splitlines()[-1] == "FAIL: shift slow setup WNS -3.21 ps, 3 failing endpoints"


def test_report_cut_short_fails():
    result = judge("flat_met.rpt", "flat_cut.rpt")
    assert result.returncode == 1
    assert "flat_cut.rpt has no end line" in result.stdout


def test_unannotated_driver_and_missing_model_fail():
    result = judge("flat_unannotated.rpt")
    assert result.returncode == 1
    last = result.stdout.splitlines()[-1]
    assert "func fast 2 unannotated drivers" in last
    assert "cells without timing model: mre_crossbar" in last
    assert "read no top SPEF" in last
    assert "unannotated in func at the fast corner: partial u_slice1/clkbuf_leaf_12_core_clk/Y" in result.stdout


def test_missing_slice_spef_stops_before_timing(tmp_path):
    present = str(CASES / "flat_met.rpt")
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--top-netlist", present, "--top-spef", present, "--slice-netlist", present,
         "--slice-spef", str(tmp_path / "mre_slice.spef"), "--slow-libs", present, "--fast-libs", present,
         "--macro-libs", present, "--sta", "false", "--out", str(tmp_path / "flat")],
        capture_output=True, text=True)
    assert result.returncode == 2
    assert result.stdout.startswith("FAIL: missing input")
    assert "mre_slice.spef" in result.stdout
    assert not (tmp_path / "flat").exists()


def test_timer_that_stops_fails(tmp_path):
    present = str(CASES / "flat_met.rpt")
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--top-netlist", present, "--top-spef", present, "--slice-netlist", present,
         "--slice-spef", present, "--slow-libs", present, "--fast-libs", present, "--macro-libs", present,
         "--modes", "func", "--corners", "fast", "--sta", "false", "--out", str(tmp_path / "flat")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "func fast timer exited with 1" in result.stdout
    assert "func_fast.rpt" in result.stdout


def test_slice_timing_model_is_refused(tmp_path):
    present = str(CASES / "flat_met.rpt")
    model = tmp_path / "mre_slice_slow.lib"
    model.write_text('library (mre_slice) {\n  cell ("mre_slice") {\n    area : 31836;\n  }\n}\n')
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--top-netlist", present, "--top-spef", present, "--slice-netlist", present,
         "--slice-spef", present, "--slow-libs", present, "--fast-libs", present, "--macro-libs", str(model),
         "--sta", "false", "--out", str(tmp_path / "flat")],
        capture_output=True, text=True)
    assert result.returncode == 2
    assert "holds a timing model of the slice" in result.stdout


def test_balanced_slice_clocks_are_listed():
    result = judge("flat_met.rpt")
    assert "func   slow   u_slice1       12860    460.2    -1.9    448.7    473.3" in result.stdout
    assert "func   slow   slices spread over 2.7 ps" in result.stdout


def test_late_slice_clock_fails():
    result = judge("flat_clock_late.rpt")
    assert result.returncode == 1
    last = result.stdout.splitlines()[-1]
    assert "func slow u_slice1 registers +43.4 ps from the top's mean clock arrival (at most 10)" in last
    assert "u_slice0" not in last
    assert "func slow slice clock arrivals spread over 46.5 ps (at most 10)" in last


def test_slice_without_registers_fails():
    result = judge("flat_clock_empty.rpt")
    assert result.returncode == 1
    assert "func slow no core_clk registers in u_slice3" in result.stdout.splitlines()[-1]


def test_fast_corner_clocks_are_not_judged():
    result = judge("flat_unannotated.rpt")
    assert "u_slice0 registers" not in result.stdout.splitlines()[-1]
    assert "func   fast   slices spread over 16.6 ps" in result.stdout
