#!/usr/bin/env bash
# ==============================================================================
# activity.sh  Netlist bench run traced over its figure window
# ==============================================================================
set -euo pipefail

bench=$1
run=$2
out_dir=$3
mkdir -p "$out_dir"

# The bench prints the window of each run as FIGURE RUN_start_ns and RUN_end_ns.
# A first run without a trace reads it; the traced run must print the same.
common=(+verilator+seed+1 +verilator+rand+reset+2 +test="$run" +period_ns=1)

# A run passes on BENCH PASS with no BENCH FAIL or error before it
passed() {
  grep -qx 'BENCH PASS' "$1" && ! grep -qE '^(BENCH FAIL|%Error)' "$1"
}

timeout 600 "$bench" "${common[@]}" > "$out_dir/$run.probe.log" 2>&1
if ! passed "$out_dir/$run.probe.log"; then
  echo "activity: the $run run fails on the netlist, see $out_dir/$run.probe.log" >&2
  exit 1
fi
from_ns=$(awk -v key="${run}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$out_dir/$run.probe.log")
to_ns=$(awk -v key="${run}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$out_dir/$run.probe.log")
if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
  echo "activity: the $run run prints no ${run}_start_ns and ${run}_end_ns" >&2
  exit 1
fi

# traced run
timeout 900 "$bench" "${common[@]}" +window_from_ns="$from_ns" +window_to_ns="$to_ns" \
  +window_vcd="$out_dir/$run.raw.vcd" > "$out_dir/$run.trace.log" 2>&1
if ! passed "$out_dir/$run.trace.log" || ! grep -q '^window_trace: .* traced' "$out_dir/$run.trace.log"; then
  echo "activity: the traced $run run failed, see $out_dir/$run.trace.log" >&2
  exit 1
fi
if ! diff <(grep '^FIGURE' "$out_dir/$run.probe.log") <(grep '^FIGURE' "$out_dir/$run.trace.log") > /dev/null; then
  echo "activity: the traced $run run printed other figures than its probe" >&2
  exit 1
fi

# The static timing reader takes brackets inside an escaped name as a bus
# index unless they are escaped, as in the netlist's own names.
awk '/\$enddefinitions/ {body = 1}
     !body && $1 == "$var" {gsub(/\[/, "\\[", $5); gsub(/\]/, "\\]", $5)}
     {print}' "$out_dir/$run.raw.vcd" > "$out_dir/$run.vcd"
rm -f "$out_dir/$run.raw.vcd"
echo "$run $from_ns $to_ns" > "$out_dir/$run.window"
echo "activity: $run traced from $from_ns to $to_ns ns"
