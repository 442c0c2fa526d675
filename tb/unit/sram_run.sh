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
    grep -E '^FAIL|Error' "$1"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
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
        count "$out/$list/run.log"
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

# POWER-UP FILL
# Built once and run with each fill. The random words must repeat for one
# seed and change with it. A run that checks for the random fill without
# asking the model for it must fail, and so must an unknown fill name.
fill() {
    "$out/sram_fill/sram_fill" "$@" > "$out/sram_fill/$name.log" 2>&1
}

refused() {
    if [ $1 -ne 0 ] && ! grep -qE '^[0-9]+ passed, 0 failed$' "$out/sram_fill/$name.log"; then
        passed=$((passed + 1))
    else
        echo "FAIL: $2"
        failed=$((failed + 1))
    fi
}

run sram_fill sram_fill_tb
status=$?
if [ $status -eq 2 ]; then
    failed=$((failed + 1))
else
    count "$out/sram_fill/run.log"
    if [ $status -ne 0 ]; then
        failed=$((failed + 1))
    fi

    for name in seed7 seed7_again seed8 ones; do
        case $name in
            seed8) fill +sram_fill=random +sram_seed=8 ;;
            ones) fill +sram_fill=ones ;;
            *) fill +sram_fill=random +sram_seed=7 ;;
        esac
        status=$?
        count "$out/sram_fill/$name.log"
        if [ $status -ne 0 ]; then
            failed=$((failed + 1))
        fi
    done

    seven=$(grep '^fill signature' "$out/sram_fill/seed7.log")
    again=$(grep '^fill signature' "$out/sram_fill/seed7_again.log")
    eight=$(grep '^fill signature' "$out/sram_fill/seed8.log")
    if [ -n "$seven" ] && [ "$seven" = "$again" ] && [ -n "$eight" ] && [ "$seven" != "$eight" ]; then
        passed=$((passed + 1))
    else
        echo "FAIL: random fill does not repeat for one seed or does not change with it"
        failed=$((failed + 1))
    fi

    name=ignored
    fill +fill_check=random
    refused $? "memory without the random fill passed as filled"

    name=unknown
    fill +sram_fill=zeros
    refused $? "unknown fill name accepted"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
