#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of both routed levels for chip integration
# ============================================================================
# Writes build/handoff/acl_part and build/handoff/acl_top (build/handoff_eco
# for the kit-update ECO build), each with the
# level's GDS, abstract (LEF), timing models of the func and shift modes at
# the slow, typical and fast corners (Liberty), netlist, parasitics (SPEF)
# and constraints of both modes (SDC), then reads them back
# (flow/handoff_check.tcl, flow/handoff_gds.py).
# The routed databases must exist: make handoff builds them first.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

threads=${NUM_THREADS:-8}
export NUM_THREADS=$threads
openroad_run() {
  openroad -no_init -no_splash -threads "$threads" -exit "$@"
}
# The frozen build, or with HANDOFF_BUILD=eco the kit-update ECO's
# databases, its raised-capacitance extractions and the updated kit
export HANDOFF_BUILD=${HANDOFF_BUILD:-frozen}
case $HANDOFF_BUILD in
  frozen)
    part=build/part/6_final
    part_views=build/part/views
    top=build/top/6_final
    out=build/handoff
    check_env=() ;;
  eco)
    part=build/part_eco/4_final
    part_views=build/part_eco/views
    top=build/top_eco/4_final
    out=build/handoff_eco
    check_env=(HANDOFF_LIB_DIR=build/kit_update/lib HANDOFF_RC=build/kit_update/setRC.tcl) ;;
  *)
    fail "HANDOFF_BUILD must be frozen or eco, not $HANDOFF_BUILD" ;;
esac
logs=$out/logs
rm -rf "$out"
mkdir -p "$out/acl_part" "$out/acl_top" "$logs"

for file in $part.odb $part.gds $part.v $part.spef $part_views/acl_part.lef $top.odb $top.gds $top.v; do
  [[ -s $file ]] || fail "no $file"
done
for corner in slow typical fast; do
  [[ -s $part_views/acl_part_$corner.lib ]] || fail "no $part_views/acl_part_$corner.lib"
done
[[ -n ${PYTHON_EXE:-} ]] || fail "PYTHON_EXE, the Python with the klayout module, is not set"

# OpenROAD sessions of one thread each, at most as many at once as threads;
# each leaves its exit status beside its log
sessions=()
session() {
  local name=$1
  shift
  while (( $(jobs -rp | wc -l) >= threads )); do
    wait -n || true
  done
  (
    env NUM_THREADS=1 "$@" openroad -no_init -no_splash -threads 1 -exit flow/handoff.tcl > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.rc"
  ) &
  sessions+=("$name")
}
wait_sessions() {
  local name
  wait
  for name in "${sessions[@]}"; do
    [[ $(cat "$logs/$name.rc" 2> /dev/null) == 0 ]] || fail "$name, see $logs/$name.log"
  done
  sessions=()
}
steps="func shift func_slow func_typical func_fast shift_slow shift_typical shift_fast"

# ----------------------------------------------------------------------------
# Partition: layout views from its flow, constraints and models by mode
# ----------------------------------------------------------------------------
cp $part.gds "$out/acl_part/acl_part.gds"
cp $part.v "$out/acl_part/acl_part.v"
cp $part.spef "$out/acl_part/acl_part.spef"
cp $part_views/acl_part.lef "$out/acl_part/acl_part.lef"
for step in $steps; do
  session part_$step HANDOFF_LEVEL=part HANDOFF_STEP=$step HANDOFF_DIR=$out/acl_part
done

# ----------------------------------------------------------------------------
# Top: parasitics of the final database, then abstract, constraints, models
# ----------------------------------------------------------------------------
# The extraction of the ECO stages, in a session that writes no database;
# the kit-update ECO extracts its final database with the raised rules
if [[ $HANDOFF_BUILD == frozen ]]; then
  EXTRACT_STAGE=6_final openroad_run flow/top/extract.tcl > "$logs/top_extract.log" 2>&1 \
    || fail "top extraction, see $logs/top_extract.log"
fi
[[ -s $top.spef ]] || fail "no $top.spef"
cp $top.gds "$out/acl_top/acl_top.gds"
cp $top.v "$out/acl_top/acl_top.v"
cp $top.spef "$out/acl_top/acl_top.spef"
# The top's shift models read the partition's
wait_sessions
for step in lef $steps; do
  session top_$step HANDOFF_LEVEL=top HANDOFF_STEP=$step HANDOFF_DIR=$out/acl_top
done
wait_sessions

# ----------------------------------------------------------------------------
# Read back and list
# ----------------------------------------------------------------------------
pids=()
for level in acl_part acl_top; do
  for mode in func shift; do
    env "${check_env[@]}" HANDOFF_CHECK_DIR=$out HANDOFF_CHECK_DESIGN=$level HANDOFF_CHECK_MODE=$mode \
      openroad -no_init -no_splash -threads 1 -exit flow/handoff_check.tcl \
      > "$logs/check_${level}_$mode.log" 2>&1 &
    pids+=("$!:${level}_$mode")
  done
done
for entry in "${pids[@]}"; do
  log=$logs/check_${entry#*:}.log
  wait "${entry%%:*}" || { tail -n 3 "$log"; fail "read-back ${entry#*:}, see $log"; }
  grep '^HANDOFF' "$log" || fail "read-back ${entry#*:} printed no result, see $log"
done
for level in acl_part acl_top; do
  "$PYTHON_EXE" flow/handoff_gds.py "$out/$level/$level.gds" "$level" > "$logs/gds_$level.log" 2>&1 \
    || { cat "$logs/gds_$level.log"; fail "GDS of $level"; }
  cat "$logs/gds_$level.log"
done
(cd "$out" && sha1sum acl_part/* acl_top/* > MANIFEST.sha1)
echo "HANDOFF PASS: $(wc -l < "$out/MANIFEST.sha1") files in $out, listed in $out/MANIFEST.sha1"
