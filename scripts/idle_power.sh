#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : idle against full-load standard-cell power
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

newest() {
  local stage
  for stage in 6_final 5_route 4_cts 3_place; do
    if [[ -f build/$1/$stage.odb ]]; then
      echo "build/$1/$stage.odb"
      return
    fi
  done
}

part_odb=${PART_ODB:-$(newest part)}
top_odb=${TOP_ODB:-$(newest top)}
out=${IDLE_POWER_OUT:-build/power/run}
lib_dir=${IDLE_POWER_LIB_DIR:-build/kit/lib}
rc_dir=${IDLE_POWER_RC_DIR:-}
views=${IDLE_POWER_VIEWS:-build/part/views}
fault=${IDLE_POWER_FAULT:-}
level=${IDLE_POWER_LEVEL:-0}
limit_pct=15
unannotated_limit_pct=2
threads=2

[[ -n $part_odb && -f $part_odb ]] || fail "no partition database"
[[ -n $top_odb && -f $top_odb ]] || fail "no top database"
[[ -z $fault || -f $fault ]] || fail "no fault script $fault"
[[ -d $lib_dir ]] || fail "no Liberty folder $lib_dir"
[[ -z $rc_dir || -f $rc_dir/setRC.tcl && -f $rc_dir/rcx_patterns.rules ]] || fail "no setRC.tcl and rcx_patterns.rules in $rc_dir"
[[ $level =~ ^[0-7]$ ]] || fail "IDLE_POWER_LEVEL must be 0 to 7"
for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

start_seconds=$SECONDS
rm -rf "$out"
mkdir -p "$out"/part "$out"/top "$out"/sim
echo "partition database: $part_odb"
echo "top database:       $top_odb"
[[ -z $fault ]] || echo "planted fault:      $fault"

# ----------------------------------------------------------------------------
# Netlists and cell lists
# ----------------------------------------------------------------------------
# The flows may rewrite their databases during the run, so copies are used
cp "$part_odb" "$out/part/design.odb"
cp "$top_odb" "$out/top/design.odb"
part_sha=$(sha1sum < "$out/part/design.odb" | cut -c1-12)
top_sha=$(sha1sum < "$out/top/design.odb" | cut -c1-12)
part_db=$out/part/design.odb
top_db=$out/top/design.odb

EXPORT_ODB=$part_db EXPORT_DIR=$out/part EXPORT_FAULT=$fault \
  openroad -no_init -no_splash -threads 1 -exit scripts/idle_power_export.tcl \
  > "$out/part/export.log" 2>&1 &
part_export=$!
EXPORT_ODB=$top_db EXPORT_DIR=$out/top EXPORT_FAULT= \
  openroad -no_init -no_splash -threads 1 -exit scripts/idle_power_export.tcl \
  > "$out/top/export.log" 2>&1 || fail "top export, see $out/top/export.log"
wait $part_export || fail "partition export, see $out/part/export.log"
grep -q '^exported' "$out/part/export.log" || fail "partition export, see $out/part/export.log"
grep -q '^exported' "$out/top/export.log" || fail "top export, see $out/top/export.log"

# ----------------------------------------------------------------------------
# Simulation netlist: the top's cells and one level as gates, the rest RTL
# ----------------------------------------------------------------------------
sort -u "$out/part/cells.txt" "$out/top/cells.txt" > "$out/sim/cells.txt"
python3 scripts/idle_power_cells.py --cells "$out/sim/cells.txt" --out "$out/sim/cells.v" \
  "$lib_dir"/*_TT_*.lib || fail "cell models"

# Names that begin with an underscore get a prefix that the simulator traces
for netlist in part top; do
  sed -E 's/([ (,{])(\\?)_([A-Za-z0-9_]*)/\1\2idlepower_\3/g' "$out/$netlist/netlist.v" \
    > "$out/sim/$netlist.v"
done

yosys -q -l "$out/sim/yosys.log" -p "
  read_verilog $out/sim/cells.v
  read_verilog $out/sim/part.v
  rename acl_part acl_part_gate
  read_verilog -lib $out/sim/part.v
  read_verilog $out/sim/top.v
  read_verilog -lib tb/models/fakeram_256x128.sv
  chtype -set acl_part_gate acl_top/u_level$level
  hierarchy -top acl_top
  proc
  setattr -mod -set keep_hierarchy 1 acl_part_gate
  flatten -noscopeinfo -separator ~
  rename -hide w:*~*
  opt_clean
  hierarchy -top acl_top
  write_verilog -noattr $out/sim/netlist.v
" > /dev/null 2>&1 || fail "simulation netlist, see $out/sim/yosys.log"
grep -q '^module acl_part_gate' "$out/sim/netlist.v" || fail "no gate-level partition in the simulation netlist"
grep -q "acl_part_gate u_level$level " "$out/sim/netlist.v" || fail "u_level$level is not the gate-level partition"

# ----------------------------------------------------------------------------
# Simulator build
# ----------------------------------------------------------------------------
part_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/acl_part.json"))["files"]))')
cat > "$out/sim/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*rtl/*"
tracing_off -file "*tb/models/*"
EOF
sim_sources="$out/sim/trace.vlt $out/sim/netlist.v $part_rtl tb/models/icg_cell.v tb/models/fakeram_256x128.sv tb/acl_tb.sv scripts/idle_power_trace.sv"

# Builds are kept while their sources are unchanged, as each takes minutes
cache=$(dirname "$out")/cache
stamp=$(cat $sim_sources | sha1sum | cut -c1-16)
if [[ ! -x $cache/$stamp/sim ]]; then
  mkdir -p "$cache"
  # In a new cache ls finds no folder and exits 2, which is no failure
  { ls -dt "$cache"/*/ 2> /dev/null || true; } | tail -n +3 | xargs -r rm -rf
  rm -rf "$cache/$stamp"
  mkdir -p "$cache/$stamp"
  verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style \
    --top-module acl_tb --timescale 1ns/1ps -j $threads --build-jobs $threads \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    -Mdir "$cache/$stamp" -o sim $sim_sources > "$out/sim/verilator.log" 2>&1 \
    || { rm -rf "$cache/$stamp"; fail "simulator build, see $out/sim/verilator.log"; }
fi
echo "simulator ready after $((SECONDS - start_seconds)) s"

# ----------------------------------------------------------------------------
# Bench runs on the netlists
# ----------------------------------------------------------------------------
for run in workload idle; do
  timeout 1200 "$cache/$stamp/sim" +test=$run +vcd=$out/sim/$run.vcd +period_ns=0.909 \
    > "$out/sim/$run.log" 2>&1 &
  eval "pid_$run=$!"
done
wait $pid_workload || fail "workload run, see $out/sim/workload.log"
wait $pid_idle || fail "idle run, see $out/sim/idle.log"
for run in workload idle; do
  log=$out/sim/$run.log
  [[ $(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1) == "BENCH PASS" ]] || fail "$run run did not pass, see $log"
  ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log" || fail "$run run reported an error, see $log"
done

idle_from=$(sed -n 's/^FIGURE idle_start_ns //p' "$out/sim/idle.log")
idle_to=$(sed -n 's/^FIGURE idle_end_ns //p' "$out/sim/idle.log")
[[ -n $idle_from && -n $idle_to ]] || fail "the idle run printed no idle window"

python3 scripts/idle_power_vcd.py "$out/sim/workload.vcd" \
  --scope acl_tb.dut.u_level$level="$out/part/workload.activity.tcl" \
  --scope acl_tb.dut="$out/top/workload.activity.tcl" || fail "workload activity"
python3 scripts/idle_power_vcd.py "$out/sim/idle.vcd" --from-ns "$idle_from" --to-ns "$idle_to" \
  --scope acl_tb.dut.u_level$level="$out/part/idle.activity.tcl" \
  --scope acl_tb.dut="$out/top/idle.activity.tcl" || fail "idle activity"
rm -f "$out"/sim/*.vcd
echo "bench runs done after $((SECONDS - start_seconds)) s"

# ----------------------------------------------------------------------------
# Power at TT
# ----------------------------------------------------------------------------
parasitics() {
  case $1 in
    *5_route.odb | *_final.odb) echo extract ;;
    *) echo placement ;;
  esac
}

report() {
  local name=$1 run=$2 odb=$3 sdc=$4 extra=$5 source=$6
  POWER_ODB=$odb POWER_ACTIVITY=$out/$name/$run.activity.tcl POWER_SDC=$sdc \
    POWER_OUT=$out/$name/$run POWER_PARASITICS=$(parasitics "$source") POWER_EXTRA_LIBS=$extra \
    POWER_LIB_DIR=$lib_dir POWER_RC_DIR=$rc_dir \
    NUM_THREADS=1 openroad -no_init -no_splash -threads 1 -exit scripts/idle_power_report.tcl \
    > "$out/$name/$run.log" 2>&1
}

part_lib=$views/acl_part_typical.lib
[[ -f $part_lib ]] || fail "no typical Liberty of the partition for the top's loads"
report part workload "$part_db" constraints/acl_part.sdc "" "$part_odb" &
first=$!
report part idle "$part_db" constraints/acl_part.sdc "" "$part_odb" \
  || fail "partition idle power, see $out/part/idle.log"
wait $first || fail "partition workload power, see $out/part/workload.log"
report top workload "$top_db" constraints/acl_top.sdc "$part_lib" "$top_odb" &
first=$!
report top idle "$top_db" constraints/acl_top.sdc "$part_lib" "$top_odb" \
  || fail "top idle power, see $out/top/idle.log"
wait $first || fail "top workload power, see $out/top/workload.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
echo "power done after $((SECONDS - start_seconds)) s"
python3 scripts/idle_power_judge.py --out "$out" --limit-pct $limit_pct \
  --unannotated-limit-pct $unannotated_limit_pct \
  --part-odb "$part_odb $part_sha" --top-odb "$top_odb $top_sha" --fault "$fault" \
  --level $level --idle-window "$idle_from" "$idle_to" --seconds $((SECONDS - start_seconds))
