#!/usr/bin/env bash
# ============================================================================
# reset_access.sh : core reset swept across register accesses
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# RTL folder, build folder, seed, runs and build jobs
rtl_dir=${1:-rtl}
out=${RESET_ACCESS_OUT:-build/reset_access}
seed=${RESET_ACCESS_SEED:-1}
tests=${RESET_ACCESS_TESTS:-alloc retire write commit read_id}
jobs=${RESET_ACCESS_JOBS:-8}

runs=()
for test in $tests; do
  runs+=("$test=+test=$test +seed=$seed")
done
exec scripts/bench_runs.sh RESET-ACCESS acl_reset_access_tb tests/reset_access/acl_reset_access_tb.sv \
  "$rtl_dir" "$out" "$jobs" 60 "${runs[@]}"
