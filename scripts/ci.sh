#!/usr/bin/env bash
# Landing checks: bench, mutants and coverage, flow through global placement with its floorplan checks, early sign-off, four-state
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${NUM_THREADS:-4}"
BUILD="${BUILD_DIR:-build/mcr}"
export BUILD_DIR="$BUILD"
passed=0
failed=0
failed_steps=""

record() {
  local name="$1" status="$2" seconds="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "=== $name: FAIL ($seconds s)"
  fi
}

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@"
  record "$name" $? $((SECONDS - start))
}

# A signoff verdict must be printed and must not be FAIL or ERROR
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  echo "verdict: ${verdict:-none}"
  [ "$status" -eq 0 ] && [ -n "$verdict" ] && ! echo "$verdict" | grep -qE 'FAIL|ERROR'
}

logs="$BUILD/ci"
mkdir -p "$logs"

# The bench and mutants need no layout, so they run beside the flow, on
# cores that the flow leaves free
echo "=== function: started beside the flow"
(
  start=$SECONDS
  signoff_step "$logs/function.log" signoff/mcr.toml -j "${CI_FUNCTION_CORES:-8}" \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out "$logs/function"
  status=$?
  echo $((SECONDS - start)) > "$logs/function.seconds"
  exit $status
) > "$logs/function.out" 2>&1 &
function_pid=$!

step flow make ci-flow NUM_THREADS="$THREADS"

wait "$function_pid"
function_status=$?
cat "$logs/function.out"
record function "$function_status" "$(cat "$logs/function.seconds" 2>/dev/null || echo ?)"

step early signoff_step "$logs/early.log" signoff/mcr.toml --early "$BUILD/3_1_global_place.odb" --out "$logs/early"
step four_state make four-state

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
