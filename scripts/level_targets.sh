#!/usr/bin/env bash
# ============================================================================
# level_targets.sh : SLVT share, SLVT flops and routing layers per level
# ============================================================================
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 PART_ODB TOP_ODB"
  echo "LEVEL-TARGETS FAIL"
  exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=${HIER_BUILD:-$root/build/hier}/levels
mkdir -p "$build"

# One session a database, both at once
status=0
for level in part top; do
  odb=$1
  [ $level = top ] && odb=$2
  if [ ! -f "$odb" ]; then
    echo "error: $odb is missing"
    status=1
    continue
  fi
  echo "$level database: $odb ($(date -u -r "$odb" '+%Y-%m-%d %H:%M UTC'))"
  rm -f "$build/$level.tsv"
  HIER_ODB=$odb HIER_RESULT=$build/$level.tsv \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/hier_levels.tcl" > "$build/$level.log" 2>&1 &
done
wait
if [ $status -ne 0 ]; then
  echo "LEVEL-TARGETS FAIL"
  exit 1
fi
for level in part top; do
  if grep -q '^\[ERROR' "$build/$level.log"; then
    grep -m1 '^\[ERROR' "$build/$level.log"
    echo "LEVEL-TARGETS FAIL"
    exit 1
  fi
done

python3 "$root/scripts/hier_levels.py" "$build/part.tsv" "$build/top.tsv"
