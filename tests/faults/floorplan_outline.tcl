# ============================================================================
# floorplan_outline.tcl : deliberate test bug, outline changed by grid steps
# ============================================================================
# FAULT_STEPS grid steps of 2.16 um are added to the die and core (negative
# to shrink them). The cells stay where they are, and the rows are laid
# again over the new core, as a floorplan with that outline would give them.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set step  [expr {$::env(FAULT_STEPS) * round(2.16 * $dbu)}]

set die  [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [expr {[$die yMax] + $step}]]

set rows  [$block getRows]
set first [lindex $rows 0]
set site  [$first getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set orient      [$first getOrient]
foreach row $rows {
  odb::dbRow_destroy $row
}

set width  [expr {[$core dx] + $step}]
set height [expr {[$core dy] + $step}]
set count  [expr {$height / $row_height}]
for {set index 0} {$index < $count} {incr index} {
  set row_orient [expr {$index % 2 ? ($orient eq "R0" ? "MX" : "R0") : $orient}]
  odb::dbRow_create $block ROW_$index $site [$core xMin] [expr {[$core yMin] + $index * $row_height}] \
    $row_orient HORIZONTAL [expr {$width / $site_width}] $site_width
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $step}] [expr {[$core yMax] + $step}]]
write_db $::env(FAULT_OUT)
