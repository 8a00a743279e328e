#!/usr/bin/env bash
# ============================================================================
# check_floorplan.sh : floorplan and scan targets of the placed partition
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/part/3_place.odb}
[ -f "$odb" ] || { echo "FLOORPLAN FAIL: no database $odb"; exit 1; }
CHECK_ODB=$odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
