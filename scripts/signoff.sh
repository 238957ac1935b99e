#!/usr/bin/env bash
# make signoff: every stage to the final database and GDS, then the whole
# signoff run in every mode, with the hand-off views, the project's own
# checks on the final database (each also on a bad input), the four-state
# simulation and the layout picture beside it.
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

if ! step flow make final NUM_THREADS="$threads"; then
  echo "the flow stopped before the final database; nothing further is judged"
  cat "$summary"
  exit 1
fi

# The whole signoff run starts at once on its own cores; the hand-off views
# and the project's own checks run beside it on the rest.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
log=build/signoff_run.log
echo "=== signoff_run: signoff run signoff/mcr.toml -j $cores ${record[*]} --out build/signoff/mcr (in the background)"
signoff_start=$SECONDS
( signoff run signoff/mcr.toml -j "$cores" "${record[@]}" --out build/signoff/mcr > "$log" 2>&1
  echo $? > build/signoff_run.status ) &
signoff_pid=$!

side=${SIDE_THREADS:-4}
step handoff make handoff NUM_THREADS="$side"
step handoff_negative make handoff-negative NUM_THREADS="$side"
step own_checks make own-checks CHECK_ODB="$final" NUM_THREADS="$side"
step own_checks_negative make own-checks-negative CHECK_ODB="$final" NUM_THREADS="$side"
step clock_tree make clock-tree-check NUM_THREADS="$side"
step clock_tree_negative make clock-tree-check-negative NUM_THREADS="$side"
step spare_table make spare-table NUM_THREADS="$side"
step spare_table_negative make spare-table-negative NUM_THREADS="$side"
step four_state make four-state
step final_picture make final-picture

wait "$signoff_pid"
status=$(cat build/signoff_run.status 2>/dev/null || echo 1)
verdict=pass
[ "$status" -eq 0 ] || { verdict=FAIL; failed=$((failed + 1)); }
printf '%-26s %-5s %6d s\n' signoff_run "$verdict" $((SECONDS - signoff_start)) | tee -a "$summary"
line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
echo "signoff verdict: ${line:-none printed}" | tee -a "$summary"

echo "=== steps"
cat "$summary"
[ "$failed" -eq 0 ]
