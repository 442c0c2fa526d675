#!/bin/sh
set -u
wrapper=${1:-rtl/rnc_sram.v}
out=${UNIT_BUILD:-build/unit}
passed=0
failed=0

run() {
    rm -rf "$out/$1"
    mkdir -p "$out/$1"
    sed "s|^rtl/rnc_sram.v$|$wrapper|" "tb/unit/$1.f" > "$out/$1/files.f"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
            --Mdir "$out/$1" -f "$out/$1/files.f" --top-module "$2" -o "$1" > "$out/$1/build.log" 2>&1; then
        grep -E '^%Error' "$out/$1/build.log" | head -20
        return 2
    fi
    "$out/$1/$1" > "$out/$1/run.log" 2>&1
}

count() {
    grep -E '^FAIL|Error' "$out/$1/run.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$1/run.log" | tail -n 1)
    if [ -n "$summary" ]; then
        passed=$((passed + ${summary%% *}))
        rest=${summary#*, }
        failed=$((failed + ${rest%% *}))
    else
        failed=$((failed + 1))
    fi
}

# DATA, LATENCY AND MASKS
# The kit's model drives dout unknown after each rising edge, so it also
# shows whether the capture registers load only after reads.
for list in sram_check sram_kit; do
    run $list sram_check_tb
    status=$?
    if [ $status -eq 2 ]; then
        failed=$((failed + 1))
    else
        count $list
        if [ $status -ne 0 ]; then
            failed=$((failed + 1))
        fi
    fi
done

# COLLISION MUST FIRE
run sram_collision sram_collision_tb
status=$?
if [ $status -ne 0 ] && grep -q 'Assertion failed in sram_collision_tb.u_sram' "$out/sram_collision/run.log"; then
    passed=$((passed + 1))
else
    echo "FAIL: colliding access not flagged"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
