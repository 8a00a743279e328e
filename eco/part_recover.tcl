# ============================================================================
# part_recover.tcl : flavor swaps on the routed ECO partition
# ============================================================================
source eco/session.tcl

# ----------------------------------------------------------------------------
# Updated Liberty and the routed extraction
# ----------------------------------------------------------------------------
set flow_corners {SS TT FF}
suppress_message STA 1212
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib $cell_libs($corner) {
    read_liberty -corner $corner $update_dir/lib/[file tail $lib]
  }
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $eco_dir/3_route.odb
source $update_dir/setRC.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]

# Read before and after the SDC, as the repair stage and sign-off read it
proc read_parasitics {} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $::eco_dir/3_route.spef
  }
}
read_parasitics
set ::clock_tree_built 1
source $sdc_file
read_parasitics

write_summary $report_dir/3_recover_before.txt
report_checks -path_delay max -corner SS -group_path_count 10 -format end > $report_dir/3_recover_before_setup.rpt

set masters [instance_masters]

# ----------------------------------------------------------------------------
# Flavor swaps
# ----------------------------------------------------------------------------
# The repair timed its new and changed nets on a placement estimate, which
# the routed wires can still miss. Swaps keep footprint, pins and wires, so
# this database goes to the final stage without another route. The margins
# and kept cells are the repair stage's own.
set setup_margin 5.0
set hold_margin  2.0
swap_flavors max {R L L SL} $setup_margin $hold_margin -own_slack 0 \
  -keep_cells {SDF*} -keep_instances {clkbuf* delaybuf* clkload*}
if {[worst_hold] < 0} {
  swap_flavors min {SL L L R} $hold_margin $setup_margin \
    -keep_cells {SDF*} -keep_instances {clkbuf* delaybuf* clkload*}
}

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
write_summary $report_dir/3_recover_after.txt
report_checks -path_delay max -corner SS -group_path_count 10 -format end > $report_dir/3_recover_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format end > $report_dir/3_recover_hold.rpt

report_repair $masters

# A swap only changes a master within its footprint
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]
      || [footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
    utl::error FLW 205 "$name is new or has another footprint after the recovery swaps"
  }
}

write_db $eco_dir/3_recover.odb

# Sizing or buffering here would need another route, so a miss stops the
# flow for the repair stage to be looked at again
foreach corner $flow_corners {
  if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
    utl::error FLW 206 "timing still fails at $corner on the routed wires, see $report_dir/3_recover_after.txt"
  }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  utl::error FLW 207 "slew or capacitance over the limit on the routed wires, see $report_dir/3_recover_after.txt"
}
