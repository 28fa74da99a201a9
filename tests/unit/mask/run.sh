#!/bin/bash
# Mask writer unit tests
set -u
root=$(realpath "$(dirname "$0")/../../..")
obj=$root/build/unit/mask
mkdir -p "$obj"

# build
echo "mask writer unit tests: building in $obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 1 -Mdir "$obj" --top-module tb_mask \
    "$root"/rtl/bgs_pkg.sv "$root"/rtl/bgs_cache_pkg.sv "$root"/tb/models/*.sv "$root"/rtl/bgs_clock_gate.sv "$root"/rtl/bgs_mask_stage.sv \
    "$root"/rtl/bgs_mask.sv "$root"/tests/unit/mask/tb_mask.sv "$root"/tests/unit/bound/bgs_bound_checks.sv -o tb_mask \
    > "$obj/build.log" 2>&1; then
  tail "$obj/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run each test
passed=0
failed=0
for test in plain bitmap_conflict; do
  out=$(timeout 60 "$obj/tb_mask" +TEST=$test 2>&1)
  if echo "$out" | grep -q "^PASS" && ! echo "$out" | grep -q -e "Assertion failed" -e "%Error"; then
    passed=$((passed + 1))
    echo "$test: PASS"
  else
    failed=$((failed + 1))
    echo "$test: FAIL"
    echo "$out" | grep -E "ERROR|Assertion|%Error" | head -4 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
