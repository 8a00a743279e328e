#!/usr/bin/env bash
# ============================================================================
# port_reset.sh : register-port reset across withheld requests
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# RTL folder, build folder, seed and build jobs. At the nominal clk period
# the hub releases a withheld request before a reset that follows the
# request reaches it, so the runs take clk slower, as the interface allows.
rtl_dir=${1:-rtl}
out=${PORT_RESET_OUT:-build/port_reset}
seed=${PORT_RESET_SEED:-1}
jobs=${PORT_RESET_JOBS:-4}

runs=()
for clk_ns in 1.2 1.5; do
  for test in retire commit; do
    runs+=("${test}_$clk_ns=+test=$test +clk_ns=$clk_ns +seed=$seed")
  done
done
exec scripts/bench_runs.sh PORT-RESET acl_port_reset_tb tests/port_reset/acl_port_reset_tb.sv \
  "$rtl_dir" "$out" "$jobs" 60 "${runs[@]}"
