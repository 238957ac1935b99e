#!/usr/bin/env bash
# Four-state RTL simulation in Icarus: no control output may be unknown after reset.
# With --no-reset the same run must fail, which shows that the check can see an X.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
plusargs=""
expect="FOUR-STATE PASS"
if [ "${1:-}" = "--no-reset" ]; then
  plusargs="+no_reset"
  expect="FOUR-STATE FAIL"
fi

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o "$out/xcheck.vvp" -s mcr_xcheck_tb \
  tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv "${rtl[@]}" tb/mcr_xcheck_tb.sv 2>&1 | tee "$out/compile.log"
timeout 300 vvp -n "$out/xcheck.vvp" $plusargs > "$out/run$plusargs.log" 2>&1 || true
tail -5 "$out/run$plusargs.log"
grep -q "^$expect" "$out/run$plusargs.log"
