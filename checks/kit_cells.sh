#!/usr/bin/env bash
# ==============================================================================
# kit_cells.sh  Kit cell models under every threshold-voltage name
# ==============================================================================
# Usage: kit_cells.sh OUTPUT_FOLDER
# The kit ships Verilog for its RVT cells only. The netlists also use the LVT
# (_L) and SLVT (_SL) cells, whose function is the same, so renamed copies are
# written at run time into OUTPUT_FOLDER, which lies outside the repository.

set -euo pipefail

output=${1:?usage: kit_cells.sh OUTPUT_FOLDER}
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# RVT files
shopt -s nullglob
files=("$source_dir"/asap7sc7p5t_*_RVT_*.v)
if [ ${#files[@]} -lt 5 ]; then
  echo "kit_cells: expected 5 RVT model files in $source_dir, found ${#files[@]}" >&2
  exit 1
fi

mkdir -p "$output"
cat "${files[@]}" > "$output/cells_R.v"

# Renamed copies
for suffix in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${suffix}/g" "$output/cells_R.v" > "$output/cells_${suffix}.v"
done

count=$(grep -c '^module ' "$output/cells_R.v")
if [ "$count" -lt 100 ]; then
  echo "kit_cells: only $count cell models in $output/cells_R.v" >&2
  exit 1
fi
echo "kit_cells: $count cells under the names _R, _L and _SL in $output"
