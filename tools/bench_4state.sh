#!/bin/bash
# Testbench runs in the four-state simulator
#
# Usage: tools/bench_4state.sh [name filter]
# Runs every plusargs entry of design.json's bench with the RTL, the behavioural macro models and
# the bench, and judges each run by its last line as sign-off does.

set -u
root=$(realpath "$(dirname "$0")/..")
cd "$root"
build=build/bench_4state
mkdir -p "$build"

# source list: packages, RTL, macro models, bench
python3 - "$build/files.f" <<'PY'
import json, sys
design = json.load(open("design.json"))
files = design["files"] + ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv",
                           "tb/models/fakeram7_64x21.sv", "tb/models/ICGx1_ASAP7_75t_R.sv",
                           "tb/models/INVx1_ASAP7_75t_R.sv", "tb/models/AOI22x1_ASAP7_75t_R.sv"] + design["bench"]["files"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
open(sys.argv[1] + ".runs", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
PY

passed=0
failed=0
only=${1:-}
while read -r args; do
  name=$(echo "$args" | sed -e 's/+verilator+[^ ]*//g' -e 's/^ *+//' -e 's/ *$//' -e 's/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    continue
  fi
  # the random start of a run comes from the simulator's own option, not Verilator's plusargs
  seed=1
  extra=()
  if [[ "$args" == *"+verilator+rand+reset+2"* ]]; then
    extra=(--two-state=random:3 --two-state-module bgs_top)
  fi
  plain=$(echo "$args" | sed -e 's/+verilator+[^ ]*//g')
  log="$build/$(echo "$name" | tr ',=' '__').log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 600 poppy sim -f "$build/files.f" --top bgs_tb --timescale 1ns/1ps --seed $seed --threads "${THREADS:-4}" \
    --cache "$build/cache" "${extra[@]}" $plain +period_ns=1.0 > "$log" 2>&1
  code=$?
  last=$(grep -v '^ *$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'BENCH ERROR' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict="FAIL (exit $code; $(grep -m1 -e 'BENCH ERROR' -e 'rror' "$log" | cut -c1-140))"
    failed=$((failed + 1))
  fi
  printf "%-55s %4d s  %s\n" "$name" $((SECONDS - start)) "$verdict"
done < "$build/files.f.runs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
