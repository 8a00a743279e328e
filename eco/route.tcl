# ============================================================================
# route.tcl : new and resized cells placed, touched nets routed
# ============================================================================
source eco/session.tcl

read_db $eco_dir/2_repair.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Signed-off cells and nets
# ----------------------------------------------------------------------------
set start_cells [dict create]
set start_nets  [dict create]
set handle [open $eco_dir/start.tsv]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[lindex $lines end] ne "end"} {
  utl::error FLW 210 "$eco_dir/start.tsv is unfinished"
}
foreach line $lines {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    inst { dict set start_cells [lindex $fields 1] [footprint [lindex $fields 2]] }
    net  { dict set start_nets [lindex $fields 1] [lrange $fields 2 end] }
  }
}

# New cells are legalized. A flavor swap keeps the footprint and pins, so
# the cell and its wires stay. A signed-off cell of another footprint
# stays where it stands when it fits there (the repair sizes only such
# cells); one that does not fit is legalized too, and is reported below as
# a signed-off cell that moved.
set placing [dict create]
set resized [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    dict set placing $name $inst
  } elseif {[dict get $start_cells $name] ne [footprint [$master getName]]} {
    dict set resized $name $inst
  }
}
set boxes [hold_boxes $placing]
dict for {name inst} $resized {
  if {![fits_in_place $inst $boxes]} {
    dict set placing $name $inst
    dict unset resized $name
  }
}
puts "Resized in place: [dict size $resized]"
# Cells whose nets are rerouted and around which fill gives way
set changed [dict merge $placing $resized]
set start_places [dict create]
dict for {name inst} $placing {
  if {[dict exists $start_cells $name]} {
    dict set start_places $name [$inst getLocation]
  }
}

# The router stopped about ten minutes in with DRT-1231 (a pin without an
# access point) on a scan flop's SE pin, on a net that no step here had
# touched; a second route in the same session then left thousands of
# markers. A failed attempt therefore lists such nets, and the next one, in
# a new session, routes them again with the touched nets.
set access_file $eco_dir/3_route_access.txt
set access_nets {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access_nets [split [string trim [read $handle]] \n]
  close $handle
}

proc touched_nets {} {
  global block start_nets changed access_nets
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]
                       || $name in $access_nets}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      lappend nets $net
    }
  }
  return $nets
}

set touched [touched_nets]
puts "Cells to place: [dict size $placing]; nets touched: [llength $touched]"
if {[dict size $changed] == 0 && [llength $touched] == 0} {
  puts "No cell to place and no net touched: the signed-off routing stands"
  write_db $eco_dir/3_route.odb
  exit
}

# Each level's own layers and adjustments, as its flow routed it
if {$eco_level eq "top"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment M2-M3 0.15
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.05
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Room for the cells to place
# ----------------------------------------------------------------------------
# Fill and decap around each cell are taken out, 5 um either side in its
# row and the rows next to it; the final stage fills the gaps again
set reach [expr {5 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict lappend fill_by_row [lindex [$inst getLocation] 1] $inst
  }
}
set removed 0

# Fill and decap of one row that overlap x0 to x1 are taken out
proc take_out_fill {row_y x0 x1} {
  global fill_by_row removed
  if {![dict exists $fill_by_row $row_y]} {
    return
  }
  set kept {}
  foreach fill [dict get $fill_by_row $row_y] {
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1} {
      odb::dbInst_destroy $fill
      incr removed
    } else {
      lappend kept $fill
    }
  }
  dict set fill_by_row $row_y $kept
}

dict for {name inst} $changed {
  set box [$inst getBBox]
  foreach row_y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    take_out_fill $row_y [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]
  }
}
puts "Fill and decap cells taken out: $removed"

# ----------------------------------------------------------------------------
# Legal places for the cells to place, every signed-off cell where it stands
# ----------------------------------------------------------------------------
# The detailed placer, with every signed-off cell locked, could not place a
# new cell that the repair had put inside a region on run clean_3's top:
# outside the region's group it keeps the cell out of the region
# (DPL-0036), and as a member it tries to move the group's locked cells
# (DPL-0017). Each cell instead takes the nearest free stretch of row,
# aligned to the sites, inside its group's region (outside every region
# when it has no group), within 50 um and 37 rows of where the repair put
# it. Fill and decap there give way; every other cell, tap, block halo and
# placement blockage holds its place.
proc free_stretches {allowed taken} {
  set free {}
  foreach span $allowed {
    lassign $span low high
    foreach cut [lsort -integer -index 0 $taken] {
      lassign $cut x0 x1
      if {$x1 <= $low || $x0 >= $high} {
        continue
      }
      if {$x0 > $low} {
        lappend free [list $low $x0]
      }
      set low [expr {max($low, $x1)}]
    }
    if {$high > $low} {
      lappend free [list $low $high]
    }
  }
  return $free
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_list [lsort -integer -index 0 $row_list]

set low_cells [dict create]
set tall_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [gives_way [$inst getMaster]]
      || [dict exists $placing [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign $edges x0 y0 x1 y1
    set edges [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                    [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
  }
  if {[lindex $edges 3] - [lindex $edges 1] <= $row_height && [lindex $edges 1] == [$box yMin]} {
    dict lappend low_cells [$box yMin] [list [lindex $edges 0] [lindex $edges 2]]
  } else {
    lappend tall_cells $edges
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend tall_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set reach_x [expr {50 * $dbu}]
set reach_y [expr {37 * $row_height}]
foreach name [lsort [dict keys $placing]] {
  set inst [dict get $placing $name]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] want_x want_y
  set group [$inst getGroup]
  set best {}
  foreach row $row_list {
    lassign $row row_y row_x0 row_x1 orient
    if {abs($row_y - $want_y) > $reach_y} {
      continue
    }
    set row_top [expr {$row_y + $row_height}]
    # Where the cell may stand in this row: its group's region, or the row
    # less every region
    set allowed {}
    set regions_here {}
    foreach entry $region_boxes {
      lassign $entry owner x0 y0 x1 y1
      if {$group ne "NULL" && $owner eq $group && $y0 <= $row_y && $y1 >= $row_top} {
        lappend allowed [list [expr {max($x0, $row_x0)}] [expr {min($x1, $row_x1)}]]
      }
      if {$y0 < $row_top && $y1 > $row_y} {
        lappend regions_here [list $x0 $x1]
      }
    }
    if {$group eq "NULL"} {
      set allowed [free_stretches [list [list $row_x0 $row_x1]] $regions_here]
    }
    set taken {}
    if {[dict exists $low_cells $row_y]} {
      set taken [dict get $low_cells $row_y]
    }
    foreach edges $tall_cells {
      lassign $edges x0 y0 x1 y1
      if {$y0 < $row_top && $y1 > $row_y} {
        lappend taken [list $x0 $x1]
      }
    }
    foreach stretch [free_stretches $allowed $taken] {
      lassign $stretch low high
      # The sites of the row within the stretch, nearest to the wanted place
      set first [expr {$row_x0 + (($low - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      set last  [expr {$row_x0 + (($high - $width - $row_x0) / $site_width) * $site_width}]
      if {$last < $first} {
        continue
      }
      set x [expr {$row_x0 + round(double($want_x - $row_x0) / $site_width) * $site_width}]
      set x [expr {min(max($x, $first), $last)}]
      if {abs($x - $want_x) > $reach_x} {
        continue
      }
      set cost [expr {abs($x - $want_x) + abs($row_y - $want_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $row_y $orient]
      }
    }
  }
  if {$best eq ""} {
    write_db $eco_dir/3_route_unplaced.odb
    utl::error FLW 215 "no free place within reach for $name ([[$inst getMaster] getName])"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend low_cells $y [list $x [expr {$x + $width}]]
  # Fill and decap under the cell give way
  take_out_fill $y $x [expr {$x + $width}]
  puts [format "placed %s at (%.3f, %.3f) %s, %.3f um from the repair's place" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient [expr {$cost / double($dbu)}]]
}
puts "Cells placed: [dict size $placing]; fill and decap taken out in all: $removed"
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 211 "check_placement failed after legalization: $message"
}

# Sign-off holds every signed-off cell in its place
set moved {}
dict for {name location} $start_places {
  if {[[dict get $placing $name] getLocation] ne $location} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  write_db $eco_dir/3_route_moved.odb
  utl::error FLW 214 "signed-off cells moved by legalization: [join $moved {, }]"
}

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------
set touched [touched_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets unrouted: [llength $touched]"
global_route -end_incremental -congestion_report_file $report_dir/3_route_congestion.rpt

# The incremental global route left two new nets of run part_18 without a
# guide, one of them the 70 loads behind a repair buffer. The box below
# then held that net to the lowest three layers, and its wire to the far
# load took 95 ps at SS against 87 ps on a guide of the global router.
# Touched nets still without guides are routed again on their own, and
# every other net keeps its guides.
set unguided {}
foreach net $touched {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unguided $net
  }
}
if {[llength $unguided] > 0} {
  puts "Touched nets without guides after the incremental route: [join [lmap net $unguided { $net getName }] {, }]"
  foreach net $unguided {
    grt::add_net_to_route $net
  }
  global_route
}

# The incremental global route left no guide for a new two-pin net whose
# pins lie 2.5 um apart (hold8453/Y to a scan input, run top_eco_3), and
# the detailed router then left that net without a wire, which only
# sign-off's open check found. A touched net without guides gets one box
# over its pins, widened by a micron, on the lowest three routing layers.
set tech [[ord::get_db] getTech]
set top_guide_level [expr {[[$tech findLayer $min_routing_layer] getRoutingLevel] + 1}]
set guided 0
foreach net $touched {
  if {[llength [$net getGuides]] > 0 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 216 "touched net [$net getName] has a port and no global route guide"
  }
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set rect [odb::new_Rect [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_guide_level} {
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
  incr guided
  puts "guide added for [$net getName] over [format {(%.3f %.3f) (%.3f %.3f)} [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]"
}
puts "Touched nets given a guide: $guided"

set drc_report $report_dir/3_route_drc.rpt
file delete -force $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  # The router prints the database's own names, escapes included
  set handle [open $access_file a]
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $handle [[$iterm getNet] getName]
    }
  }
  close $handle
  utl::error FLW 213 "ECO detailed route failed: $message; nets without pin access listed in $access_file"
}

set markers [drc_markers $drc_report]
puts "ECO detailed route: $markers markers"

# Every touched net with two pins or more has a wire
set unrouted [unrouted_nets $touched]
if {[llength $unrouted] > 0} {
  write_db $eco_dir/3_route_open.odb
  utl::error FLW 217 "touched nets without a wire after the route: [join $unrouted {, }]"
}

# Written before any extraction, which would drop the router's patches
write_db $eco_dir/3_route.odb
if {$markers > 0} {
  utl::error FLW 212 "ECO route left $markers markers, see $drc_report"
}
