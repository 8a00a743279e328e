# ============================================================================
# final.tcl : top filler cells, supply connections and final views
# ============================================================================
source flow/top/settings.tcl
set flow_corners {SS FF}
source flow/common/openroad.tcl
source flow/top/procs.tcl
source flow/common/steps.tcl

foreach corner $flow_corners {
  read_liberty -corner $corner $part_libs($corner)
}
read_db $build_dir/5_4_slew.odb
apply_flow_settings

# ----------------------------------------------------------------------------
# Filler and supply
# ----------------------------------------------------------------------------
set filler_cells [fill_cells]
filler_placement $filler_cells
check_legal_placement
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Reports on the routed layout
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Extraction drops the router's patches, so it comes after the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
stage_reports 6_final
