#!/usr/bin/env bash
# Usage: tools/equiv.sh NETLIST RTL OUT_DIR (settings in tools/README.rst)
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST RTL OUT_DIR" >&2
  exit 2
fi
netlist=$(realpath -e "$1")
rtl_argument=$2
out_dir=$3

: "${LIB_FILES:?LIB_FILES is not set}"
EQUIV=${EQUIV:-eqcheck --threads 4}
EQUIV_REF=${EQUIV_REF:-gatesyn ref --threads 4}
EQUIV_TOP=${EQUIV_TOP:-balta_sau}
EQUIV_CLOCKS=${EQUIV_CLOCKS:-vclk hclk}
EQUIV_CONSTANTS=${EQUIV_CONSTANTS:-scan_en=0 test_mode=0}
EQUIV_RESETS=${EQUIV_RESETS:-vrst_n=0 hrst_n=0}
EQUIV_RESET_CYCLES=${EQUIV_RESET_CYCLES:-4}
EQUIV_REMOVE_PORTS=${EQUIV_REMOVE_PORTS:-}
EQUIV_WORDS=${EQUIV_WORDS:-}
EQUIV_STAGES=${EQUIV_STAGES:-}
EQUIV_GOLDEN_X=${EQUIV_GOLDEN_X:-free}
EQUIV_BUDGET_S=${EQUIV_BUDGET_S:-900}

# The checker takes its thread count from the job alone.
equiv_words=($EQUIV)
equiv_command=()
threads=4
for ((i = 0; i < ${#equiv_words[@]}; i++)); do
  case ${equiv_words[i]} in
    --threads) threads=${equiv_words[++i]} ;;
    --threads=*) threads=${equiv_words[i]#--threads=} ;;
    *) equiv_command+=("${equiv_words[i]}") ;;
  esac
done

# SOURCES
if [ -f "$rtl_argument" ] && [[ "$rtl_argument" != *.sv && "$rtl_argument" != *.v ]]; then
  mapfile -t rtl_files < <(grep -v '^[[:space:]]*\(#\|$\)' "$rtl_argument")
else
  read -r -a rtl_files <<< "$rtl_argument"
fi
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "equiv: no RTL files" >&2
  exit 2
fi
for file in "${rtl_files[@]}" $LIB_FILES $EQUIV_WORDS; do
  [ -f "$file" ] || { echo "equiv: missing $file" >&2; exit 2; }
done
if [ -n "$EQUIV_STAGES" ] && [ ! -f "$EQUIV_STAGES/hints.lec" ]; then
  echo "equiv: no stage files in $EQUIV_STAGES" >&2
  exit 2
fi
case $EQUIV_GOLDEN_X in
  free) ;;
  dont_care)
    # The checker refuses dont_care beside paired registers and the word-level reference.
    if [ -n "$EQUIV_WORDS" ]; then
      echo "equiv: EQUIV_GOLDEN_X=dont_care needs the reference of gatesyn ref, not EQUIV_WORDS" >&2
      exit 2
    fi ;;
  *)
    echo "equiv: EQUIV_GOLDEN_X is free or dont_care, not $EQUIV_GOLDEN_X" >&2
    exit 2 ;;
esac

# WORKING FOLDER
# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
mkdir -p "$out_dir"
work=$(realpath -e "$out_dir")
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log" \
  "$work/result.txt" "$work/usage.txt"
mkdir -p "$work/inputs"

# REMOVED PORTS
# Removed outputs become internal wires of the top module, so that their drivers stay as they are.
remove_ports() {
  python3 - "$1" "$2" "$EQUIV_TOP" $EQUIV_REMOVE_PORTS <<'PYTHON'
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"equiv: no module {top} in {source}")
names = [name.strip() for name in match.group(2).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"equiv: {top} has no port {port}")
    names.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"(\s*;)", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    # A port that also has a wire declaration of its own, as in the word-level reference, loses its output line.
    replacement = "" if wire.search(text) else r"\1wire\2" + port + r"\3"
    text, count = declaration.subn(replacement, text, count=1)
    if count != 1:
        sys.exit(f"equiv: no declaration of output {port} of its own in {source}")
    match = header.search(text)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
open(target, "w").write(text)
PYTHON
}

# NETLIST
remove_ports "$netlist" "$work/inputs/netlist.v"

# REFERENCE
# gatesyn ref also lists the findings of the RTL, such as reads past the end of an array, for either golden.
remove_options=()
for port in $EQUIV_REMOVE_PORTS; do
  remove_options+=(--remove-port "$port")
done
lib_options=()
for lib in $LIB_FILES; do
  lib_options+=(--lib "$lib")
done
$EQUIV_REF --top "$EQUIV_TOP" "${lib_options[@]}" "${remove_options[@]}" \
  --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; echo "equiv: FAIL, no reference" >&2; exit 1; }
[ -f "$work/inputs/ref.v.boxes" ] || { echo "equiv: FAIL, no box file beside the reference" >&2; exit 1; }
if [ -n "$EQUIV_WORDS" ]; then
  remove_ports "$(realpath -e "$EQUIV_WORDS")" "$work/inputs/words.v"
fi

# HINTS
hints=
if [ -n "$EQUIV_STAGES" ] && [ -z "$EQUIV_WORDS" ]; then
  cp -r "$EQUIV_STAGES" "$work/inputs/stages"
  hints="hints: ['inputs/stages']"
fi

# JOB
quoted_list() {
  local item list=
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}
constants=
for pair in $EQUIV_CONSTANTS; do
  constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done
resets=
for pair in $EQUIV_RESETS; do
  resets+="${resets:+, }${pair%%=*}: ${pair#*=}"
done
clocks=($EQUIV_CLOCKS)
# Several clocks leave no rule on pulses and crossings that the checker can apply.
control_rule=
[ ${#clocks[@]} -gt 1 ] && control_rule="control_rule: off"
{
  echo "input_paths:"
  if [ -n "$EQUIV_WORDS" ]; then
    echo "  - ['inputs/words.v']"
    echo "  - ['inputs/netlist.v']"
  else
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"
  fi
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted_list $LIB_FILES)"
  if [ -n "$EQUIV_WORDS" ]; then
    echo "registers: paired"
    echo "mode: strict"
    echo "coarse_cells: words"
  else
    echo "mode: replace"
    [ -n "$resets" ] && echo "reset: {$resets}" && echo "reset_cycles: $EQUIV_RESET_CYCLES"
    echo "coarse_cells: true"
  fi
  echo "golden_x: $EQUIV_GOLDEN_X"
  echo "clock: $(quoted_list "${clocks[@]}")"
  [ -n "$control_rule" ] && echo "$control_rule"
  [ -n "$constants" ] && echo "constants: {$constants}"
  [ -n "$hints" ] && echo "$hints"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
# The outer time-out stops a run that overstays its own budget; it counts as a failure.
set +e
(cd "$work" && /usr/bin/time -f 'wall %e s, peak memory %M KiB' -o "$work/usage.txt" \
  timeout --kill-after=60 $((EQUIV_BUDGET_S + 300)) "${equiv_command[@]}" --config job.yaml) > "$work/run.log" 2>&1
status=$?
set -e
tail -n 5 "$work/run.log"
cat "$work/usage.txt" 2>/dev/null || true
case $status in
  0) verdict="PASS: equivalent" ;;
  1) verdict="FAIL: not equivalent" ;;
  2) verdict="FAIL: no answer" ;;
  3) verdict="FAIL: netlist refused" ;;
  4) verdict="FAIL: job, library or reference refused" ;;
  124|137) verdict="FAIL: time-out" ;;
  *) verdict="FAIL: the checker could not run (exit $status)" ;;
esac
echo "equiv: $verdict, $(basename "$netlist")" | tee "$work/result.txt"
[ "$status" -eq 0 ]
