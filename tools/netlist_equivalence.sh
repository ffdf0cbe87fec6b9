#!/usr/bin/env bash
set -euo pipefail

: "${EQUIV_TOP:?}" "${EQUIV_DIR:?}" "${EQUIV_GOLDEN:?}" "${EQUIV_CANDIDATE:?}" "${EQUIV_BOX_SOURCES:?}"
: "${EQUIV_LIBERTY:?}" "${EQUIV_CLOCKS:?}"
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}

for netlist in "$EQUIV_GOLDEN" "$EQUIV_CANDIDATE"; do
    if [ ! -s "$netlist" ]; then
        echo "equivalence: no netlist at $netlist" >&2
        exit 1
    fi
done

# INPUTS
# The checker refuses inputs in its working folder, so they go one below.
cd "$EQUIV_DIR"
rm -rf in job.yaml report.json eqcheck.log run.log boxes.log
mkdir in
cp "$EQUIV_GOLDEN" in/golden.v
cp "$EQUIV_CANDIDATE" in/candidate.v

# The netlists name the black boxes without their ports, which the
# reference writer gives from the golden's RTL.
lib_options=()
for lib in $EQUIV_LIBERTY; do lib_options+=(--lib "$lib"); done
box_options=()
for box in ${EQUIV_BLACKBOXES:-}; do box_options+=(--blackbox "$box"); done
"$GATESYN" ref --top "$EQUIV_TOP" "${lib_options[@]}" "${box_options[@]}" -o in/boxes.v $EQUIV_BOX_SOURCES \
    > boxes.log 2>&1 || { tail -20 boxes.log; exit 1; }
for box in ${EQUIV_BLACKBOXES:-}; do
    grep -q "^module $box\b" in/boxes.v.boxes || { echo "equivalence: no ports of $box in in/boxes.v.boxes" >&2; exit 1; }
done

quoted_list() {
    local out="" item
    for item in "$@"; do out+="${out:+, }'$item'"; done
    echo "[$out]"
}
clock_count=$(wc -w <<< "$EQUIV_CLOCKS")

# JOB
# Both netlists come from one synthesis script, so each register is paired
# with the register of its name and compared from the first frame. With
# more than one clock the glitch rule on controls is off.
{
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/boxes.v.boxes']"
    echo "  - ['in/candidate.v', 'in/boxes.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(quoted_list $EQUIV_LIBERTY)"
    echo "mode: strict"
    echo "registers: paired"
    echo "clock: $(quoted_list $EQUIV_CLOCKS)"
    if [ "$clock_count" -gt 1 ]; then echo "control_rule: off"; fi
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
