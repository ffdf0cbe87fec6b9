#!/usr/bin/env bash
set -euo pipefail
folder=$1
kit=$2
reference=$3

rm -rf "$folder"
mkdir -p "$folder/kit" "$folder/reference"

# RTL OF THE TREE
test -d rtl || { echo "formal: no rtl folder in $(pwd)"; exit 1; }
cp -r rtl "$folder/rtl"

# REFERENCE LANE
# The lane of the reference commit, with its clip, renamed so that both lanes
# can be read into one design, and with the clip's conditions replaced by
# the invariant.
git rev-parse --verify --quiet "$reference^{commit}" > /dev/null \
    || { echo "formal: commit $reference is not in this repository"; exit 1; }
lane="$folder/reference/sine_lane_reference.sv"
git show "$reference:rtl/tile/sine_lane.sv" | sed 's/^module sine_lane #(/module sine_lane_reference #(/' > "$lane"
grep -q '^module sine_lane_reference #(' "$lane" || { echo "formal: the lane of $reference was not renamed"; exit 1; }
bash formal/lane_invariant.sh "$lane"

# KIT MODELS
# As for a commit's sources, the frontend elaborates the black-boxed units
# and rejects the edge-sensitive paths in the cells' specify blocks.
sed '/^\s*specify/,/endspecify/d' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$folder/kit/cells.v"
test -s "$folder/kit/cells.v" || { echo "formal: no cell models"; exit 1; }
