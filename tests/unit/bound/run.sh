#!/bin/bash
# Top-level bench runs with checker modules bound into the design units
#
# The sign-off bench drives and watches the ports only, so the rules that the ports do not show are
# checked here, on the same runs.

set -u
root=$(realpath "$(dirname "$0")/../../..")
cd "$root"
echo "bound checks: building the bench with tests/unit/bound/bgs_bound_checks.sv"
BENCH_EXTRA=tests/unit/bound/bgs_bound_checks.sv BENCH_BUILD=build/unit/bound tests/run_bench.sh "$@"
