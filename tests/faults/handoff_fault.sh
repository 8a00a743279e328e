#!/usr/bin/env bash
# ============================================================================
# handoff_fault.sh : the hand-off read-back against damaged views
# ============================================================================
# Copies the partition's hand-off views (make handoff) and damages one
# file in each case: the first net of the SPEF left out, one pin left out
# of the abstract, one port left out of the shift-mode slow timing model. Passes only
# when flow/handoff_check.tcl fails on each copy with the miss expected.
set -uo pipefail
cd "$(dirname "$0")/../.."

source_dir=build/handoff/acl_part
work=build/handoff_fault
[[ -s $source_dir/acl_part.spef ]] || { echo "FAULT MISSED: no hand-off views, run make handoff"; exit 1; }

run_case() {
  local name=$1 says=$2
  local log=$work/$name.log
  HANDOFF_CHECK_DIR=$work/$name HANDOFF_CHECK_DESIGN=acl_part HANDOFF_CHECK_MODE=func \
    openroad -no_init -no_splash -threads 1 -exit flow/handoff_check.tcl > "$log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] && grep -q "$says" "$log"; then
    echo "FAULT CAUGHT: $name ($(grep -o "handoff_check.tcl: .*" "$log" | tail -n 1))"
    return 0
  fi
  echo "FAULT MISSED: $name, see $log"
  return 1
}

prepare() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/acl_part"
  cp "$source_dir"/* "$work/$1/acl_part/"
}

rm -rf "$work"
mkdir -p "$work"
missed=0

# The SPEF without its first net: that net's driver has loads
prepare spef_net
awk '/^\*D_NET/ { net++ } net == 1 && !/^\*D_NET/ && !/^\*END/ { next }
     net == 1 && /^\*END/ { net++; next } net == 1 { next } { print }' \
  "$source_dir/acl_part.spef" > "$work/spef_net/acl_part/acl_part.spef"
cmp -s "$source_dir/acl_part.spef" "$work/spef_net/acl_part/acl_part.spef" && { echo "FAULT MISSED: spef_net unchanged"; exit 1; }
run_case spef_net "loaded drivers unannotated" || missed=1

# The abstract without the pin in_done
prepare lef_pin
awk '/^  PIN in_done$/ { skip = 1 } skip && /^  END in_done$/ { skip = 0; next } !skip { print }' \
  "$source_dir/acl_part.lef" > "$work/lef_pin/acl_part/acl_part.lef"
cmp -s "$source_dir/acl_part.lef" "$work/lef_pin/acl_part/acl_part.lef" && { echo "FAULT MISSED: lef_pin unchanged"; exit 1; }
run_case lef_pin "acl_part.lef lacks 1 ports" || missed=1

# The slow model without the pin in_done
prepare lib_pin
awk '/^ *pin *\( *"?in_done"? *\) *\{/ { skip = 1; depth = 0 }
     skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
  "$source_dir/acl_part_shift_slow.lib" > "$work/lib_pin/acl_part/acl_part_shift_slow.lib"
cmp -s "$source_dir/acl_part_shift_slow.lib" "$work/lib_pin/acl_part/acl_part_shift_slow.lib" && { echo "FAULT MISSED: lib_pin unchanged"; exit 1; }
run_case lib_pin "acl_part_shift_slow.lib lacks 1 ports" || missed=1

exit $missed
