# ============================================================================
# rotate_macro.tcl : deliberate test bug, one node memory turned to R0
# ============================================================================
read_db build/part/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
write_db build/part/3_place.odb
