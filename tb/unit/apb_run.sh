#!/bin/sh
set -u
list=${1:-tb/unit/apb_cdc.f}
out=${UNIT_BUILD:-build/unit}/apb_cdc
rm -rf "$out"
mkdir -p "$out"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --Mdir "$out" -f "$list" --top-module apb_cdc_tb -o apb_cdc > "$out/build.log" 2>&1; then
    grep -E '^%Error' "$out/build.log" | head -20
    echo "0 passed, 1 failed"
    exit 1
fi

"$out/apb_cdc" > "$out/run.log" 2>&1
status=$?
grep -E '^FAIL|^ +(read|waits|offset)|Error' "$out/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || [ "${summary#*, }" != "0 failed" ]; then
    echo "${summary:-0 passed, 1 failed}"
    exit 1
fi
echo "$summary"
