#!/usr/bin/env bash
# ============================================================================
# bench_runs.sh : own bench of acl_top built and run side by side
# ============================================================================
# Usage: scripts/bench_runs.sh LABEL TOP BENCH RTL_FOLDER OUT JOBS SECONDS RUN...
# Each RUN is NAME=PLUSARGS. Prints one line a run and LABEL PASS or FAIL.
set -uo pipefail
cd "$(dirname "$0")/.."

(( $# >= 8 )) || { echo "usage: scripts/bench_runs.sh LABEL TOP BENCH RTL_FOLDER OUT JOBS SECONDS RUN..."; exit 1; }
label=$1
top=$2
bench=$3
rtl_dir=${4%/}
out=$5
jobs=$6
run_seconds=$7
shift 7
export TMPDIR=/tmp

fail() {
  echo "$label FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[[ -f $bench ]] || fail "no bench $bench"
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

# Build, skipped when the sources and the command are unchanged. The C++
# is compiled at -O1, which builds in a fraction of the time of -Os and
# runs about as fast for these short runs.
sources="$rtl tb/models/fakeram_256x128.sv tb/models/icg_cell.v $bench"
command="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style
  --top-module $top -Mdir $out/obj -o sim -j $jobs --build-jobs $jobs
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
start=$SECONDS
for run in "$@"; do
  name=${run%%=*}
  log=$out/logs/$name.log
  rm -f "$log.status"
  (
    begin=$SECONDS
    # shellcheck disable=SC2086
    timeout "$run_seconds" "$out/obj/sim" ${run#*=} +verilator+quiet > "$log" 2> "$log.err"
    echo "$? $((SECONDS - begin))" > "$log.status"
  ) &
done
wait

failed=0
for run in "$@"; do
  name=${run%%=*}
  log=$out/logs/$name.log
  status=255
  seconds=0
  [[ -f $log.status ]] && read -r status seconds < "$log.status"
  # The simulator notes $finish on a line of its own after the verdict
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if (( status == 124 )); then
    echo "$name: FAIL time-out after $run_seconds s, see $log"
    failed=1
  elif [[ $last == "BENCH PASS" && $status -eq 0 ]]; then
    echo "$name: PASS ($seconds s) $(grep -m1 '^NOTE .*trials' "$log" | sed 's/^NOTE //')"
  elif [[ $last == "BENCH FAIL"* ]]; then
    echo "$name: FAIL ($seconds s) ${last#BENCH FAIL: }"
    failed=1
  else
    echo "$name: FAIL exit $status with no verdict line ($seconds s), see $log"
    failed=1
  fi
done
echo "runs took $((SECONDS - start)) s"

if (( failed )); then
  echo "$label FAIL"
  exit 1
fi
echo "$label PASS"
