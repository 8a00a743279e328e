#!/usr/bin/env bash
# ============================================================================
# kit_update_fault.sh : planted faults, derived kit against the installed one
# ============================================================================
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$1
derived=$2
faults=$root/build/kit_update_faults
rm -rf "$faults"

# A copy of the derived kit whose files are links, so that one can be replaced
copy_derived() {
  local target=$faults/$1
  mkdir -p "$target/lib"
  for file in "$derived"/*.tcl "$derived"/*.rules "$derived"/*.tsv; do
    ln -s "$(realpath "$file")" "$target/"
  done
  for file in "$derived"/lib/*.lib; do
    ln -s "$(realpath "$file")" "$target/lib/"
  done
  echo "$target"
}

status=0
expect_miss() {
  local name=$1 target=$2 says=$3
  python3 "$root/eco/kit_update_check.py" --kit "$kit" --derived "$target" > "$faults/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q -- "$says" "$faults/$name.log"; then
    echo "FAULT CAUGHT: $name: $(grep -m1 -- "$says" "$faults/$name.log")"
  else
    echo "FAULT MISSED: $name (exit $code, see $faults/$name.log)"
    status=1
  fi
}

# ----------------------------------------------------------------------------
# M5 capacitance raised by 8% instead of 6%
# ----------------------------------------------------------------------------
target=$(copy_derived wrong_factor)
rm "$target/rcx_patterns.rules"
awk '/^Metal / { layer = $2; kind = $3 }
     /^DIST count/ { table = 1; print; next }
     /^END DIST/ { table = 0 }
     table && layer == 5 && kind != "RESOVER" { $2 = $2 * 1.08 / 1.06; $3 = $3 * 1.08 / 1.06 }
     { print }' "$derived/rcx_patterns.rules" > "$target/rcx_patterns.rules"
expect_miss wrong_factor "$target" "M5 capacitance x1.08"

# ----------------------------------------------------------------------------
# NAND2xp33 of LVT left in the TT Liberty
# ----------------------------------------------------------------------------
target=$(copy_derived withdrawn_cell)
library=asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib
gunzip -c "$kit/lib/NLDM/$library.gz" \
  | awk '/^  cell \(NAND2xp33_ASAP7_75t_L\)/ { copy = 1 } copy { print } copy && /^  }/ { exit }' > "$faults/cell.lib"
rm "$target/lib/$library"
awk -v extra="$faults/cell.lib" '!done && /^  cell \(/ { while ((getline line < extra) > 0) print line; done = 1 } { print }' \
  "$derived/lib/$library" > "$target/lib/$library"
expect_miss withdrawn_cell "$target" "withdrawn cell NAND2xp33_ASAP7_75t_L left in"

exit $status
