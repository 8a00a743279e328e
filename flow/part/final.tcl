# ============================================================================
# final.tcl : fill, final database, netlist, parasitics and GDS
# ============================================================================
source flow/part/settings.tcl
source flow/common/openroad.tcl
source flow/common/steps.tcl

read_db $build_dir/5_3_eco.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement [fill_cells]
global_connect
check_legal_placement

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]
      || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics for the hand-off
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
