#!/bin/bash
# State cache model check

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-3}
limit=300

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool is not installed (the models need the Debian package rumur and a C compiler)"
    exit 2
  fi
done

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here/cache_messages.m" "$here/cache_pipeline.m")
fi

mkdir -p "$work"
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$work/$name.log"

  # generate and compile the verifier
  echo "== $name: generating the verifier"
  if ! rumur --deadlock-detection stuck --threads "$threads" "$model" --output "$work/$name.c" > "$work/$name.rumur.log" 2>&1; then
    cat "$work/$name.rumur.log"
    echo "== $name: FAIL (rumur rejected the model)"
    failed=1
    continue
  fi
  echo "== $name: compiling"
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log"
    echo "== $name: FAIL (the verifier did not compile)"
    failed=1
    continue
  fi

  # run it with a time limit and show its progress
  echo "== $name: checking, at most $limit s"
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$log" 2>&1 &
  pid=$!
  ticks=0
  while kill -0 "$pid" 2>/dev/null; do
    sleep 1
    ticks=$((ticks + 1))
    if [ $((ticks % 15)) -eq 0 ] && kill -0 "$pid" 2>/dev/null; then
      last=$(grep -E "states explored|liveness constraints" "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
      echo "   $(( $(date +%s) - start )) s: ${last:-no progress line yet}"
    fi
  done
  wait "$pid"
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -oE "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  # report the verdict
  if [ "$rc" -eq 124 ]; then
    echo "== $name: FAIL (no verdict within $limit s)"
    failed=1
  elif [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "== $name: PASS, ${states:-state count missing}, ${seconds} s"
  else
    grep -E "Assertion failed|invariant .* failed|deadlock|liveness property .* violated|read of undefined" "$log" | head -n 3 | sed 's/^[[:space:]]*/   /'
    echo "== $name: FAIL, ${states:-no state count}, ${seconds} s, trace in $log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "model check: FAIL"
  exit 1
fi
echo "model check: PASS"
