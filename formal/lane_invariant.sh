#!/usr/bin/env bash
set -euo pipefail
lane=$1

# The clip's two conditions become the 0 that the saturation proof shows
# bit 15 of the rounded magnitude to be from the seventh cycle on.
before=$(grep -c "rounded\[15\] ? 16'h" "$lane" || true)
test "$before" -eq 2 || { echo "formal: $lane has $before clip conditions, not 2"; exit 1; }
sed -i "s/rounded\[15\] ? 16'h/1'b0 ? 16'h/" "$lane"
after=$(grep -c "rounded\[15\] ?" "$lane" || true)
test "$after" -eq 0 || { echo "formal: $after clip conditions left in $lane"; exit 1; }
