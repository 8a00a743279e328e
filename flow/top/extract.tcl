# ============================================================================
# extract.tcl : parasitics of a routed top database for the ECO stages
# ============================================================================
# EXTRACT_STAGE names the database (build/top/STAGE.odb) and the SPEF that
# is written beside it (build/top/STAGE.spef). The session writes no
# database, since extraction drops the router's patches from the one in
# memory: written after it, the routed top lost its 40,000 or so patches and
# sign-off's router check and DRC deck then found minimum-area and
# via-enclosure markers on every layer (run top_14).
source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/steps.tcl

if {![info exists ::env(EXTRACT_STAGE)]} {
  utl::error FLW 120 "EXTRACT_STAGE is not set"
}
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb

set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
