#!/usr/bin/env bash
# Runs every check of a landing and ends with the count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# A sign-off run passes when its verdict is PARTIAL, OPEN or PASS.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -n 1 "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# MODEL
step model python3 model/test_model.py

# UNIT TESTS
step unit_sram bash tb/unit/sram_run.sh
step unit_apb bash tb/unit/apb_run.sh
step unit_engine bash tb/unit/engine_run.sh
step unit_realtime bash tb/unit/rt_run.sh
step four_state make xprop
step four_state_bad_input make xprop_bad

# FUNCTION SIGN-OFF
step signoff_function signoff_step "$LOGS/signoff_function.out" signoff/kyle_rnc.toml \
    --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/signoff/ci_function -j "$THREADS"

# FLOW AT FULL SIZE
step flow_to_placement make THREADS="$THREADS" place
step early signoff_step "$LOGS/early.out" signoff/kyle_rnc.toml \
    --early build/kyle_rnc/placed.def --out build/signoff/ci_early -j "$THREADS"
step floorplan_check make THREADS="$THREADS" check_floorplan
step floorplan_check_bad_input make THREADS="$THREADS" check_floorplan_bad
step flow_to_gds make THREADS="$THREADS" route

# LAYOUT SIGN-OFF
# The routed layout fails CI on an unconstrained endpoint, an illegal macro,
# an open supply, an unrouted net, a rule of the technology LEF, an antenna or
# negative slack, unless signoff/pending lists it.
step signoff_layout signoff_step "$LOGS/signoff_layout.out" signoff/kyle_rnc.toml \
    --only equiv,structure,crossings,placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack,electrical,clocks \
    --out build/signoff/ci_layout -j "$THREADS"
step layout_rules make THREADS="$THREADS" rules
step layout_rules_bad_input make THREADS="$THREADS" rules_bad
step scan_chains make THREADS="$THREADS" scan_check
step scan_chains_bad_input make THREADS="$THREADS" scan_check_bad

# EQUIVALENCE
# The final netlist of this flow against the RTL, and a copy with one gate
# changed, which must end in a difference.
step equivalence make THREADS="$THREADS" equiv
step equivalence_bad_input make THREADS="$THREADS" equiv_bad

echo
if [ $failed -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
