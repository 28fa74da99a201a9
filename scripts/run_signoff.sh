#!/bin/bash
# Sign-off of bgs_top and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
SIGNOFF=${SIGNOFF:-signoff}
CONFIG=${CONFIG:-signoff/bgs_top.toml}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
passed=0
failed=0
failures=()

# run one check, log it and count it
check() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  echo "signoff: $name ..."
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# the sign-off command, every check in every mode
# shellcheck disable=SC2086
check signoff_run "$SIGNOFF" run "$CONFIG" -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)" build/signoff_logs/signoff_run.log | sed 's/^/    /'

# the targets that the command does not measure
check scan_shift make scan-shift-final
check reset_unknowns make reset-x-final
check slvt_and_utilization make check-final
check correlation make check-correlation
check correlation_by_class make check-correlation-classes
check release_goals make check-goals
check stage_margins make check-margins

for name in "${failures[@]}"; do
  echo "signoff: failed $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
