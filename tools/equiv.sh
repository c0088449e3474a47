#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--selftest] LEVEL NETLIST STAGES FOLDER" >&2
  exit 2
}

selftest=0
if [[ ${1:-} == --selftest ]]; then
  selftest=1
  shift
fi
[[ $# -eq 4 ]] || usage
level=$1
netlist=$2
stages=$3
folder=$4

threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
memory=${EQUIV_MEMORY_GB:-12}
clocks=(${EQUIV_CLOCKS:?})
scan_outputs=(scan_out)
scan_enable=scan_en

for input in "$netlist" "$stages/hints.lec"; do
  if [[ ! -f $input ]]; then
    echo "FAIL: $input is missing"
    exit 1
  fi
done

# the checker refuses a path through a symbolic link and any input in the
# folder it runs in, so it runs in the real folder with its inputs in in/
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cp -r "$stages" "$work/in/stages"
libs=()
for lib in $EQUIV_LIBS; do
  libs+=("$(realpath "$lib")")
done

# reference from the RTL, without the scan outputs
ref_args=()
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for box in ${EQUIV_BLACKBOXES:-}; do
  ref_args+=(--blackbox "$box")
done
for port in "${scan_outputs[@]}"; do
  ref_args+=(--remove-port "$port")
done
gatesyn ref --top "$level" "${ref_args[@]}" --threads "$threads" --findings "$work/out/ref_findings.txt" \
  -o "$work/in/${level}_ref.v" $EQUIV_RTL > "$work/out/ref.log" 2>&1 || {
  tail -20 "$work/out/ref.log"
  echo "FAIL: no reference for $level"
  exit 1
}

# netlist copy without the scan outputs or physical-only cells, and for the
# self-test with one AND gate turned into an OR gate
python3 - "$netlist" "$work/in/$level.v" "$level" "${scan_outputs[*]}" "${EQUIV_PHYSICAL_CELLS:-}" \
  "$selftest" > "$work/out/netlist.log" <<'EOF' || { cat "$work/out/netlist.log"; exit 1; }
import re
import sys
from collections import defaultdict

source, target, top, ports, physical, selftest = sys.argv[1:]
ports = ports.split()
text = open(source).read()

header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit(f"FAIL: no module {top} in {source}")
kept = [name for name in header.group(1).split(",") if name.strip() not in ports]
text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+%s\s*;" % re.escape(port),
                          r"\1wire\2 %s;" % port, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL: no output {port} in {source}")

if physical:
    cells = "|".join(re.escape(pattern).replace(r"\*", r"\S*") for pattern in physical.split())
    text, count = re.subn(r"^[ \t]*(?:%s)[ \t]+\S+\s*\([^;]*\);\n" % cells, "", text, flags=re.M)
    print(f"{count} physical-only instances left out")

# a changed gate deep in the control logic left the checker with no answer
# rather than a difference, so the gate changed here feeds flip-flop data alone
if selftest == "1":
    loads = defaultdict(list)
    gates = []
    for match in re.finditer(r"^[ \t]*(\w+)[ \t]+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        for pin, net in pins.items():
            if pin != "Y":
                loads[net].append((cell, pin))
        if cell.startswith("AND2x"):
            gates.append((match, pins["Y"]))
    for match, output in gates:
        if loads[output] and all(cell.startswith("SDF") and pin == "D" for cell, pin in loads[output]):
            break
    else:
        sys.exit("FAIL: selftest found no AND2 gate that feeds flip-flop data alone")
    cell, name = match.group(1), match.group(2)
    text = text[:match.start(1)] + "OR2" + cell[len("AND2"):] + text[match.end(1):]
    print(f"changed gate {name} from {cell} to OR2{cell[len('AND2'):]}")

open(target, "w").write(text)
EOF
cat "$work/out/netlist.log"

# job
quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}
{
  echo "input_paths:"
  echo "  - ['in/${level}_ref.v', 'in/${level}_ref.v.boxes']"
  echo "  - ['in/$level.v', 'in/${level}_ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "no_guess: true"
  echo "clock: $(quoted "${clocks[@]}")"
  # with several clocks the control rule must be off, which leaves glitches
  # and crossings to sign-off
  if ((${#clocks[@]} > 1)); then
    echo "control_rule: off"
  fi
  echo "constants: {$scan_enable: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "budget_rss_gb: $memory"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
} > "$work/job.yaml"

# check
start=$SECONDS
(cd "$work" && eqcheck --config job.yaml) > "$work/out/run.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
grep -o 'Verdict: .*' "$work/out/run.log" | cut -c 1-600
echo "equivalence: exit $status, $elapsed s, log $work/out/run.log"

# verdict
if ((!selftest)); then
  if ((status == 0)); then
    echo "PASS: $level netlist equals its RTL"
    exit 0
  fi
  echo "FAIL: $level netlist not proven equal to its RTL (exit $status)"
  exit 1
fi

if ((status == 1)); then
  echo "PASS: selftest, the changed copy of $level is found unequal"
  exit 0
fi
echo "FAIL: selftest, the changed copy of $level was not found unequal (exit $status)"
exit 1
