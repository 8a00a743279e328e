#!/usr/bin/env bash
# ============================================================================
# reset_access.sh : core reset swept across register accesses
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# RTL folder, build folder, seed, runs and build jobs
rtl_dir=${1:-rtl}
rtl_dir=${rtl_dir%/}
out=${RESET_ACCESS_OUT:-build/reset_access}
seed=${RESET_ACCESS_SEED:-1}
tests=${RESET_ACCESS_TESTS:-alloc retire write commit read_id}
jobs=${RESET_ACCESS_JOBS:-8}
run_seconds=60
export TMPDIR=/tmp

fail() {
  echo "RESET-ACCESS FAIL: $*"
  exit 1
}

[[ -d $rtl_dir ]] || fail "no RTL folder $rtl_dir"
mkdir -p "$out/logs"

# RTL of designs/acl_top.json, taken from the given folder
rtl=$(python3 - "$rtl_dir" <<'EOF'
import json, sys
folder = sys.argv[1]
files = json.load(open("designs/acl_top.json"))["files"]
print(" ".join(folder + "/" + f.split("/", 1)[1] for f in files))
EOF
) || fail "cannot read designs/acl_top.json"
for file in $rtl; do
  [[ -f $file ]] || fail "missing $file"
done

# Build, skipped when the sources and the command are unchanged. The C++
# is compiled at -O1, which builds in a fraction of the time of -Os and
# runs about as fast for these short runs.
sources="$rtl tb/models/*.sv tb/models/*.v tests/reset_access/acl_reset_access_tb.sv"
command="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style
  --top-module acl_reset_access_tb -Mdir $out/obj -o sim -j $jobs --build-jobs $jobs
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
for test in $tests; do
  log=$out/logs/$test.log
  rm -f "$log.status"
  (
    begin=$SECONDS
    timeout "$run_seconds" "$out/obj/sim" +test="$test" +seed="$seed" +verilator+quiet \
      > "$log" 2> "$log.err"
    echo "$? $((SECONDS - begin))" > "$log.status"
  ) &
done
wait

failed=0
for test in $tests; do
  log=$out/logs/$test.log
  status=255
  seconds=0
  [[ -f $log.status ]] && read -r status seconds < "$log.status"
  # The simulator notes $finish on a line of its own after the verdict
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if (( status == 124 )); then
    echo "$test: FAIL time-out after $run_seconds s, see $log"
    failed=1
  elif [[ $last == "BENCH PASS" && $status -eq 0 ]]; then
    echo "$test: PASS ($seconds s) $(grep -m1 '^NOTE .*trials' "$log" | sed 's/^NOTE //')"
  elif [[ $last == "BENCH FAIL"* ]]; then
    echo "$test: FAIL ($seconds s) ${last#BENCH FAIL: }"
    failed=1
  else
    echo "$test: FAIL exit $status with no verdict line ($seconds s), see $log"
    failed=1
  fi
done
echo "runs took $((SECONDS - start)) s"

if (( failed )); then
  echo "RESET-ACCESS FAIL"
  exit 1
fi
echo "RESET-ACCESS PASS"
