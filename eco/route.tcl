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
dict for {name inst} $changed {
  set box [$inst getBBox]
  foreach row_y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $fill_by_row $row_y]} {
      continue
    }
    set kept {}
    foreach fill [dict get $fill_by_row $row_y] {
      set fill_box [$fill getBBox]
      if {[$fill_box xMax] > [$box xMin] - $reach && [$fill_box xMin] < [$box xMax] + $reach} {
        odb::dbInst_destroy $fill
        incr removed
      } else {
        lappend kept $fill
      }
    }
    dict set fill_by_row $row_y $kept
  }
}
puts "Fill and decap cells taken out: $removed"

# ----------------------------------------------------------------------------
# Legal placement, signed-off cells locked
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Legalizing [dict size $placing] cells with [llength $locked] locked"
detailed_placement -max_displacement {50 10}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# Written before any extraction, which would drop the router's patches
write_db $eco_dir/3_route.odb
if {$markers > 0} {
  utl::error FLW 212 "ECO route left $markers markers, see $drc_report"
}
