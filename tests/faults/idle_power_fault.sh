#!/usr/bin/env bash
# ============================================================================
# idle_power_fault.sh : idle power check against forced clock gates
# ============================================================================
# Passes only when the idle power check fails on its verdict, with the
# partition's idle share above the limit or a clock gate of the partition
# open in the idle window. The fault is named by its file under tests/faults
# (default idle_gates_on).
set -uo pipefail
cd "$(dirname "$0")/../.."

fault=${1:-idle_gates_on}
[[ -f tests/faults/$fault.tcl ]] || { echo "FAULT MISSED: no tests/faults/$fault.tcl"; exit 1; }
out=build/power/$fault
log=build/power/$fault.log
mkdir -p "$out"
IDLE_POWER_FAULT=tests/faults/$fault.tcl IDLE_POWER_OUT=$out scripts/idle_power.sh > "$log" 2>&1
status=$?
tail -n 4 "$log"

verdict=$(grep '^IDLE POWER' "$log" | tail -n 1)
pattern='^IDLE POWER FAIL: partition ([0-9.]+)%, .*, gates open in idle ([0-9]+) partition'
if [[ $status -ne 0 && $verdict =~ $pattern ]] &&
   awk -v share="${BASH_REMATCH[1]}" -v gates="${BASH_REMATCH[2]}" \
     'BEGIN { exit !(share > 15 || gates > 0) }'; then
  echo "FAULT CAUGHT: $fault"
  exit 0
fi
echo "FAULT MISSED: $fault"
exit 1
