#!/usr/bin/env bash
# Landing checks: bench and mutants, flow through global placement with its floorplan checks, early sign-off, four-state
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

mkdir -p build/ci

# The bench and mutants need no layout, so they run beside the flow, on
# cores that the flow leaves free
echo "=== function: started beside the flow"
function_start=$SECONDS
signoff_step build/ci/function.log signoff/mcr.toml -j "${CI_FUNCTION_CORES:-8}" \
  --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}" --out build/ci/function > build/ci/function.out 2>&1 &
function_pid=$!

step flow make ci-flow NUM_THREADS="$THREADS"

wait "$function_pid"
function_status=$?
cat build/ci/function.out
record function "$function_status" $((SECONDS - function_start))

step early signoff_step build/ci/early.log signoff/mcr.toml --early "$BUILD/3_1_global_place.odb" --out build/ci/early
step four_state make four-state

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
