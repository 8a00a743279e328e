#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level to GDS, sign-off and the own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
eco_threads=${ECO_THREADS:-4}
# SIGNOFF_RELEASE=1 (make release) runs every sign-off configuration with
# its release bars, where nothing may stay open
release=${SIGNOFF_RELEASE:-0}
flags=()
if [ "$release" = 1 ]; then
  flags=(--release)
fi
# SIGNOFF_RECORD=1 (make signoff only) renews runs/signoff.csv from these
# runs, after a change that moves the figures. Sign-off refuses to record in
# a release run, which compares with the record instead.
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  if [ "$release" = 1 ]; then
    echo "a release run compares with runs/signoff.csv and cannot record it"
    exit 1
  fi
  flags=(--record)
fi
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
failures=()

tally() {
  local name=$1 code=$2 seconds=$3
  echo "=== $name"
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
    echo "    pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($seconds s)"
  fi
  tail -n 4 "$out/$name.log" | sed 's/^/    | /'
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  tally "$name" $? $((SECONDS - start))
}

# A chain of steps in the background, one after the other; each leaves its
# exit status and time beside its log, and gather reports them in order
chain_pids=()
chain() {
  local steps=$1
  (
    local name command start
    while IFS='|' read -r name command; do
      [ -n "$name" ] || continue
      start=$SECONDS
      bash -c "$command" > "$out/$name.log" 2>&1
      echo "$? $((SECONDS - start))" > "$out/$name.rc"
    done <<< "$steps"
  ) &
  chain_pids+=($!)
}

gather() {
  local name code seconds
  wait "${chain_pids[@]}"
  chain_pids=()
  for name in "$@"; do
    read -r code seconds < "$out/$name.rc" 2>/dev/null || { code=1; seconds=0; }
    tally "$name" "$code" "$seconds"
  done
}

for name in part_signoff part_eco part_eco_signoff top_eco top_eco_signoff four_state gate_probe kit_update; do
  rm -f "$out/$name.rc"
done

# ----------------------------------------------------------------------------
# Partition, then its sign-off and ECO beside the top's layout
# ----------------------------------------------------------------------------
# The partition's sign-off and ECO run on the cores that the top's stages
# leave, and end before the top's sign-off, whose levels check reads them
step part_layout    make part-final part-views NUM_THREADS="$threads"
part_jobs=${PART_SIGNOFF_JOBS:-6}
chain "part_signoff|signoff run signoff/acl_part.toml ${flags[*]} -j $part_jobs --out build/signoff/acl_part
part_eco|make part-eco part-eco-views part-eco-timing NUM_THREADS=$eco_threads
part_eco_signoff|signoff run signoff/acl_part_eco.toml ${flags[*]} -j $part_jobs --out build/signoff/acl_part_eco"
chain "four_state|scripts/four_state.sh
gate_probe|make gate-probe
kit_update|make kit-update-check"
step top_layout     make top-gds NUM_THREADS="$threads"
gather part_signoff part_eco part_eco_signoff four_state gate_probe kit_update

# ----------------------------------------------------------------------------
# Top sign-off and the frozen build's own checks beside the top's ECO and
# its sign-off
# ----------------------------------------------------------------------------
# The ECO's sign-off needs the top's ECO and the partition's ECO sign-off,
# never the frozen top's sign-off, so the two sign-offs overlap
eco_jobs=${TOP_ECO_SIGNOFF_JOBS:-6}
chain "top_eco|make top-eco top-eco-timing NUM_THREADS=$eco_threads
top_eco_signoff|signoff run signoff/acl_top_eco.toml ${flags[*]} -j $eco_jobs --out build/signoff/acl_top_eco"
step top_signoff    signoff run signoff/acl_top.toml "${flags[@]}" -j "$threads" --out build/signoff/acl_top
step part_targets   scripts/check_floorplan.sh build/part/6_final.odb
step scan_shift     make scan-shift
step idle_power     make idle-power
step flat_timing    make flat-timing
step clock_tree     make clock-tree
step clock_groups   python3 scripts/clock_groups.py build/hier/clock
step ir_total       make ir-total
step level_targets  make level-targets
step epoch_loop     make epoch-loop
step port_budgets   make port-budgets
step sizes          make sizes
step kit_estimate   make kit-update-estimate
step handoff        make handoff-frozen NUM_THREADS="$threads"
gather top_eco top_eco_signoff

# ----------------------------------------------------------------------------
# Own checks of the ECO build, and its hand-off views
# ----------------------------------------------------------------------------
step eco_checks     make eco-checks
step handoff_eco    make handoff-eco NUM_THREADS="$threads"

echo
# The verdict lines of the four sign-off runs, as their steps logged them
for name in part_signoff top_signoff part_eco_signoff top_eco_signoff; do
  grep -h "^SIGNOFF" "$out/$name.log" 2>/dev/null || echo "$name: no SIGNOFF line"
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
