#!/usr/bin/env bash
# ==============================================================================
# busy.sh  Busy shares of the RTL bench over a netlist window
# ==============================================================================
set -euo pipefail

bench=$1
run=$2
window_file=$3
result=$4

read -r name from_ns to_ns < "$window_file"
if [ "$name" != "$run" ] || [ -z "$to_ns" ]; then
  echo "busy: no window of the $run run in $window_file" >&2
  exit 1
fi

log=$result.log
timeout 600 "$bench" +verilator+seed+1 +verilator+rand+reset+2 +test="$run" +period_ns=1 \
  +busy_from_ns="$from_ns" +busy_to_ns="$to_ns" > "$log" 2>&1 || true
if ! grep -qx 'BENCH PASS' "$log" || grep -qE '^(BENCH FAIL|%Error)' "$log"; then
  echo "busy: the $run run fails on the RTL, see $log" >&2
  exit 1
fi

# The RTL run must find the same window as the netlist run, or the shares
# would describe other cycles than the power figures.
rtl_from=$(awk -v key="${run}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
rtl_to=$(awk -v key="${run}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
if [ "$rtl_from" != "$from_ns" ] || [ "$rtl_to" != "$to_ns" ]; then
  echo "busy: the RTL window of $run is $rtl_from to $rtl_to ns, the netlist window $from_ns to $to_ns ns" >&2
  exit 1
fi

# one line per context or lane: kind, instance, index, cycles, busy and issue counts
awk '$1 == "BUSY" {print $2, $3, $4, $6, $8, $10}' "$log" > "$result.new"
contexts=$(awk '$1 == "context"' "$result.new" | wc -l)
lanes=$(awk '$1 == "lane"' "$result.new" | wc -l)
if [ "$contexts" -eq 0 ] || [ "$lanes" -eq 0 ] || awk '$4 == 0 {found = 1} END {exit !found}' "$result.new"; then
  echo "busy: $contexts contexts and $lanes lanes counted in the $run window, see $log" >&2
  rm -f "$result.new"
  exit 1
fi
mv "$result.new" "$result"
echo "busy: $run, $contexts contexts and $lanes lanes from $from_ns to $to_ns ns"
