# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================
source flow/part/settings.tcl
source flow/common/openroad.tcl

read_db $build_dir/2_floorplan.odb
apply_flow_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_constraints $sdc_file
free_scan_enable
# Chains are stitched after this step, so scan inputs are still open
check_constraints $build_dir/reports/3_1_constraints.rpt {*/SI}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_density 0.64

global_placement \
  -timing_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/3_1_global.odb
