#!/bin/bash
# Usage: SIMULATOR="COMMAND" scripts/netlist_sim.sh "PLUSARGS" NETLIST OUT_DIR ["EXPECTED LINE"]
# An expected line is an extended regular expression that some line of the log must match. DESIGN_JSON names
# the design description that gives the testbench (design.json unless given).
set -u -o pipefail
cd "$(dirname "$0")/.."

run=${1:-}
netlist=${2:-}
out_dir=${3:-}
expected=${4:-}
time_limit=${NETLIST_SIM_TIME_LIMIT:-3600}

fail() {
  echo "NETLIST SIM FAIL: $*" >&2
  exit 1
}

[ -n "$out_dir" ] || fail "usage: scripts/netlist_sim.sh \"PLUSARGS\" NETLIST OUT_DIR"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
read -r -a simulator <<< "$SIMULATOR"
read -r -a netlist_options <<< "${SIMULATOR_NETLIST_OPTIONS:-}"
read -r -a plusargs <<< "$run"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"
mkdir -p "$out_dir"

# CELL MODELS
scripts/cell_models.py "$out_dir/cells" "$netlist" > "$out_dir/cell_models.log" 2>&1 \
  || { cat "$out_dir/cell_models.log" >&2; fail "cell models"; }

# SOURCES
# The bench's own kit-cell models are left out, since the generated ones cover every cell of the netlist.
# Scan inputs, scan_en and test_mode stay at the bench's values of 0.
design=${DESIGN_JSON:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") || fail "$design"
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
sources=("$netlist" "$out_dir/cells/cells.v" tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v
  "${bench_files[@]}")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "source $file not found"
done
printf '%s\n' "${sources[@]}" > "$out_dir/sources.txt"

# RUN
log=$out_dir/sim.log
start=$(date +%s)
timeout "$time_limit" "${simulator[@]}" "${netlist_options[@]}" "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# Only the bench's pass line as the last line passes, so a compile error, a crash or a time-out fails
last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  tail -n 20 "$log" >&2
  fail "$run on $netlist: exit status $status after $seconds s, last line '$last' (log $log)"
fi
if [ -n "$expected" ] && ! grep -Eq -- "$expected" "$log"; then
  fail "$run on $netlist: no line matches '$expected' (log $log)"
fi
[ -z "$expected" ] || grep -E -- "$expected" "$log"
echo "NETLIST SIM PASS: $top $run on $netlist, $seconds s, log $log"
