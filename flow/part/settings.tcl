# ============================================================================
# settings.tcl : partition names and build folder
# ============================================================================
set design    acl_part
set build_dir build/part
set sdc_file  constraints/acl_part.sdc
