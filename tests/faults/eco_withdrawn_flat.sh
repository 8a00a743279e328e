#!/usr/bin/env bash
# ============================================================================
# eco_withdrawn_flat.sh : flat timing of an ECO partition with an SLVT flop
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
if [ $# -ne 5 ]; then
  echo "usage: $0 PART_ODB PART_OUT TOP_OUT LIB_DIR FAULT_DIR"
  exit 2
fi
part_odb=$1
part_out=$2
top_out=$3
lib_dir=$4
faults=$5
rm -rf "$faults"
mkdir -p "$faults/part_out/layout" "$faults/part_out/parasitics"

# ----------------------------------------------------------------------------
# Planted copy and its netlist
# ----------------------------------------------------------------------------
FAULT_KIND=withdrawn FAULT_ODB=$part_odb FAULT_OUT=$faults/withdrawn.odb \
  openroad -no_init -no_splash -threads 1 -exit tests/faults/eco_plant.tcl > "$faults/plant.log" 2>&1
planted=$(sed -n 's/^planted \([^:]*\): SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL$/\1/p' "$faults/plant.log")
if [ -z "$planted" ]; then
  echo "FAULT NOT PLANTED: see $faults/plant.log"
  exit 1
fi
FAULT_ODB=$faults/withdrawn.odb FAULT_NETLIST=$faults/part_out/layout/final.v \
  openroad -no_init -no_splash -threads 1 -exit tests/faults/eco_netlist.tcl > "$faults/netlist.log" 2>&1

# The copy must differ from the signed-off netlist in the planted master only
if ! sed 's/^\( *\)SDFHx1_ASAP7_75t_SL /\1SDFHx1_ASAP7_75t_L /' "$faults/part_out/layout/final.v" \
     | cmp -s - "$part_out/layout/final.v" \
   || cmp -s "$faults/part_out/layout/final.v" "$part_out/layout/final.v"; then
  echo "FAULT NOT PLANTED: the netlist of $faults/withdrawn.odb is not that of $part_out with one master changed"
  exit 1
fi
for corner in SS FF; do
  ln -s "$(realpath "$part_out/parasitics/$corner.spef")" "$faults/part_out/parasitics/$corner.spef"
done
cp "$part_out/report.json" "$faults/part_out/"
echo "planted $planted: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL"

# ----------------------------------------------------------------------------
# Flat timing on the updated Liberty
# ----------------------------------------------------------------------------
HIER_LIB_DIR=$lib_dir HIER_BUILD=$faults/hier scripts/flat_timing.sh "$faults/part_out" "$top_out" \
  > "$faults/flat_timing.log" 2>&1
status=$?
expected="fail: SS: 8 instances have no Liberty cell (u_level0/$planted"
grep -E '^(fail|error):|^FLAT-TIMING' "$faults/flat_timing.log"
if [ $status -ne 0 ] && grep -qF "$expected" "$faults/flat_timing.log"; then
  echo "FAULT CAUGHT: withdrawn SDFHx1_ASAP7_75t_SL in every copy of the partition"
  exit 0
fi
echo "FAULT MISSED: flat timing exit $status, see $faults/flat_timing.log"
exit 1
