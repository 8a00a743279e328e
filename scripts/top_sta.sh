#!/usr/bin/env bash
# ============================================================================
# top_sta.sh : one timing task on the signed-off top
# ============================================================================
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 TASK CORNER TOP_ODB TOP_OUT PART_VIEWS"
  echo "TOP-STA FAIL"
  exit 1
fi
task=$1
corner=$2
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "$root" && realpath -m "${TOP_STA_OUT:-build/top_sta}")
mkdir -p "$build"

fail() {
  echo "TOP-STA FAIL: $*"
  exit 1
}

[ -f "$root/scripts/$task.tcl" ] || fail "no task scripts/$task.tcl"
[ -f "$3" ] || fail "no database $3"
[ -f "$4/parasitics/$corner.spef" ] || fail "no sign-off parasitics $4/parasitics/$corner.spef"
[ -f "$4/report.json" ] || fail "no sign-off report $4/report.json"
view=$5/acl_part_$(case $corner in SS) echo slow ;; FF) echo fast ;; *) echo typical ;; esac).lib
[ -f "$view" ] || fail "no partition view $view"

# Kit Liberty as the flat timing reads it, the clock gates' arcs made plain.
# The ECO build names the updated kit and a folder of its own.
hier_build=$(cd "$root" && realpath -m "${HIER_BUILD:-build/hier}")
lib_dir=$(cd "$root" && { [ -z "${HIER_LIB_DIR:-}" ] || realpath -m "$HIER_LIB_DIR"; })
kit=$(cd "$root/scripts" && python3 -c "
import sys
from pathlib import Path
from hier_sta import KIT, kit_libs, Failure
try:
    folder = Path('$lib_dir') if '$lib_dir' else KIT
    print(' '.join(str(lib) for lib in kit_libs('$corner', Path('$hier_build'), folder)))
except Failure as problem:
    sys.exit(str(problem))
") || fail "kit Liberty for $corner"

result=$build/$task.$corner.tsv
log=$build/$task.$corner.log
rm -f "$result"
( cd "$root" && TOP_CORNER=$corner TOP_RESULT=$result TOP_ODB=$3 TOP_OUT=$4 TOP_LIBS="$kit $view" \
    openroad -no_init -no_splash -threads "${NUM_THREADS:-2}" -exit "scripts/$task.tcl" ) > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q '^\[ERROR\|^Error' "$log"; then
  grep -m1 '^\[ERROR\|^Error' "$log"
  fail "openroad on $task at $corner, see $log"
fi
[ "$(tail -n 1 "$result" 2>/dev/null)" = "end" ] || fail "unfinished result $result"

# Worst slacks of the session against the sign-off report
python3 - "$4/report.json" "$result" "$corner" <<'PYTHON' || fail "the session does not time as sign-off did"
import json
import sys
figures = {}
report = json.load(open(sys.argv[1]))
for check in report["checks"].values():
    for name, figure in check.get("figures", {}).items():
        figures[name] = figure["value"] if isinstance(figure, dict) else figure
corner = sys.argv[3]
for line in open(sys.argv[2]):
    fields = line.rstrip("\n").split("\t")
    if fields[0] != "worst":
        continue
    ours = float(fields[2])
    theirs = figures.get(f"{fields[1]}_slack_func_{corner}_ns")
    if theirs is None:
        sys.exit(f"sign-off gives no {fields[1]} slack at {corner}")
    theirs *= 1000.0
    print(f"worst {fields[1]} slack at {corner}: {ours:+.1f} ps here, {theirs:+.1f} ps in sign-off")
    if abs(ours - theirs) > 0.5:
        sys.exit(1)
PYTHON

# The task's rows; a named path or port group without a path fails
grep -P '^(path|port|arrival)\t' "$result" | cut -f2- | column -t -s $'\t'
if grep -q '^mismatch' "$result"; then
  grep '^mismatch' "$result" | cut -f2- | sed 's/^/mismatch: /'
  fail "$task: a figure differs from sign-off's endpoint table"
fi
if grep -q '^missing' "$result"; then
  grep '^missing' "$result" | cut -f2- | sed 's/^/missing: /'
  fail "$task: a named path or group has no timed path"
fi
echo "TOP-STA DONE: $task at $corner, $(grep -cP '^(path|port)\t' "$result") rows in $result"
