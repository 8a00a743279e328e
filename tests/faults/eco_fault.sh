#!/usr/bin/env bash
# ============================================================================
# eco_fault.sh : planted faults against a level's ECO checks
# ============================================================================
# Arguments: level (part or top), ECO folder, derived kit, frozen database
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
level=$1
eco=$2
derived=$3
start=$4
case $level in
  part|top) ;;
  *) echo "eco_fault.sh: level must be part or top, not '$level'"; exit 2 ;;
esac
faults=build/${level}_eco_faults
threads=${NUM_THREADS:-3}
rm -rf "$faults"
mkdir -p "$faults"

status=0
report() {
  local name=$1 code=$2 log=$3 says=$4
  if [ "$code" -ne 0 ] && grep -q -- "$says" "$log"; then
    echo "FAULT CAUGHT: $name: $(grep -m1 -- "$says" "$log")"
  else
    echo "FAULT MISSED: $name (exit $code, see $log)"
    status=1
  fi
}

# ----------------------------------------------------------------------------
# A withdrawn cell back in, changes over the limit, a block moved
# ----------------------------------------------------------------------------
for kind in withdrawn changes block_moved; do
  if ! FAULT_KIND=$kind FAULT_ODB=$eco/4_final.odb FAULT_OUT=$faults/$kind.odb \
         openroad -no_init -no_splash -threads "$threads" -exit tests/faults/eco_plant.tcl \
         > "$faults/$kind.plant.log" 2>&1 \
     || ! ECO_LEVEL=$level ECO_TABLE_DB=$faults/$kind.odb ECO_TABLE_OUT=$faults/$kind.tsv NUM_THREADS=$threads \
         openroad -no_init -no_splash -threads "$threads" -exit eco/instances.tcl \
         > "$faults/$kind.table.log" 2>&1; then
    echo "FAULT NOT PLANTED: $kind (see $faults)"
    status=1
    continue
  fi
  python3 eco/eco_check.py --start "$eco/start.tsv" --eco "$faults/$kind.tsv" \
    --withdrawn "$derived/withdrawn.tsv" > "$faults/$kind.log" 2>&1
  code=$?

  # Sign-off on the planted copy, only the checks that hold the target
  case $kind in
    withdrawn) report withdrawn "$code" "$faults/$kind.log" "MISS  withdrawn cells: 1 instances"
               checks=structure; item=structure:run ;;
    changes)   report changes "$code" "$faults/$kind.log" "MISS  changed instances"
               checks=frozen,placement,goals; item=goals:changed_instances_pct ;;
    block_moved) report block_moved "$code" "$faults/$kind.log" "MISS  blocks and memories: 1 changed"
               continue ;;
  esac
  signoff run signoff/acl_${level}_eco.toml -D eco_odb="$faults/$kind.odb" --only "$checks" -j 3 \
    --out "$faults/signoff_$kind" > "$faults/signoff_$kind.log" 2>&1
  python3 - "$faults/signoff_$kind/report.json" "$item" > "$faults/signoff_$kind.item" 2>&1 <<'PYTHON'
import json
import sys
check, item = sys.argv[2].split(":")
for entry in json.load(open(sys.argv[1]))["checks"][check]["items"]:
    if entry["name"] == item:
        print(f"sign-off {check}:{item} {entry['status']}: {entry['text']}")
        sys.exit(0 if entry["status"] in ("fail", "error") else 1)
print(f"sign-off {check}:{item} not found")
sys.exit(1)
PYTHON
  report "signoff_$kind" $((1 - $?)) "$faults/signoff_$kind.item" "sign-off $item"
done

# ----------------------------------------------------------------------------
# A signed-off cell too wide for its place stops the ECO route
# ----------------------------------------------------------------------------
# The route would have to move it, and sign-off holds every
# signed-off cell in place; a new cell with no free place within reach
# stops it too
for entry in wide_resize:FLW-0214 buried_cell:FLW-0215; do
  kind=${entry%%:*}
  mkdir -p "$faults/$kind"
  cp "$eco/start.tsv" "$faults/$kind/"
  if FAULT_KIND=$kind FAULT_ODB=$eco/2_repair.odb FAULT_OUT=$faults/$kind/2_repair.odb \
       openroad -no_init -no_splash -threads "$threads" -exit tests/faults/eco_plant.tcl \
       > "$faults/$kind.plant.log" 2>&1; then
    ECO_LEVEL=$level ECO_DIR=$faults/$kind NUM_THREADS=$threads \
      openroad -no_init -no_splash -threads "$threads" -exit eco/route.tcl > "$faults/$kind.log" 2>&1
    report "$kind" $? "$faults/$kind.log" "${entry#*:}"
  else
    echo "FAULT NOT PLANTED: $kind (see $faults/$kind.plant.log)"
    status=1
  fi
done

# ----------------------------------------------------------------------------
# The frozen database itself on the updated kit
# ----------------------------------------------------------------------------
# The frozen partition misses setup at SS on the updated kit, and the
# frozen top misses slew on a few long nets to the turn register (six in
# run top_16's database, three in run clean_3's)
says="MISS  SS func: setup -"
views=()
if [ "$level" = top ]; then
  says="MISS  SS func: [1-9][0-9]* slew"
  views=(--views build/part_eco/views)
fi
NUM_THREADS=$threads python3 eco/timing.py --level "$level" "${views[@]}" --db "$start" --spef "$eco/0_start.spef" \
  --kit-update "$derived" --out "$faults/timing" --judge > "$faults/timing.log" 2>&1
report frozen_timing $? "$faults/timing.log" "$says"

exit $status
