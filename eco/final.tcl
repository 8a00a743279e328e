# ============================================================================
# final.tcl : fill, final database, DEF and netlist of a level's ECO
# ============================================================================
source eco/session.tcl

# The partition's recovery stage names its swapped database; the top's
# final stage takes the route's own
read_db [expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "$eco_dir/3_route.odb"}]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Only the gaps that the route stage opened are filled; a prefix of its own
# keeps the new names apart from the signed-off fill
filler_placement -prefix ECO_FILLER_ [fill_cells]
global_connect
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 220 "check_placement failed: $message"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_db $eco_dir/4_final.odb
write_def $eco_dir/4_final.def

set physical {}
foreach inst [$block getInsts] {
  if {[physical_only [$inst getMaster]]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $eco_dir/4_final.v
