#!/usr/bin/env bash
set -euo pipefail

: "${EQUIV_TOP:?}" "${EQUIV_DIR:?}" "${EQUIV_NETLIST:?}" "${EQUIV_SOURCES:?}" "${EQUIV_LIBERTY:?}" "${EQUIV_CLOCKS:?}"
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}

if [ ! -s "$EQUIV_NETLIST" ]; then
    echo "equivalence: no netlist at $EQUIV_NETLIST" >&2
    exit 1
fi

# INPUTS
# The checker refuses inputs in its working folder, so they go one below.
cd "$EQUIV_DIR"
rm -rf in job.yaml report.json eqcheck.log
mkdir in

lib_options=()
for lib in $EQUIV_LIBERTY; do lib_options+=(--lib "$lib"); done
box_options=()
for box in ${EQUIV_BLACKBOXES:-}; do box_options+=(--blackbox "$box"); done
include_options=()
for folder in ${EQUIV_INCLUDES:-}; do include_options+=(-I "$folder"); done

# Scan outputs are tied low in the RTL and stitched later, so they are taken
# off both sides; scan_en is held low, which leaves the scan flops plain.
"$GATESYN" ref --top "$EQUIV_TOP" "${lib_options[@]}" "${box_options[@]}" \
    "${include_options[@]}" --remove-port scan_out --findings in/findings.txt -o in/reference.v $EQUIV_SOURCES \
    > reference.log 2>&1 || { tail -20 reference.log; exit 1; }

perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $1scan_out;/' \
    "$EQUIV_NETLIST" > in/netlist.v
if grep -Eq '^\s*output\b.*\bscan_out\b' in/netlist.v; then
    echo "equivalence: scan_out is still a port of the netlist copy" >&2
    exit 1
fi

hints=""
if [ -d "${EQUIV_STAGES:-}" ]; then
    cp -r "$EQUIV_STAGES" in/stages
    hints="hints: ['in/stages']"
fi

quoted_list() {
    local out="" item
    for item in "$@"; do out+="${out:+, }'$item'"; done
    echo "[$out]"
}
held_low() {
    local out="" item
    for item in "$@"; do out+="${out:+, }$item: 0"; done
    echo "$out"
}
clock_count=$(wc -w <<< "$EQUIV_CLOCKS")

# JOB
# With more than one clock the glitch rule on controls is off, so crossings
# are left to the crossing check of sign-off.
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(quoted_list $EQUIV_LIBERTY)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted_list $EQUIV_CLOCKS)"
    if [ "$clock_count" -gt 1 ]; then echo "control_rule: off"; fi
    if [ -n "${EQUIV_CONSTANTS:-}" ]; then
        echo "constants: {$EQUIV_CONSTANTS}"
    else
        echo "constants: {$(held_low ${EQUIV_HELD_LOW:-scan_en})}"
    fi
    if [ -n "${EQUIV_CLOCK_GATES:-}" ]; then echo "clock_gates: $EQUIV_CLOCK_GATES"; fi
    if [ -n "${EQUIV_RACE:-}" ]; then echo "race: $EQUIV_RACE"; fi
    if [ -n "$hints" ]; then echo "$hints"; fi
    echo "budget_wall_s: ${EQUIV_BUDGET_S:-1800}"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

# PROOF
# Only exit 0 is a pass: 2 means no answer, which is never taken as one.
status=0
"$EQCHECK" --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
