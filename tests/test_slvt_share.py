import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "slvt_share.py"
PHYSICAL = ["TAPCELL_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R", "FILLER_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R",
            "TAPCELL_ASAP7_75t_R", "DECAPx10_ASAP7_75t_R"]


def logic_cells(slvt, other):
    masters = ["NAND2xp5_ASAP7_75t_SL"] * slvt
    masters += ["INVx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_L", "AO21x1_ASAP7_75t_R"] * other
    return masters[:slvt + other]


def instances(masters, prefix):
    lines = []
    for index, master in enumerate(masters):
        lines.append(f"  {master} \\{prefix}.g{index}  (.A(\\{prefix}.state[{index}] ),\n"
                     f"    .Y(_{index:05d}_));")
    return "\n".join(lines)


def slice_netlist(slvt, other, physical):
    return f"""/* slice */
module mre_slice(core_clk, hdr_valid, hdr_ready);
  input core_clk;
  input hdr_valid;
  output hdr_ready;
  wire _00000_;
  assign hdr_ready = _00000_;
{instances(logic_cells(slvt, other), "u_parser")}
{instances(physical, "phys")}
  fakeram_256x128 \\u_vni_lookup.u_way0.u_macro  (.clk(core_clk), .ce_in(hdr_valid));
endmodule
"""


def top_netlist():
    slices = "\n".join(f"  mre_slice u_slice{index} (\n    .core_clk(core_clk),\n"
                       f"    .hdr_valid(hdr{index}_valid),\n    .hdr_ready(hdr{index}_ready)\n  );"
                       for index in range(4))
    return f"""module mre_top(core_clk, hdr0_valid, hdr0_ready);
  input core_clk;
  // cells of the top's own logic
{instances(logic_cells(2, 6), "u_crossbar")}
{slices}
  fakeram_256x64 \\u_vtep_xbar.u_bank0.u_macro  (.clk(core_clk));
endmodule
"""


def run(tmp_path, slice_text, top_text=None):
    paths = []
    if top_text is not None:
        paths.append(tmp_path / "mre_top.v")
        paths[-1].write_text(top_text)
    paths.append(tmp_path / "mre_slice.v")
    paths[-1].write_text(slice_text)
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)], capture_output=True, text=True)
    rows = {}
    for line in result.stdout.splitlines():
        words = line.rsplit(None, 3)
        if len(words) == 4 and words[1].isdigit() and words[3].endswith("%"):
            rows[words[0]] = (int(words[1]), int(words[2]))
    return result, rows


def test_under_limit_counts_the_slice_four_times(tmp_path):
    result, rows = run(tmp_path, slice_netlist(3, 7, PHYSICAL), top_netlist())

    assert result.returncode == 0, result.stdout
    assert rows["mre_slice"] == (10, 3)
    assert rows["mre_top"] == (8, 2)
    assert rows["mre_top with mre_slice x4"] == (48, 14)
    assert "TAPCELL 2, FILLER 2, DECAP 2" in result.stdout
    assert "fakeram_256x128 1, fakeram_256x64 1" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS")


def test_share_of_exactly_the_limit_passes(tmp_path):
    result, rows = run(tmp_path, slice_netlist(8, 17, []))

    assert rows["mre_slice"] == (25, 8)
    assert result.returncode == 0, result.stdout


def test_over_limit_fails_when_physical_cells_are_left_out(tmp_path):
    # the six physical cells would bring the slice down to 22% if counted
    result, rows = run(tmp_path, slice_netlist(4, 8, PHYSICAL), top_netlist())

    assert result.returncode == 1, result.stdout
    assert rows["mre_slice"] == (12, 4)
    assert rows["mre_top with mre_slice x4"] == (56, 18)
    last = result.stdout.splitlines()[-1]
    assert last.startswith("FAIL")
    assert "mre_slice at 33.33%" in last
    assert "mre_top with mre_slice x4 at 32.14%" in last


def test_top_alone_leaves_the_slices_out(tmp_path):
    top = tmp_path / "mre_top.v"
    top.write_text(top_netlist())
    result = subprocess.run([sys.executable, str(SCRIPT), str(top)], capture_output=True, text=True)

    assert result.returncode == 0, result.stdout
    assert "mre_slice 4" in result.stdout
    assert "with mre_slice" not in result.stdout
