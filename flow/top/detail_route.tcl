# ============================================================================
# detail_route.tcl : top detailed route
# ============================================================================
source flow/top/settings.tcl
source flow/common/openroad.tcl
source flow/common/steps.tcl
source flow/top/procs.tcl

read_db $build_dir/5_1_pre.odb
file mkdir $build_dir/reports
file delete -force $build_dir/reports/5_route_drc.rpt

# ----------------------------------------------------------------------------
# Pins on tracks
# ----------------------------------------------------------------------------
check_pin_tracks

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer

# The first pass alone takes about 45 minutes on six threads here, so the
# number of passes can be capped from the environment
set route_iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}

detailed_route \
  -output_drc $build_dir/reports/5_route_drc.rpt \
  -output_maze $build_dir/reports/5_route_maze.log \
  -droute_end_iter $route_iterations \
  -verbose 1

# ----------------------------------------------------------------------------
# Violations and checkpoint
# ----------------------------------------------------------------------------
set markers [drc_markers $build_dir/reports/5_route_drc.rpt]
set handle [open $build_dir/reports/5_route_summary.txt w]
puts $handle "drc_markers $markers"
close $handle
puts "Detailed route: $markers DRC markers"
write_db $build_dir/5_route.odb
if {$markers > 0} {
  utl::error FLW 90 "Detailed route left $markers DRC markers, see $build_dir/reports/5_route_drc.rpt"
}
