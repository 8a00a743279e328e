#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level to GDS, sign-off and the own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
out=build/signoff_all
mkdir -p "$out"
rm -f "$out/part_signoff.rc"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s)"
  fi
  tail -n 4 "$out/$name.log" | sed 's/^/    | /'
}

# Layouts, partition first, since the top reads its views and GDS. The
# partition's sign-off runs beside the top's layout, on the cores that the
# top's stages leave (PART_SIGNOFF_JOBS), and ends before the top's
# sign-off, whose levels check reads it.
step part_layout    make part-final part-views NUM_THREADS="$threads"
part_jobs=${PART_SIGNOFF_JOBS:-6}
(
  signoff run signoff/acl_part.toml -j "$part_jobs" --out build/signoff/acl_part \
    > "$out/part_signoff_run.log" 2>&1
  echo $? > "$out/part_signoff.rc"
) &
part_pid=$!
step top_layout     make top-gds NUM_THREADS="$threads"
wait "$part_pid"
step part_signoff   test "$(cat "$out/part_signoff.rc" 2>/dev/null)" = 0
tail -n 4 "$out/part_signoff_run.log" | sed 's/^/    | /'

step top_signoff    signoff run signoff/acl_top.toml -j "$threads" --out build/signoff/acl_top

# Own checks
step four_state     scripts/four_state.sh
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
step gate_probe     make gate-probe
step kit_update     make kit-update-check
step kit_estimate   make kit-update-estimate

# Partition ECO on the updated kit, from the partition built above
step part_eco       make part-eco part-eco-timing NUM_THREADS="$threads"
step part_eco_signoff  signoff run signoff/acl_part_eco.toml -j "$threads" --out build/signoff/acl_part_eco

echo
grep -h "^SIGNOFF" build/signoff/acl_part/*.log build/signoff/acl_top/*.log 2>/dev/null | head -2
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
