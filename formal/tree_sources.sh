#!/usr/bin/env bash
set -euo pipefail
folder=$1
kit=$2

rm -rf "$folder"
mkdir -p "$folder/kit"

# RTL OF THE TREE
test -d rtl || { echo "formal: no rtl folder in $(pwd)"; exit 1; }
cp -r rtl "$folder/rtl"

# KIT MODELS
# As for a commit's sources, the frontend elaborates the black-boxed units
# and rejects the edge-sensitive paths in the cells' specify blocks.
sed '/^\s*specify/,/endspecify/d' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$folder/kit/cells.v"
test -s "$folder/kit/cells.v" || { echo "formal: no cell models"; exit 1; }
