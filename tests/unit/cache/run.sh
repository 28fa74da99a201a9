#!/bin/bash
# Cache unit tests, with a replay of each protocol model counterexample
#
# Usage: tests/unit/cache/run.sh [lanes]

set -u
root=$(realpath "$(dirname "$0")/../../..")
lanes=${1:-2}
obj=$root/build/unit/cache_n$lanes
mkdir -p "$obj"

# build
echo "cache unit tests: building with $lanes lanes in $obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 2 -Mdir "$obj" --top-module tb_cache \
    -GN_LANES=$lanes \
    "$root"/rtl/bgs_pkg.sv "$root"/rtl/bgs_cache_pkg.sv "$root"/rtl/bgs_gmm_pkg.sv "$root"/tb/models/*.sv \
    "$root"/rtl/bgs_sram.sv "$root"/rtl/bgs_cache_lookup.sv "$root"/rtl/bgs_cache_xbar.sv "$root"/rtl/bgs_cache_fill.sv \
    "$root"/rtl/bgs_cache_wb.sv "$root"/rtl/bgs_cache.sv \
    "$root"/tb/bgs_tb_hit_latency.sv "$root"/tb/bgs_tb_hit_latency_bind.sv "$root"/tests/unit/cache/tb_cache.sv \
    "$root"/tests/unit/bound/bgs_bound_checks.sv -o tb_cache \
    > "$obj/build.log" 2>&1; then
  tail "$obj/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run the directed tests, then random seeds
passed=0
failed=0
run() {
  local name=$1
  shift
  local out
  out=$(timeout 300 "$obj/tb_cache" "$@" 2>&1)
  if echo "$out" | grep -q "^PASS" && echo "$out" | grep -q "^bound: lookup rules held" \
      && ! echo "$out" | grep -q -e "Assertion failed" -e "%Error"; then
    passed=$((passed + 1))
    echo "$name: PASS"
  else
    failed=$((failed + 1))
    echo "$name: FAIL"
    echo "$out" | grep -E "FAIL|ERROR|Assertion|failed" | grep -v "^hit latency" | head -4 | sed 's/^/    /'
  fi
  echo "$out" | grep -e "^hit latency" -e "worst hit latency without" -e "^  covered" -e "^  round" -e "^bound: lookup" \
    | sed -e 's/^bound: //' -e 's/^ */    /'
}
for test in basic restart during_fill join_last_beat last_way busy_way pinned early_fill refetch join_dirty tag_write_starved other_way table_full flush drain; do
  run "$test" +TEST=$test
done
for seed in $(seq 1 12); do
  run "random seed $seed" +TEST=random +SEED=$seed
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
