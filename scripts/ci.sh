#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# One step: a name and a command; the log is kept under build/ci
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
  tail -n 25 "$out/$name.log" | sed 's/^/    | /'
}

# Sign-off, function groups
step lock           signoff lock
step part_function  signoff run signoff/acl_part.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/signoff_ci/acl_part
step top_function   signoff run signoff/acl_top.toml  -j "$threads" --only lock,design,bench,mutants,coverage --out build/signoff_ci/acl_top

# Own simulations and kit checks
step four_state     scripts/four_state.sh
step reset_access   make reset-access
step reset_fault    make reset-access-fault
step port_reset     make port-reset
step port_fault     make port-reset-fault
step gate_probe     make gate-probe
step kit_update     make kit-update-check

# Partition to global placement, then early sign-off on every level
step part_flow      make ci-part NUM_THREADS="$threads"
step part_targets   scripts/check_floorplan.sh build/part/3_place.odb
step part_early     signoff run signoff/acl_part.toml -j "$threads" --early build/part/3_place.odb --out build/signoff_ci/acl_part.early
step top_synth      make top-synth NUM_THREADS="$threads"
step top_early      signoff run signoff/acl_top.toml -j "$threads" --early build/top/1_synth.v --out build/signoff_ci/acl_top.early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
