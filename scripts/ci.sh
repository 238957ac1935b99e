#!/usr/bin/env bash
# Landing checks: bench and mutants, flow through global placement, early sign-off, floorplan targets
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${NUM_THREADS:-4}"
passed=0
failed=0
failed_steps=""

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A signoff verdict must be printed and must not be FAIL or ERROR
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  echo "verdict: ${verdict:-none}"
  [ "$status" -eq 0 ] && [ -n "$verdict" ] && ! echo "$verdict" | grep -qE 'FAIL|ERROR'
}

mkdir -p build/ci

step function signoff_step build/ci/function.log signoff/mcr.toml \
  --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}" --out build/ci/function
step flow make ci-flow NUM_THREADS="$THREADS"
step early signoff_step build/ci/early.log signoff/mcr.toml --early build/mcr/3_place.odb --out build/ci/early
step floorplan make check-floorplan
step floorplan_fault make check-floorplan-fault
step four_state make four-state

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
