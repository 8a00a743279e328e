#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : gate-level shift through every scan chain
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh [--level part|top|all] [--part-db FILE] [--top-db FILE] [--out DIR]
       [--part-chains FILE] [--top-chains FILE] [--lib-dir DIR]"
level=all
part_db=${SCAN_PART_DB:-}
top_db=${SCAN_TOP_DB:-}
out=${SCAN_OUT:-build/scan}
part_chains=${SCAN_PART_CHAINS:-build/part/reports/scan_chains.txt}
top_chains=${SCAN_TOP_CHAINS:-build/top/reports/scan_chains.txt}
lib_dir=${SCAN_LIB_DIR:-${FLOW_HOME:-}/platforms/asap7/lib/NLDM}
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "$usage"; exit 2; }
  case "$1" in
    --level)       level=$2 ;;
    --part-db)     part_db=$2 ;;
    --top-db)      top_db=$2 ;;
    --out)         out=$2 ;;
    --part-chains) part_chains=$2 ;;
    --top-chains)  top_chains=$2 ;;
    --lib-dir)     lib_dir=$2 ;;
    *)             echo "$usage"; exit 2 ;;
  esac
  shift 2
done
case "$level" in
  part|top|all) ;;
  *) echo "$usage"; exit 2 ;;
esac
mkdir -p "$out"

failed=0
problem() {
  echo "$1: $2"
  failed=1
}

# The newest stitched database of a build folder
newest_db() {
  local found=""
  for stage in 3_place 4_cts 5_route 6_final; do
    [ -f "$1/$stage.odb" ] && found=$1/$stage.odb
  done
  echo "$found"
}
[ -n "$part_db" ] || part_db=$(newest_db build/part)
[ -n "$top_db" ] || top_db=$(newest_db build/top)

# ----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ----------------------------------------------------------------------------
# Yosys leaves out the clock gates, whose Liberty has no function, so the
# bench takes the hand-written ICGx1 model. Any other cell without a model
# stops the run.
cell_models() {
  local libs
  libs=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib* \
         2>/dev/null | grep -v _FAKE)
  if [ "$(echo "$libs" | wc -w)" -ne 15 ]; then
    problem cells "expected 15 Liberty files in $lib_dir, found $(echo "$libs" | wc -w)"
    return 1
  fi
  local commands=""
  for lib in $libs; do
    commands+="read_liberty -ignore_miss_func $lib; "
  done
  yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
    || { problem cells "Yosys failed, see $out/cells.log"; return 1; }

  # Every clock gate size behaves as ICGx1 (latch_posedge_precontrol)
  sed -n 's/^Ignoring cell \(ICG[A-Za-z0-9_]*\) with missing function.*/\1/p' "$out/cells.log" \
    | grep -v '^ICGx1_ASAP7_75t_L$' | while read -r name; do
      echo "module $name (input CLK, input ENA, input SE, output GCLK);"
      echo "  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
      echo "endmodule"
    done > "$out/icg_cells.v"
  sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$out/cells.v" "$out/icg_cells.v" tb/models/icg_cell.v \
    tb/models/fakeram_256x128.sv | sort > "$out/models.txt"
}

# ----------------------------------------------------------------------------
# Netlist of one level, physical-only cells left out
# ----------------------------------------------------------------------------
netlist() {
  local design=$1 db=$2 extra=$3 report=$4 chains=$5
  if [ ! -f "$db" ]; then
    problem "$design" "no database (${db:-none found})"
    return 1
  fi
  echo "$design: netlist from $db ($(date -u -r "$db" '+%Y-%m-%d %H:%M UTC'))"
  if [ ! -f "$report" ]; then
    problem "$design" "no chain report $report"
    return 1
  fi
  SCAN_DB=$db SCAN_REPORT=$report SCAN_NETLIST=$out/$design.v SCAN_CELLS=$out/$design.cells SCAN_FLOPS=$out/$design.flops \
    openroad -no_init -no_splash -threads 2 -exit scripts/scan_shift_netlist.tcl > "$out/$design.netlist.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$out/$design.v" ] || grep -q '^\[ERROR' "$out/$design.netlist.log"; then
    problem "$design" "netlist failed, see $out/$design.netlist.log"
    return 1
  fi

  # The database must hold the reported chains, not only their lengths
  local checked
  checked=$(grep -c '^CHAIN REPORT: chain [0-9]* matches' "$out/$design.netlist.log")
  if [ "$checked" -ne "$chains" ]; then
    problem "$design" "$checked of $chains chains of $report found in the database as reported"
    grep '^CHAIN REPORT: .* \(has\|ends on\) ' "$out/$design.netlist.log" | sed "s/^CHAIN REPORT: /$design: /"
  fi

  local unknown
  unknown=$(sort "$out/$design.cells" | comm -23 - <({ cat "$out/models.txt"; echo "$extra"; } | sort))
  if [ -n "$unknown" ]; then
    problem "$design" "no model for cells $(echo $unknown)"
    return 1
  fi
}

# A flop on no chain is invisible to the shift, so the chains must hold every
# scan flop of the level
count_flops() {
  local design=$1 lengths=$2 total=0
  for length in $lengths; do
    total=$((total + length))
  done
  if [ "$(cat "$out/$design.flops" 2>/dev/null)" != "$total" ]; then
    problem "$design" "$(cat "$out/$design.flops" 2>/dev/null) scan flops in the netlist, $total in the chain report"
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Chain lengths from a chain report, one per line from first to last
# ----------------------------------------------------------------------------
chain_lengths() {
  local report=$1 first=$2 last=$3
  if [ ! -f "$report" ]; then
    echo "no chain report $report"
    return 1
  fi
  awk -v first="$first" -v last="$last" '
    $1 == "chain" {
      for (field = 3; field < NF; field++) {
        if ($field == "length") {
          length_of[$2] = $(field + 1)
        }
      }
    }
    END {
      for (chain = first; chain <= last; chain++) {
        if (!(chain in length_of) || length_of[chain] !~ /^[1-9][0-9]*$/) {
          print "no length for chain " chain " in '"$report"'"
          exit 1
        }
      }
      for (chain = first; chain <= last; chain++) {
        print length_of[chain]
      }
    }' "$report"
}

# ----------------------------------------------------------------------------
# Build and run the bench, one line per chain
# ----------------------------------------------------------------------------
chain_name() {
  local design=$1 chain=$2
  if [ "$design" = acl_part ]; then
    echo "scan_in[$chain] > scan_out[$chain]"
  elif [ "$chain" -lt 16 ]; then
    echo "u_level$((chain / 4)) > u_level$((7 - chain / 4)), chain $((chain % 4))"
  elif [ "$chain" -lt 19 ]; then
    echo "top, clk"
  else
    echo "top, reg_clk"
  fi
}

simulate() {
  local design=$1 lengths=$2
  shift 2
  local work=$out/$design.obj
  local options=()
  local arguments=()
  local chain=0
  for length in $lengths; do
    arguments+=("+length$chain=$length")
    chain=$((chain + 1))
  done
  # The top compiles the partition once, as a block of its own
  if [ "$design" = acl_top ]; then
    options=(+define+SCAN_TOP --hierarchical tests/scan/scan_shift.vlt)
  fi

  # A fresh build: reused folders of the hierarchical build broke its C++
  rm -rf "$work"
  verilator --binary -j 2 --top-module scan_shift_tb -Wno-PINMISSING --Mdir "$work" -o sim "${options[@]}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tests/scan/scan_shift_tb.sv "$@" "$out/cells.v" "$out/icg_cells.v" tb/models/icg_cell.v tb/models/fakeram_256x128.sv \
    > "$out/$design.build.log" 2>&1 \
    || { problem "$design" "Verilator failed, see $out/$design.build.log"; return 1; }
  timeout 1200 "$work/sim" "${arguments[@]}" > "$out/$design.sim.log" 2>&1 \
    || { problem "$design" "simulation failed, see $out/$design.sim.log"; return 1; }

  if ! grep -q '^BENCH DONE' "$out/$design.sim.log" || [ "$(grep -c '^CHAIN ' "$out/$design.sim.log")" -ne "$chain" ]; then
    problem "$design" "incomplete bench output, see $out/$design.sim.log"
    return 1
  fi
  local index length sense verdict rest
  while read -r _ index length sense verdict rest; do
    printf '%-8s chain %2d  %-34s length %5d  %-8s  %s\n' "$design" "$index" "$(chain_name "$design" "$index")" \
      "$length" "$sense" "$verdict${rest:+  $rest}"
    [ "$verdict" = PASS ] || failed=1
  done < <(grep '^CHAIN ' "$out/$design.sim.log")
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
run_part() {
  local start=$SECONDS lengths
  netlist acl_part "$part_db" "" "$part_chains" 4 || return 1
  part_written=1
  lengths=$(chain_lengths "$part_chains" 0 3) || { problem acl_part "$lengths"; return 1; }
  count_flops acl_part "$lengths"
  simulate acl_part "$lengths" "$out/acl_part.v" || return 1
  echo "acl_part: $((SECONDS - start)) s"
}

# Chain 4j+k passes chain k of u_level<j> and of u_level<7-j>, so it is twice
# as long as that partition chain
run_top() {
  local start=$SECONDS part_lengths top_lengths lengths=""
  if [ "$part_written" -eq 0 ]; then
    netlist acl_part "$part_db" "" "$part_chains" 4 || return 1
  fi
  netlist acl_top "$top_db" acl_part "$top_chains" 4 || return 1
  part_lengths=($(chain_lengths "$part_chains" 0 3)) \
    || { problem acl_top "${part_lengths[*]}"; return 1; }
  top_lengths=$(chain_lengths "$top_chains" 16 19) || { problem acl_top "$top_lengths"; return 1; }
  count_flops acl_top "$top_lengths"
  for chain in $(seq 0 15); do
    lengths+="$((2 * part_lengths[chain % 4])) "
  done
  simulate acl_top "$lengths $top_lengths" "$out/acl_top.v" "$out/acl_part.v" || return 1
  echo "acl_top: $((SECONDS - start)) s"
}

part_written=0
cell_models || { echo "SCAN SHIFT FAIL"; exit 1; }
[ "$level" = top ] || run_part
[ "$level" = part ] || run_top

if [ "$failed" -eq 0 ]; then
  echo "SCAN SHIFT PASS"
else
  echo "SCAN SHIFT FAIL"
  exit 1
fi
