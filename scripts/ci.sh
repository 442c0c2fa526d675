#!/usr/bin/env bash
# Runs every check of a landing and ends with the count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
FUNCTION_JOBS=${FUNCTION_JOBS:-4}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
start_time=$SECONDS

# STEPS
# Each step leaves its log, its status and its time in LOGS. Steps of one
# chain run in order; chains run side by side.
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$LOGS/$name.log" 2>&1
    local status=$?
    echo "$status $((SECONDS - start))" > "$LOGS/$name.status"
    if [ $status -eq 0 ]; then
        echo "PASS $name ($((SECONDS - start)) s, at $((SECONDS - start_time)) s)"
    else
        echo "FAIL $name ($((SECONDS - start)) s, at $((SECONDS - start_time)) s)"
    fi
    return $status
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

CONFIG=signoff/kyle_rnc.toml

# The units that read ID run in the simulator, which reads the kit's tie
# cell as it is; Verilator reads its HI output as 0 on a bit of a vector
# (tools/sim.mk, unit-NAME). The output filter's unit and its vector check
# stay as tb/unit/rt_run.sh runs them; the top's vectors are checked here.
realtime_unit() {
    mkdir -p build/unit
    rm -rf build/unit/top.vectors
    python3 tb/unit/rt_top_vectors.py "$PWD/build/unit/top.vectors" || return
    diff -rq tests/cases/units/top build/unit/top.vectors || { echo "rt_top: vectors differ from the reference model"; return 1; }
    RT_TESTS=outfilt bash tb/unit/rt_run.sh || return
    make unit-rt_top || return
    make unit-rt_history
}

# MODEL, UNIT TESTS AND FUNCTION SIGN-OFF
# Simulation only, on FUNCTION_JOBS cores beside the flow.
function_chain() {
    step model python3 model/test_model.py
    step unit_sram bash tb/unit/sram_run.sh
    step unit_apb make unit-apb_cdc
    step unit_engine bash tb/unit/engine_run.sh
    step unit_realtime realtime_unit
    step four_state make xprop
    step four_state_bad_input make xprop_bad
    step signoff_function signoff_step "$LOGS/signoff_function.out" $CONFIG \
        --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/signoff/ci_function -j "$FUNCTION_JOBS"
}

# CHECKS OF THE PLACED DESIGN
placed_chain() {
    step early signoff_step "$LOGS/early.out" $CONFIG \
        --early build/kyle_rnc/placed.def --out build/signoff/ci_early -j 2
    step floorplan_check make THREADS="$THREADS" check_floorplan
    step floorplan_check_bad_input make THREADS="$THREADS" check_floorplan_bad
}

# LAYOUT SIGN-OFF
# The routed layout fails CI on an unconstrained endpoint, an illegal macro,
# an open supply, an unrouted net, a rule of the technology LEF, an antenna or
# negative slack, or a change to what release 1.4 keeps from 1.3, unless the
# open-items list holds it.
layout_chain() {
    step signoff_layout signoff_step "$LOGS/signoff_layout.out" $CONFIG \
        --only equiv,structure,crossings,frozen,placement,macros,grid,routing,antenna,constrained,sdc,exceptions,slack,electrical,clocks \
        --out build/signoff/ci_layout -j "$THREADS"
}

# OWN CHECKS OF THE ROUTED DESIGN
rules_chain() {
    step layout_rules make THREADS="$THREADS" rules
    step layout_rules_bad_input make THREADS="$THREADS" rules_bad
    step pin_order make THREADS="$THREADS" check_pin_order
    step pin_order_bad_input make THREADS="$THREADS" check_pin_order_bad
    step spare_cells make THREADS="$THREADS" check_spares
    step spare_cells_bad_input make THREADS="$THREADS" check_spares_bad
}

scan_chain() {
    step scan_chains make THREADS="$THREADS" scan_check
    step scan_chains_bad_input make THREADS="$THREADS" scan_check_bad
}

# CLOCK TARGETS
clock_chain() {
    step clock_check make THREADS="$THREADS" check_clock
    step clock_check_bad_input make THREADS="$THREADS" check_clock_bad
}

# EQUIVALENCE
# The final netlist of this flow against the RTL, and a copy with one gate
# changed, which must end in a difference.
equivalence_chain() {
    step equivalence make THREADS="$THREADS" equiv
    step equivalence_bad_input make THREADS="$THREADS" equiv_bad
}

# FLOW AT FULL SIZE
# The placed checks run beside the rest of the flow, and the routed checks
# side by side once it has reached GDS.
flow_chain() {
    step flow_to_placement make THREADS="$THREADS" place || return
    placed_chain &
    if step flow_to_gds make THREADS="$THREADS" route; then
        layout_chain &
        rules_chain &
        scan_chain &
        clock_chain &
        equivalence_chain &
    fi
    wait
}

function_chain &
flow_chain &
wait

# SUMMARY
steps="model unit_sram unit_apb unit_engine unit_realtime four_state four_state_bad_input signoff_function
    flow_to_placement early floorplan_check floorplan_check_bad_input flow_to_gds signoff_layout
    layout_rules layout_rules_bad_input pin_order pin_order_bad_input spare_cells spare_cells_bad_input scan_chains scan_chains_bad_input clock_check clock_check_bad_input equivalence equivalence_bad_input"
passed=0
failed=0
failures=()
echo
for name in $steps; do
    if [ ! -f "$LOGS/$name.status" ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (not run, since a step before it failed)"
        continue
    fi
    read -r status seconds < "$LOGS/$name.status"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($seconds s), last lines of $LOGS/$name.log:"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/    /'
    fi
done
echo "total $((SECONDS - start_time)) s"
if [ $failed -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
