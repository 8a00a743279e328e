# ============================================================================
# part_views.tcl : abstract and timing views of the ECO partition
# ============================================================================
# VIEW_STEP is lef, slow, typical or fast. As in the partition flow's own
# views, each corner runs in a session of its own, since with several
# corners loaded every view gets the slow corner's clock to output, and the
# SDC is read without its port driver, which write_timing_model would count
# into every arc. The Liberty here is the updated kit's, and the parasitics
# are the ECO database's raised-capacitance extraction.
source eco/session.tcl

set step $::env(VIEW_STEP)
set source_db $eco_dir/4_final.odb
set views $eco_dir/views
file mkdir $views

if {$step eq "lef"} {
  read_db $source_db
  write_abstract_lef -bloat_occupied_layers $views/acl_part.lef
  puts "Abstract of $source_db written to $views/acl_part.lef"
  exit
}

set corner [dict get {slow SS typical TT fast FF} $step]
suppress_message STA 1212
foreach lib $cell_libs($corner) {
  read_liberty $update_dir/lib/[file tail $lib]
}
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db $source_db
source $update_dir/setRC.tcl

set ::clock_tree_built 1
set ::env(SDC_DRIVING_CELL) 0
set ::env(SIGNOFF_MODE) func
source $sdc_file
set_propagated_clock [all_clocks]
read_spef $eco_dir/4_final.spef

write_timing_model -library_name ${design}_$step -cell_name $design $views/${design}_$step.lib
puts "Timing view $step of $source_db written to $views/${design}_$step.lib"
