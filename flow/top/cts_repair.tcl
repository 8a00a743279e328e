# ============================================================================
# cts_repair.tcl : top timing repair with the built trees
# ============================================================================
source flow/top/settings.tcl
set flow_corners {SS FF}
source flow/common/openroad.tcl
source flow/top/procs.tcl

foreach corner $flow_corners {
  read_liberty -corner $corner $part_libs($corner)
}
read_db $build_dir/4_2_scan_order.odb
apply_flow_settings
set_clock_wire_estimate

# Port budgets now count from the tree's mean arrival at every corner
read_timed_constraints $sdc_file {estimate_parasitics -placement}
free_scan_enable $core_clock
set_propagated_clock [all_clocks]
stage_reports 4_1_cts

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------
set masters [cell_masters]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100

repair_hold $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
puts "Repair cells joined to their regions: [join_regions 20.0 $masters]"
legalize_new $masters
optimize_mirroring
check_legal_placement

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $build_dir/reports/4_cts_constraints.txt
stage_reports 4_cts
write_db $build_dir/4_cts.odb
