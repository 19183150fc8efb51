#!/bin/bash
# Usage: SIMULATOR="COMMAND" scripts/xcheck.sh OUT_DIR [SOURCE_LIST]
# SOURCE_LIST names the design's files, one a line, in compile order. Without it, the RTL of the design
# description (DESIGN_JSON, design.json unless given) and the simulation models in tb/models are taken.
set -u -o pipefail
cd "$(dirname "$0")/.."

out_dir=${1:-}
source_list=${2:-}
bench=tests/xcheck_tb.sv
time_limit=600

fail() {
  echo "XCHECK FAIL: $*" >&2
  exit 1
}

[ -n "$out_dir" ] || fail "no output folder given"

# SIMULATOR
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
read -r -a simulator <<< "$SIMULATOR"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"

# SOURCES
sources=()
if [ -n "$source_list" ]; then
  [ -f "$source_list" ] || fail "source list $source_list not found"
  while read -r line; do
    line=${line%%#*}
    line=${line//[[:space:]]/}
    [ -n "$line" ] && sources+=("$line")
  done < "$source_list"
else
  design=${DESIGN_JSON:-design.json}
  [ -f "$design" ] || fail "design description $design not found"
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  mapfile -t -O "${#sources[@]}" sources < <(ls tb/models/*.v | sort)
fi
[ "${#sources[@]}" -gt 0 ] || fail "no design sources"
for file in "${sources[@]}" "$bench"; do
  [ -f "$file" ] || fail "source $file not found"
done

# RUN
mkdir -p "$out_dir"
log=$out_dir/xcheck.log
timeout "$time_limit" "${simulator[@]}" "${sources[@]}" "$bench" > "$log" 2>&1
status=$?

# VERDICT
# Only a clean exit with the bench's own pass line passes, so a crash, a time-out or a
# compile error fails
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "XCHECK PASS" ] && ! grep -q '^XCHECK FAIL' "$log"; then
  echo "XCHECK PASS: ${#sources[@]} sources, log $log"
  exit 0
fi
if grep -q '^XCHECK unknown' "$log"; then
  grep '^XCHECK unknown' "$log" | head -n 10 >&2
else
  tail -n 20 "$log" >&2
fi
fail "simulator exit status $status, last line '$last' (log $log)"
