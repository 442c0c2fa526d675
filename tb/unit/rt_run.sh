#!/bin/bash
set -u
BUILD=${BUILD:-build/rtl_b/unit}
THREADS=${THREADS:-4}
mkdir -p "$BUILD"
passed=0
failed=0

# RT_TESTS picks the units (both by default).
for test in ${RT_TESTS:-outfilt top}; do
  case $test in
    outfilt) generator=tb/unit/rt_vectors.py; vectors=tests/cases/units/outfilt ;;
    top) generator=tb/unit/rt_top_vectors.py; vectors=tests/cases/units/top ;;
  esac

  # The committed vectors must still match the reference model.
  rm -rf "$BUILD/$test.vectors"
  if ! python3 "$generator" "$BUILD/$test.vectors" || ! diff -rq "$vectors" "$BUILD/$test.vectors"; then
    echo "rt_$test: vectors differ from the reference model"
    failed=$((failed + 1))
    continue
  fi

  if ! verilator --binary --timing -j "$THREADS" --top-module "rt_${test}_tb" -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$BUILD/rt_$test" -o sim -f "tb/unit/rt_$test.f" > "$BUILD/rt_$test.build.log" 2>&1; then
    echo "rt_$test: build failed, see $BUILD/rt_$test.build.log"
    failed=$((failed + 1))
    continue
  fi

  "$BUILD/rt_$test/sim" | tee "$BUILD/rt_$test.log"
  if [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$BUILD/rt_$test.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
