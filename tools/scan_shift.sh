#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

usage() {
  echo "usage: $0 [--selftest] LEVEL" >&2
  exit 2
}

selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi
level=${1:-}
[[ -n $level && $# -eq 1 ]] || usage

# the top's own chains sit above the slices' 32 on scan_in and scan_out
case $level in
  mre_slice) port_base=0 ;;
  mre_top) port_base=32 ;;
  *) usage ;;
esac

threads=4
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
final=${SCAN_SHIFT_FINAL:-$root/build/$level/final}
netlist=$final/$level.v
chains=$final/scan_chains.tsv
build=$root/build/scan_shift/$level
for input in "$netlist" "$chains"; do
  if [[ ! -f $input ]]; then
    echo "FAIL: $input is missing"
    exit 1
  fi
done

run=$build/normal
if ((selftest)); then
  run=$build/selftest
fi
rm -rf "$run"
mkdir -p "$run"

# broken copy
if ((selftest)); then
  python3 scripts/scan_shift_setup.py break --netlist "$netlist" --chains "$chains" \
    --out "$run/$level.v" | tee "$run/break.log" || exit 1
  broken_chain=$(awk '/^broken chain/ {print $3}' "$run/break.log")
  netlist=$run/$level.v
fi

# testbench includes and cell models; at the top the slices' chains are
# shifted through the top's ports as well
block_chains=()
if [[ $level == mre_top ]]; then
  slice_chains=$root/build/mre_slice/final/scan_chains.tsv
  if [[ ! -f $slice_chains ]]; then
    echo "FAIL: $slice_chains is missing"
    exit 1
  fi
  for slice in 0 1 2 3; do
    block_chains+=(--block-chains "$slice_chains" $((8 * slice)))
  done
fi
python3 scripts/scan_shift_setup.py includes --level "$level" --netlist "$netlist" \
  --chains "$chains" --port-base "$port_base" "${block_chains[@]}" --out "$run" || exit 1
python3 scripts/scan_shift_setup.py vt-cells --models "$models" --out "$run/vt_cells.v" > /dev/null || exit 1

# file list
# The slice netlist stands in for the slice macros of the top.
{
  echo "+incdir+$run"
  for model in "$models"/asap7sc7p5t_*_RVT_*.v "$run/vt_cells.v"; do
    echo "-v $model"
  done
  ls "$root"/views/*.sv
  if [[ $level == mre_top ]]; then
    echo "$root/build/mre_slice/final/mre_slice.v"
  fi
  echo "$netlist"
  echo "$root/tb/scan_shift_tb.sv"
} > "$run/files.f"

# simulate
# The simulator works in the folder it starts in.
start=$SECONDS
(cd "$run" && poppy sim -f "$run/files.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" --seed 1) > "$run/sim.log" 2>&1
status=$?
elapsed=$((SECONDS - start))

# verdict
grep -E '^(PASS|FAIL)' "$run/sim.log"
passed=$(grep -c '^PASS chain' "$run/sim.log")
failed=$(grep -c '^FAIL chain' "$run/sim.log")
expected=$(cat "$run/chain_count")
echo "simulation: exit $status, $elapsed s, log $run/sim.log"

if ((!selftest)); then
  if [[ $status -eq 0 && $passed -eq $expected && $failed -eq 0 ]]; then
    echo "PASS: $level, $passed of $expected scan chains"
    exit 0
  fi
  echo "FAIL: $level, $passed of $expected scan chains passed"
  exit 1
fi

broken_bit=$((port_base + broken_chain))
if [[ $status -ne 0 && $failed -eq 1 && $passed -eq $((expected - 1)) ]] &&
   grep -q "^FAIL chain $broken_bit:" "$run/sim.log"; then
  echo "PASS: selftest, the broken chain on scan bit $broken_bit of $level fails"
  exit 0
fi
echo "FAIL: selftest, the broken chain on scan bit $broken_bit of $level was not reported alone"
exit 1
