#!/usr/bin/env bash
# ============================================================================
# port_reset.sh : register-port reset across withheld requests
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# RTL folder, build folder, seed, and runs as test_clk-period. At the
# nominal clk period the hub releases a withheld request before a reset
# that follows the request can reach it, so the runs take clk slower, as
# the interface allows.
rtl_dir=${1:-rtl}
rtl_dir=${rtl_dir%/}
out=${PORT_RESET_OUT:-build/port_reset}
seed=${PORT_RESET_SEED:-1}
runs=${PORT_RESET_RUNS:-retire_1.2 commit_1.2 retire_1.5 commit_1.5}
jobs=${PORT_RESET_JOBS:-4}
run_seconds=60
export TMPDIR=/tmp

fail() {
  echo "PORT-RESET FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[[ -d $rtl_dir ]] || fail "no RTL folder $rtl_dir"
mkdir -p "$out/logs"

# RTL of designs/acl_top.json, taken from the given folder
rtl=$(python3 - "$rtl_dir" <<'PY'
import json, sys
folder = sys.argv[1]
files = json.load(open("designs/acl_top.json"))["files"]
print(" ".join(folder + "/" + f.split("/", 1)[1] for f in files))
PY
) || fail "cannot read designs/acl_top.json"
for file in $rtl; do
  [[ -f $file ]] || fail "missing $file"
done

# Build, skipped when the sources and the command are unchanged
sources="$rtl tb/models/fakeram_256x128.sv tb/models/icg_cell.v tests/port_reset/acl_port_reset_tb.sv"
command="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style
  --top-module acl_port_reset_tb -Mdir $out/obj -o sim -j $jobs --build-jobs $jobs
  -MAKEFLAGS OPT_FAST=-O1 $sources"
stamp=$( (echo "$command"; cat $sources) | sha256sum | cut -c1-16)
start=$SECONDS
if [[ -x $out/obj/sim && $(cat "$out/obj/stamp" 2>/dev/null) == "$stamp" ]]; then
  echo "build of $rtl_dir unchanged"
else
  rm -rf "$out/obj"
  $command > "$out/build.log" 2>&1 || fail "simulator build, see $out/build.log"
  echo "$stamp" > "$out/obj/stamp"
  echo "built from $rtl_dir in $((SECONDS - start)) s"
fi

# Runs side by side, then one line each in order
for run in $runs; do
  log=$out/logs/$run.log
  rm -f "$log.status"
  (
    begin=$SECONDS
    timeout "$run_seconds" "$out/obj/sim" +test="${run%_*}" +clk_ns="${run##*_}" +seed="$seed" \
      +verilator+quiet > "$log" 2> "$log.err"
    echo "$? $((SECONDS - begin))" > "$log.status"
  ) &
done
wait

failed=0
for run in $runs; do
  log=$out/logs/$run.log
  status=255
  seconds=0
  [[ -f $log.status ]] && read -r status seconds < "$log.status"
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if (( status == 124 )); then
    echo "$run: FAIL time-out after $run_seconds s, see $log"
    failed=1
  elif [[ $last == "BENCH PASS" && $status -eq 0 ]]; then
    echo "$run: PASS ($seconds s) $(grep -m1 '^NOTE ' "$log" | sed 's/^NOTE [a-z]*: //')"
  elif [[ $last == "BENCH FAIL"* ]]; then
    echo "$run: FAIL ($seconds s) ${last#BENCH FAIL: }"
    failed=1
  else
    echo "$run: FAIL exit $status with no verdict line ($seconds s), see $log"
    failed=1
  fi
done

if (( failed )); then
  echo "PORT-RESET FAIL"
  exit 1
fi
echo "PORT-RESET PASS"
