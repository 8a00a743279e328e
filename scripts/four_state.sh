#!/usr/bin/env bash
# ============================================================================
# four_state.sh : Icarus four-state run of the engine after reset
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/acl_top.json"))["files"]))')

iverilog -g2012 -o "$out/sim" -s acl_four_state_tb \
  $rtl tb/models/fakeram_256x128.sv tb/models/icg_cell.v tests/four_state/acl_four_state_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FOUR-STATE FAIL: compile"; exit 1; }

timeout 600 vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"
grep -q '^FOUR-STATE PASS' "$out/run.log"
