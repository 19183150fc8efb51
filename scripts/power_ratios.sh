#!/bin/bash
# Usage: scripts/power_ratios.sh NETLIST SPEF SDC OUT_DIR
# SIMULATOR and ROUTER give the commands, POWER_LIB_FILES the Liberty files and POWER_CORNER their
# corner. CELL_MODELS may name a folder that holds cells.v for the netlist. An empty SPEF leaves out
# the parasitics, and the result is then marked as such. POWER_LABEL names the layout in the report.
# DESIGN_JSON names the design description that gives the RTL and the testbench (design.json unless given).
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
spef=${2-}
sdc=${3:-}
out_dir=${4:-}
period_ns=0.909
idle_limit=15
quarter_limit=40
queue_mw=3.0
rob_mw=5.0
time_limit=1800

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

[ -n "$out_dir" ] || fail "usage: $0 NETLIST SPEF SDC OUT_DIR"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -z "$spef" ] || [ -f "$spef" ] || fail "parasitics $spef not found"
[ -f "$sdc" ] || fail "constraints $sdc not found"
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -n "${ROUTER:-}" ] || fail "ROUTER is not set"
[ -n "${POWER_LIB_FILES:-}" ] || fail "POWER_LIB_FILES is not set"
[ -n "${POWER_CORNER:-}" ] || fail "POWER_CORNER is not set"
read -r -a simulator <<< "$SIMULATOR"
read -r -a router <<< "$ROUTER"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"
command -v "${router[0]}" > /dev/null || fail "router command ${router[0]} not found"
for lib in $POWER_LIB_FILES; do
  [ -f "$lib" ] || fail "library $lib not found"
done
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

# Four processors at most, whatever thread count the simulator picks for itself
cpus=${POWER_CPUS:-$(taskset -c -p $$ | sed 's/.*: //' | python3 -c 'import sys
cpus = []
for part in sys.stdin.read().strip().split(","):
    low, _, high = part.partition("-")
    cpus += range(int(low), int(high or low) + 1)
print(",".join(map(str, cpus[:4])))')}
pinned=(taskset -c "$cpus")

# CLOCK
sdc_period=$(awk '/create_clock/ && /-name vclk/ {for (i = 1; i < NF; i++) if ($i == "-period") print $(i + 1)}' "$sdc")
[ -n "$sdc_period" ] || fail "no vclk period in $sdc"
python3 -c "import sys; period = float(sys.argv[1]); period = period / 1000 if period > 50 else period; \
sys.exit(abs(period - $period_ns) > 0.01 * $period_ns)" "$sdc_period" \
  || fail "vclk in $sdc is $sdc_period, not the testbench's $period_ns ns"

# SNAPSHOT
# The flow may rewrite its outputs during the runs, so every step reads one copy
cp "$netlist" "$out_dir/netlist.v" || fail "netlist not copied"
netlist=$out_dir/netlist.v
if [ -n "$spef" ]; then
  cp "$spef" "$out_dir/parasitics.spef" || fail "parasitics not copied"
  spef=$out_dir/parasitics.spef
fi

# CELL MODELS
cell_dir=${CELL_MODELS:-$out_dir/cells}
if [ -z "${CELL_MODELS:-}" ]; then
  python3 scripts/cell_models.py "$cell_dir" "$netlist" > "$out_dir/cell_models.log" 2>&1 \
    || { tail -n 5 "$out_dir/cell_models.log"; fail "cell models for $netlist not made"; }
fi
[ -f "$cell_dir/cells.v" ] || fail "no cells.v in $cell_dir"

# SOURCES
design=${DESIGN_JSON:-design.json}
[ -f "$design" ] || fail "design description $design not found"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
macro_models=(tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v)
rtl_sources=("${rtl[@]}" tb/models/*.v "${bench[@]}")
gate_sources=("$cell_dir/cells.v" "${macro_models[@]}" "$netlist" "${bench[@]}" tests/power_window_tb.sv)
for file in "${rtl_sources[@]}" "${gate_sources[@]}"; do
  [ -f "$file" ] || fail "source $file not found"
done

bench_passed() {
  local last
  last=$(grep -v '^[[:space:]]*$' "$1" | grep -v '^- ' | tail -n 1)
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$1"
}

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name {print $3}' "$1" | tail -n 1
}

declare -A status
verdict=0

# A step that stops a window early leaves "incomplete" in its status file, which the report fails.
for run in workload quarter idle; do
  status[$run]=ok
  rm -f "$out_dir/${run}"_*.log "$out_dir/${run}_enables.txt"
  echo incomplete > "$out_dir/${run}_status.txt"

  # WINDOW FROM THE RTL RUN
  rtl_log=$out_dir/${run}_rtl.log
  timeout "$time_limit" "${pinned[@]}" "${simulator[@]}" "${rtl_sources[@]}" --top balta_sau_tb \
    +test=$run +period_ns=$period_ns > "$rtl_log" 2>&1
  bench_passed "$rtl_log" || { echo "$run: the testbench fails on the RTL (log $rtl_log)"; status[$run]=FAIL; verdict=1; continue; }
  from_ns=$(figure "$rtl_log" ${run}_from_ns)
  to_ns=$(figure "$rtl_log" ${run}_to_ns)
  [ -n "$from_ns" ] && [ -n "$to_ns" ] || { echo "$run: no window in $rtl_log"; status[$run]=FAIL; verdict=1; continue; }

  # ACTIVITY OF THE NETLIST
  gate_log=$out_dir/${run}_gate.log
  raw_vcd=$out_dir/${run}_full.vcd
  vcd=$out_dir/${run}.vcd
  rm -f "$raw_vcd" "$vcd"
  start=$(date +%s)
  timeout "$time_limit" "${pinned[@]}" "${simulator[@]}" "${gate_sources[@]}" --top power_window_tb \
    +test=$run +period_ns=$period_ns +dump_file="$raw_vcd" +dump_from_ns="$from_ns" +dump_to_ns="$to_ns" \
    > "$gate_log" 2>&1
  echo "$run: netlist simulation $(($(date +%s) - start)) s, window $from_ns to $to_ns ns"
  if ! bench_passed "$gate_log"; then
    echo "$run: the testbench fails on the netlist (log $gate_log):"
    grep -m 3 '^ERROR\|BENCH FAIL' "$gate_log" | cut -c 1-160 | sed 's/^/  /'
    status[$run]=FAIL
    verdict=1
  elif [ "$(figure "$gate_log" ${run}_from_ns) $(figure "$gate_log" ${run}_to_ns)" != "$from_ns $to_ns" ]; then
    echo "$run: the netlist's window differs from the RTL's"
    status[$run]=FAIL
    verdict=1
  fi
  python3 scripts/vcd_window.py "$raw_vcd" "$vcd" --to-ns "$to_ns" > /dev/null || { status[$run]=FAIL; verdict=1; continue; }
  rm -f "$raw_vcd"

  # MACRO ENABLES
  python3 scripts/macro_enables.py "$vcd" --run $run > "$out_dir/${run}_enables.txt"
  enables_status=$?
  tail -n 1 "$out_dir/${run}_enables.txt"
  [ "$run" = quarter ] || [ $enables_status -eq 0 ] || verdict=1
  grep -q '^MACRO ENABLES ' "$out_dir/${run}_enables.txt" || { status[$run]=FAIL; verdict=1; continue; }

  # POWER
  power_log=$out_dir/${run}_power.log
  POWER_LIB_FILES="$POWER_LIB_FILES" POWER_NETLIST="$netlist" POWER_SPEF="$spef" POWER_SDC="$sdc" \
    POWER_VCD="$vcd" POWER_SCOPE=power_window_tb/bench/dut \
    timeout "$time_limit" "${pinned[@]}" "${router[@]}" scripts/power_ratios.tcl > "$power_log" 2>&1
  if ! grep -q '^POWER REPORT END' "$power_log"; then
    echo "$run: no power report in $power_log"
    tail -n 5 "$power_log" | sed 's/^/  /'
    status[$run]=FAIL
    verdict=1
  fi
  echo "${status[$run]}" > "$out_dir/${run}_status.txt"
done

# REPORT
report_options=()
[ -n "$spef" ] || report_options+=(--no-parasitics)
python3 scripts/power_report.py "$out_dir" --report "$out_dir/power_report.rst" \
  --label "${POWER_LABEL:-the layout}" --corner "$POWER_CORNER" --limit idle=$idle_limit --limit quarter=$quarter_limit \
  --ram-mw queue=$queue_mw --ram-mw rob=$rob_mw "${report_options[@]}" || verdict=1
exit $verdict
