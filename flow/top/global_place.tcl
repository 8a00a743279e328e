# ============================================================================
# global_place.tcl : timing-driven global placement of the top cells
# ============================================================================
source flow/top/settings.tcl
source flow/common/openroad.tcl

read_liberty -corner SS $part_libs(SS)
read_db $build_dir/2_floorplan.odb
apply_flow_settings
read_constraints $sdc_file

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The top's cells fill a few percent of the free area. A high target density
# keeps each unit packed beside its flops and partition pins instead of
# spread over the channels.
set place_density 0.60

global_placement -timing_driven -density $place_density -skip_io \
  -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build_dir/3_1_global.odb
