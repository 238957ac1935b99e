#!/usr/bin/env bash
# make signoff: every stage to GDS and the hand-off views, then the
# project's own checks on the final database (each also on a bad input),
# the four-state simulation and the whole signoff run in every mode.
# Each step's result is written to build/signoff_steps.txt; the script
# exits 1 if any step failed, and the signoff verdict is printed last.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
cores=${SIGNOFF_CORES:-$threads}
build=build/mcr
final=$build/6_final.odb
summary=build/signoff_steps.txt
mkdir -p build
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  "$@"
  local status=$?
  local verdict=pass
  [ "$status" -eq 0 ] || { verdict=FAIL; failed=$((failed + 1)); }
  printf '%-26s %-5s %6d s\n' "$name" "$verdict" $((SECONDS - start)) | tee -a "$summary"
  return $status
}

if ! step flow make final handoff NUM_THREADS="$threads"; then
  echo "the flow stopped before the final database; nothing further is judged"
  cat "$summary"
  exit 1
fi

step own_checks make own-checks CHECK_ODB="$final" NUM_THREADS="$threads"
step own_checks_negative make own-checks-negative CHECK_ODB="$final" NUM_THREADS="$threads"
step clock_tree make clock-tree-check NUM_THREADS="$threads"
step clock_tree_negative make clock-tree-check-negative NUM_THREADS="$threads"
step four_state make four-state

record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
log=build/signoff_run.log
step signoff_run bash -c "signoff run signoff/mcr.toml -j $cores ${record[*]} --out build/signoff/mcr > $log 2>&1"
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
echo "signoff verdict: ${verdict:-none printed}" | tee -a "$summary"

echo "=== steps"
cat "$summary"
[ "$failed" -eq 0 ]
