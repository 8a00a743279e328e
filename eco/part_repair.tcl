# ============================================================================
# part_repair.tcl : timing repair with the raised wire capacitance
# ============================================================================
source eco/session.tcl

# ----------------------------------------------------------------------------
# Updated Liberty and parasitics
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

read_db $eco_dir/1_withdrawn.odb
source $update_dir/setRC.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]

# Extracted with the raised rules, the same file at every corner. It is
# read before the SDC too, as sign-off reads it, since the mean clock
# arrival that the port budgets count from then includes the wires: read
# after it only, the inputs into hold_data met setup by 14 ps where
# sign-off's order missed by 1.4 ps.
proc read_parasitics {} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $::eco_dir/1_withdrawn.spef
  }
}
read_parasitics
set ::clock_tree_built 1
source $sdc_file
read_parasitics

write_summary $report_dir/2_repair_before.txt

set masters [instance_masters]

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Flavor swaps first, as in the partition flow's own ECO. Sizing follows
# only where they fall short, and buffering only where sizing does.
set setup_margin 5.0
set hold_margin  2.0
swap_flavors max {R L L SL} $setup_margin $hold_margin -own_slack 0 \
  -keep_cells {SDF*} -keep_instances {clkbuf* delaybuf* clkload*}

# ----------------------------------------------------------------------------
# Wires of the nets that the resizer makes or changes
# ----------------------------------------------------------------------------
# The extraction covers only the nets that stood before the repair. Without
# a placement estimate, repair_design fell back to wire load models
# (EST-0027), and on run part_18 the nets of its seven new buffers, one of
# them with 70 loads, were timed with no wire at all. The estimate is made
# for every net and the extraction read over it again, so that every net
# that the resizer leaves alone keeps its extracted wires.
estimate_parasitics -placement
read_parasitics

# A register keeps its size: a new footprint reroutes every net on it, its
# clock leaf and scan enable among them
set register_cells [get_lib_cells */SDF*]
set_dont_use $register_cells

if {[sta::worst_slack -max -corner SS] < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning
}
if {[sta::worst_slack -max -corner SS] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Slower flavors on failing hold paths, then delay cells. The kit's ban on
# small sizes bars the HB delay cells, so repair gets them back in the
# primary flavor.
if {[worst_hold] < 0} {
  swap_flavors min {SL L L R} $hold_margin $setup_margin
}
if {[worst_hold] < 0} {
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_$vt_primary]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# repair_design judges every net on its own estimate. On run part_18 it
# also buffered a net of 70 loads whose extracted slew met the limit with
# the margin (281 ps against 288 ps), which put 30 ps onto the path to
# node_free_reg. Only the nets over the limit on their extracted wires
# are open to it here.
proc limit_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      # The report prints names plainly; brackets would read as a bus index
      set pin [get_pins -quiet [regsub -all {[][]} $name {\\&}]]
      if {$pin eq ""} {
        utl::error FLW 208 "slew or capacitance report names an unknown pin $name"
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  if {[dict size $nets] == 0
      && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    utl::error FLW 209 "slew or capacitance violations that the report does not list"
  }
  return $nets
}

set over_limit [limit_nets]
if {[dict size $over_limit] > 0} {
  puts "Nets over the slew or capacitance limit: [join [dict keys $over_limit] {, }]"
  set all_nets [get_nets *]
  set_dont_touch $all_nets
  unset_dont_touch [dict values $over_limit]
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_touch $all_nets
}

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
# Only the clock tree's dummy loads, which drive no net, should be left
# without wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partly
puts [format "Drivers without wires: %d, of which %d dummy loads; partly without: %d" $unannotated \
  [regexp -all -line {^\s*clkload[0-9]+/Y$} $annotation] $partly]

write_summary $report_dir/2_repair_after.txt
report_checks -path_delay max -corner SS -group_path_count 10 -format end > $report_dir/2_repair_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format end > $report_dir/2_repair_hold.rpt

report_repair $masters

write_db $eco_dir/2_repair.odb
foreach corner $flow_corners {
  if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
    utl::error FLW 201 "timing still fails at $corner after repair, see $report_dir/2_repair_after.txt"
  }
}
