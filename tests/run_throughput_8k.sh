#!/usr/bin/env bash
# Throughput run on full 8K frames, outside CI
set -u
cd "$(dirname "$0")/.."

build=build/throughput_8k
mkdir -p "$build"
limit=${LIMIT_SECONDS:-10800}

# compile the design and the full-size bench
packages="rtl/bgs_pkg.sv rtl/bgs_cache_pkg.sv rtl/bgs_gmm_pkg.sv"
units=$(ls rtl/bgs_*.sv | grep -v -e _pkg.sv)
models=$(ls tb/models/*.sv)
bench="tb/bgs_tb_pkg.sv tb/bgs_tb_apb.sv tb/bgs_tb_axi_mem.sv tb/throughput/bgs_tb_8k.sv"
echo "building the 8K testbench in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --build-jobs 4 \
    --top-module bgs_tb_8k --Mdir "$build/obj" $packages $units $models $bench > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "throughput_8k FAIL"
  exit 1
fi
printf "built in %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# run on one thread and show the frames as they finish
log=$build/run.log
usage=$build/usage.txt
echo "running bgs_tb_8k $*, log in $log"
run_start=$(date +%s.%N)
# shellcheck disable=SC2068
/usr/bin/time -v -o "$usage" timeout "$limit" "$build/obj/Vbgs_tb_8k" $@ 2>&1 | tee "$log" |
  grep --line-buffered -e '^frame' -e '^FIGURE' -e 'BENCH'
code=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
memory=$(sed -n 's/.*Maximum resident set size (kbytes): *//p' "$usage")
printf "ran in %.0f s, peak memory %s MB\n" "$seconds" "$(( ${memory:-0} / 1024 ))"

# judge the run by its last bench line
last=$(grep -v -e '^- ' -e '^ *$' "$log" | tail -1)
if [ "$code" -eq 124 ]; then
  echo "throughput_8k FAIL (time-out after $limit s)"
  exit 1
elif [ "$last" = "BENCH PASS" ] && grep -q '^FIGURE px_per_kcycle_8k' "$log" &&
    ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '\$error' "$log"; then
  echo "throughput_8k PASS"
else
  echo "throughput_8k FAIL ($(grep -m1 -e 'BENCH ERROR' -e '%Error' -e 'Assertion failed' "$log" | cut -c1-160))"
  exit 1
fi
