#!/usr/bin/env bash
# ============================================================================
# gate_invariants.sh : every bench run with the internal invariants bound in
# ============================================================================
# Passes when no run has a near pair busy alone, a node command with another
# level than its write data, a load enable below a closed root gate, or an
# epoch-loop miss, and the epoch loop's drain has happened in some run.
# PROBE_EXTRA names an extra source and PROBE_PATCH a patch to a copy of the
# RTL, for a planted fault.
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "PROBE FAIL: $*"
  exit 1
}

out=build/probe
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/acl_top.json"))["files"]))')
if [[ -n ${PROBE_PATCH:-} ]]; then
  rm -rf "$out/patched"
  mkdir -p "$out/patched"
  cp -r rtl "$out/patched/"
  patch -s -p1 -d "$out/patched" < "$PROBE_PATCH" || fail "patch $PROBE_PATCH does not apply"
  rtl=$(for file in $rtl; do echo -n "$out/patched/$file "; done)
fi
runs=$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("designs/acl_top.json"))["bench"]["plusargs"]))')
[[ -n $runs ]] || fail "no bench runs in designs/acl_top.json"

rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module acl_tb -Mdir "$out/obj" -o sim -j 2 --build-jobs 2 \
  $rtl tb/models/fakeram_256x128.sv tb/models/icg_cell.v tb/acl_tb.sv \
  tests/probe/gate_invariants.sv tests/probe/epoch_loop.sv ${PROBE_EXTRA:-} > "$out/build.log" 2>&1 \
  || fail "simulator build, see $out/build.log"

failed=0
drains=0
drains_accept=0
for run in $runs; do
  log=$out/$run.log
  timeout 300 "$out/obj/sim" +test=$run +period_ns=0.909 > "$log" 2>&1
  grep -q '^BENCH PASS' "$log" || fail "bench run $run did not pass, see $log"
  line=$(grep '^PROBE near busy' "$log") || fail "run $run printed no probe counts, see $log"
  echo "$run: ${line#PROBE }"
  read -r alone mismatch load < <(echo "$line" |
    sed -E 's/.*alone ([0-9]+),.*level mismatch ([0-9]+),.*with a load ([0-9]+),.*/\1 \2 \3/')
  [[ $alone =~ ^[0-9]+$ && $mismatch =~ ^[0-9]+$ && $load =~ ^[0-9]+$ ]] || fail "unparsed probe line in $log"
  (( alone + mismatch + load == 0 )) || failed=1

  line=$(grep '^PROBE epoch loop drains' "$log") || fail "run $run printed no epoch-loop counts, see $log"
  echo "$run: ${line#PROBE }"
  read -r drained accepted loop_misses < <(echo "$line" |
    sed -E 's/.*drains ([0-9]+) with an accept ([0-9]+),.*misses ([0-9]+)$/\1 \2 \3/')
  [[ $drained =~ ^[0-9]+$ && $accepted =~ ^[0-9]+$ && $loop_misses =~ ^[0-9]+$ ]] ||
    fail "unparsed epoch-loop line in $log"
  (( loop_misses == 0 )) || failed=1
  drains=$((drains + drained))
  drains_accept=$((drains_accept + accepted))
done
(( failed == 0 )) || fail "an invariant broke, see the runs above"
(( drains > 0 )) || fail "no run drained an epoch, so the epoch loop was never exercised"
echo "PROBE PASS: $(echo $runs | wc -w) runs, $drains epoch drains ($drains_accept with a key accepted at the same edge)"
