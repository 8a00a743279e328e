# ============================================================================
# extract.tcl : parasitics of the routed partition for the ECO
# ============================================================================
# A plain session with the technology's resistances, as sign-off extracts
source flow/part/settings.tcl
source flow/common/kit.tcl
source flow/common/steps.tcl

read_db $build_dir/5_route.odb

set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
