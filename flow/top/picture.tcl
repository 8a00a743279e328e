# ============================================================================
# picture.tcl : outline, partitions and placed cells for the layout picture
# ============================================================================
source flow/top/settings.tcl

set source_db $::env(PICTURE_DB)
set output    $::env(PICTURE_DUMP)
read_db $source_db

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set handle [open $output w]

set die [$block getDieArea]
puts $handle "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle [format "region %s %.3f %.3f %.3f %.3f" [$region getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

foreach inst [$block getInsts] {
  set box  [$inst getBBox]
  set kind cell
  if {[[$inst getMaster] isBlock]} {
    set kind block
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind [[$inst getGroup] getName]
  } elseif {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $kind [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
