#!/bin/bash
# Usage: SIMULATOR="COMMAND" scripts/scan_shift.sh NETLIST SCAN_REPORT OUT_DIR
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
report=${2:-}
out_dir=${3:-}
bench=tests/scan_shift_tb.sv
time_limit=1800

fail() {
  echo "SCAN FAIL: $*" >&2
  exit 1
}

[ -n "$out_dir" ] || fail "usage: scripts/scan_shift.sh NETLIST SCAN_REPORT OUT_DIR"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$report" ] || fail "scan chain report $report not found"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
read -r -a simulator <<< "$SIMULATOR"
read -r -a netlist_options <<< "${SIMULATOR_NETLIST_OPTIONS:-}"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"
mkdir -p "$out_dir"

# CELL MODELS
scripts/cell_models.py "$out_dir/cells" "$netlist" > "$out_dir/cell_models.log" 2>&1 \
  || { cat "$out_dir/cell_models.log" >&2; fail "cell models"; }

# CHAINS
# Lengths come from the report and polarities from the netlist, with every chain traced from scan_in to
# scan_out. A trace that disagrees with the report fails, but the shift still runs.
scripts/scan_chains.py "$netlist" "$report" "$out_dir/chains.plusargs" > "$out_dir/chains.log" 2>&1
trace_status=$?
cat "$out_dir/chains.log"
[ -s "$out_dir/chains.plusargs" ] || fail "no chain description"
mapfile -t plusargs < <(tr ' ' '\n' < "$out_dir/chains.plusargs" | grep -v '^$')

# SHIFT
log=$out_dir/scan_shift.log
start=$(date +%s)
timeout "$time_limit" "${simulator[@]}" "${netlist_options[@]}" "$netlist" "$out_dir/cells/cells.v" \
  tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v "$bench" "${plusargs[@]}" > "$log" 2>&1
status=$?
echo "shift simulation: $(( $(date +%s) - start )) s, log $log"

# VERDICT
grep '^chain [0-9]*: ' "$log"
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [[ "$last" == "SCAN PASS"* ]] && [ "$trace_status" -eq 0 ]; then
  echo "$last"
  exit 0
fi
grep '^SCAN mismatch' "$log" | head -n 20 >&2
[ "$trace_status" -eq 0 ] || echo "chain trace failed (log $out_dir/chains.log)" >&2
fail "simulator exit status $status, last line '$last'"
