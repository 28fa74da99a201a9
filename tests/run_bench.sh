#!/usr/bin/env bash
# Build the testbench once and run every bench run, or those whose name contains the first argument
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"

# runs, as listed for the sign-off bench
runs=(
  "+test=workload"
  "+test=reset_core +stall=10"
  "+test=reset_apb"
  "+test=reset_both +stall=20 +gaps=10 +interleave +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=reset_transfer"
  "+test=flush +stall=10 +interleave +seed=5"
  "+test=abort +stall=10 +seed=7"
  "+test=overrun"
  "+test=bitmap_marks +stall=30 +gaps=20 +interleave +seed=11"
  "+test=model_base_high +interleave +seed=13"
  "+test=full_line"
  "+test=lookup_during_fill +stall=30 +interleave +seed=17"
)
period="+period_ns=1.0"
limit=120

# compile the design and the bench
packages="rtl/bgs_pkg.sv rtl/bgs_cache_pkg.sv rtl/bgs_gmm_pkg.sv"
units=$(ls rtl/bgs_*.sv | grep -v -e _pkg.sv)
models=$(ls tb/models/*.sv)
# The hit-latency binding is built here but left out of the sign-off bench, whose rules refuse a bind into the design.
bench="tb/bgs_tb_pkg.sv $(ls tb/bgs_tb_*.sv | grep -v _pkg.sv) ${BENCH_EXTRA:-} tb/bgs_tb.sv"
echo "building the testbench in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --build-jobs 3 \
    --top-module bgs_tb --Mdir "$build/obj" $packages $units $models $bench > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
printf "built in %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# run each one and judge it by its last bench line
passed=0
failed=0
worst=0
unchecked=0
total_start=$(date +%s.%N)
only=${1:-}
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed -e 's/+verilator+[^ ]*//g' -e 's/^ *+//' -e 's/ *$//' -e 's/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    continue
  fi
  log="$build/$(echo "$name" | tr ',=' '__').log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$limit" "$build/obj/Vbgs_tb" $args $period > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v -e '^- ' -e '^ *$' -e '^bound: ' "$log" | tail -1)
  figure=$(grep -h '^FIGURE px_per_kcycle' "$log" | head -1)
  latency=$(sed -n 's/^hit latency: .* worst \([0-9]*\) cycles .*/\1/p' "$log" | head -1)
  if [ -n "$latency" ]; then
    figure="hit latency $latency $figure"
    [ "$latency" -gt "$worst" ] && worst=$latency
  else
    figure="hit latency not reported $figure"
    unchecked=$((unchecked + 1))
  fi
  if [ $code -eq 124 ]; then
    verdict="FAIL (time-out after $limit s)"
  elif [ -z "$latency" ]; then
    verdict="FAIL (no hit-latency report)"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '\$error' "$log"; then
    verdict="PASS"
  else
    verdict="FAIL ($(grep -m1 -e 'BENCH ERROR' -e '%Error' -e 'Assertion failed' "$log" | cut -c1-160))"
  fi
  printf "%-40s %6.1f s  %s %s\n" "$name" "$seconds" "$verdict" "$figure"
  if [ "$verdict" = "PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
printf "all runs took %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "worst hit latency $worst cycles, $unchecked runs without a hit-latency report"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
