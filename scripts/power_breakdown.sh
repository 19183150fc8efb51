#!/bin/bash
# Usage: scripts/power_breakdown.sh POWER_DIR SDC [DEPTH]
# Breaks the standard-cell power of the windows that scripts/power_ratios.sh left in POWER_DIR
# (netlist.v, parasitics.spef if any, workload.vcd, quarter.vcd and idle.vcd) down by unit and
# group. ROUTER gives the command, POWER_LIB_FILES the typical Liberty files and
# POWER_DRIVER_LIB_FILES the constraints' driver libraries, as for the ratios. Writes one cell
# dump for each window and the tables to POWER_DIR/breakdown.txt.
set -u -o pipefail
cd "$(dirname "$0")/.."

power_dir=${1:-}
sdc=${2:-}
depth=${3:-4}

fail() {
  echo "BREAKDOWN FAIL: $*"
  exit 1
}

[ -n "$sdc" ] || fail "usage: $0 POWER_DIR SDC [DEPTH]"
[ -f "$power_dir/netlist.v" ] || fail "no netlist.v in $power_dir"
[ -f "$sdc" ] || fail "constraints $sdc not found"
[ -n "${ROUTER:-}" ] || fail "ROUTER is not set"
[ -n "${POWER_LIB_FILES:-}" ] || fail "POWER_LIB_FILES is not set"
read -r -a router <<< "$ROUTER"
spef=
[ -f "$power_dir/parasitics.spef" ] && spef=$power_dir/parasitics.spef

dumps=()
for run in workload quarter idle; do
  vcd=$power_dir/$run.vcd
  [ -f "$vcd" ] || fail "no $run.vcd in $power_dir"
  POWER_NETLIST=$power_dir/netlist.v POWER_SPEF=$spef POWER_SDC=$sdc POWER_VCD=$vcd \
    POWER_SCOPE=power_window_tb/bench/dut BREAKDOWN_DUMP=$power_dir/breakdown_$run.tsv \
    "${router[@]}" scripts/power_breakdown.tcl > "$power_dir/breakdown_$run.log" 2>&1
  grep -q "BREAKDOWN DUMP WRITTEN" "$power_dir/breakdown_$run.log" \
    || { tail -n 5 "$power_dir/breakdown_$run.log"; fail "no cell dump for $run"; }
  dumps+=("$run=$power_dir/breakdown_$run.tsv")
done

{
  [ -n "$spef" ] || echo "NOTE: no parasitics were read"
  python3 scripts/power_breakdown.py "${dumps[1]}" "${dumps[0]}" "${dumps[2]}" --depth "$depth" --registers 30
} | tee "$power_dir/breakdown.txt"
