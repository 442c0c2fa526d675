#!/usr/bin/env bash
set -u

build=${BUILD:-build}/unit_engine
threads=${THREADS:-4}
mkdir -p "$build"

total_passed=0
total_failed=0

if python3 tb/unit/engine_vectors.py --check; then
    echo "PASS engine vectors reproduce"
    total_passed=$((total_passed + 1))
else
    echo "FAIL engine vectors differ from their generator"
    total_failed=$((total_failed + 1))
fi

for test in unit hop pause; do
    top=engine_${test}_tb
    log=$build/$test.log
    if ! verilator --binary --timing --assert -Wno-INITIALDLY -j "$threads" \
            --top-module "$top" -f "tb/unit/engine_$test.f" \
            --Mdir "$build/$test" -o "$top" > "$build/$test.build.log" 2>&1; then
        echo "FAIL $top does not build, see $build/$test.build.log"
        total_failed=$((total_failed + 1))
        continue
    fi
    "$build/$test/$top" > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL)|cycles|per cycle' "$log"
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$counts" ]; then
        echo "FAIL $top ended without its result line, see $log"
        total_failed=$((total_failed + 1))
        continue
    fi
    passed=${counts%% passed*}
    failed=${counts#*, }
    failed=${failed%% failed}
    if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
        failed=1
    fi
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
