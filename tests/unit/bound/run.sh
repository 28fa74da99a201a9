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
status=$?

# fail a run whose log shows that the lookup checker was not bound
missing=$(grep -L '^bound: lookup rules held' build/unit/bound/*.log | grep -v build.log)
if [ -n "$missing" ]; then
  echo "no lookup-rule report in: $missing"
  exit 1
fi
echo "lookup rules held for:"
for log in build/unit/bound/test_*.log; do
  echo "    $(basename "$log" .log): $(sed -n 's/^bound: lookup rules held for //p' "$log")"
done
exit $status
