#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

mode=${1:-rtl}
seed=${SEED:-1}
build=$root/build/reset_sim
mkdir -p "$build"

write_list() {
  local list=$1
  shift
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/mre_top.json | sed "s|^|$root/|" > "$list"
  ls "$root"/views/*.sv "$root"/tb/models/*.sv >> "$list"
  echo "$root/tb/reset_x_tb.sv" >> "$list"
  for replacement in "$@"; do
    sed -i "s|^$root/rtl/$(basename "$replacement")\$|$replacement|" "$list"
  done
}

# the simulator works in the folder it starts in
simulate() {
  local name=$1
  local list=$2
  (cd "$build" && poppy sim -f "$list" --timescale 1ns/1ps --top reset_x_tb --seed "$seed") \
    > "$build/$name.log" 2>&1
  status=$?
  last=$(tail -n 1 "$build/$name.log")
}

case $mode in
  rtl)
    write_list "$build/rtl.f"
    simulate rtl "$build/rtl.f"
    echo "$last"
    [[ $status -eq 0 && $last == PASS:* ]]
    ;;

  --selftest)
    # A copy of the copy output without the reset of its valid flop must
    # leave cp_valid unknown once the port opens.
    broken=$build/broken
    mkdir -p "$broken"
    perl -0pe "s/(if \(rst_clear\) begin\s*\n\s*)out_copy <= 1'b0;\n\s*/\$1/" \
      rtl/mre_copy_output.sv > "$broken/mre_copy_output.sv"
    if cmp -s rtl/mre_copy_output.sv "$broken/mre_copy_output.sv"; then
      echo "FAIL: selftest could not remove the reset of out_copy"
      exit 1
    fi

    write_list "$build/broken.f" "$broken/mre_copy_output.sv"
    simulate broken "$build/broken.f"
    echo "$last"
    if [[ $status -ne 0 && $last =~ ^FAIL:.*cp[0-3]_valid ]]; then
      echo "PASS: selftest, the broken copy output fails (status $status)"
    else
      echo "FAIL: selftest, the broken copy output was not caught (status $status)"
      exit 1
    fi
    ;;

  *)
    echo "usage: $0 [rtl|--selftest]" >&2
    exit 2
    ;;
esac
