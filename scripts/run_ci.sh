#!/bin/bash
# CI steps of Lampwork-BGS

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# run one step, log it and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# reference model
step model_tests make test-model

# testbench runs in the four-state simulator
step bench_4state make bench-4state

# cache unit tests and protocol counterexample replays
step cache_unit make unit-cache

# mask writer unit tests
step mask_unit make unit-mask

# bench runs with checkers bound into the design units
step bound_checks make unit-bound

# sign-off groups on the sources
step signoff_function make signoff-function

# synthesis and the layout through global placement and scan stitch
step synthesis make synth
step global_place make gpl
step floorplan_check make check_gpl
step scan_shift make scan-shift
step reset_unknowns make reset-x

# equivalence of the stitched netlist with the RTL
step equivalence make equivalence

# constraints and taps on the placed design
step signoff_early make early

# the build without gates at the register enables (release 1.0's clock structure), through the
# stitch, with its proof, shift and reset check
ungated=(CLOCK_GATE_BITS=0 FLOW_DIR=build/ungated/flow EQ_DIR=build/ungated/eq)
step ungated_global_place make "${ungated[@]}" gpl check_gpl
step ungated_equivalence make "${ungated[@]}" equivalence
step ungated_scan_shift env SCAN_WORK=build/ungated/scan make "${ungated[@]}" scan-shift
step ungated_reset_unknowns env RESET_X_WORK=build/ungated/reset_x make "${ungated[@]}" reset-x

for name in "${failures[@]}"; do
  echo "ci: failed step $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
