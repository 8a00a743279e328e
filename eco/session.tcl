# ============================================================================
# session.tcl : ECO names, kit and shared steps of one level
# ============================================================================
# ECO_LEVEL is part or top; it picks the level's flow settings and the
# default ECO folder, build/part_eco or build/top_eco
if {![info exists ::env(ECO_LEVEL)] || $::env(ECO_LEVEL) ni {part top}} {
  error "session.tcl: ECO_LEVEL must be part or top"
}
set eco_level $::env(ECO_LEVEL)
source flow/$eco_level/settings.tcl
source flow/common/kit.tcl
source flow/common/steps.tcl

# A scratch run names its own folder
set eco_dir    [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/${eco_level}_eco"}]
set update_dir build/kit_update
set report_dir $eco_dir/reports
file mkdir $report_dir

set_thread_count $::env(NUM_THREADS)

# The derived list holds the withdrawn cells after the flow's own patterns
source $update_dir/dont_use.tcl

# The top times the ECO partition through its views on the updated kit
set part_eco_views build/part_eco/views

# Master name without its flavor: the flavors share footprint and pins
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Fill and decap give way to the cells that the ECO places; every other
# cell, taps and blocks included, holds its place
proc gives_way {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# A cell's box overlaps no placed cell that holds its place, and lies in
# the rows: it can take a larger master where it stands. The boxes of the
# cells that hold their places are gathered once per pass by hold_boxes,
# less those named in skip (cells still to be legalized).
proc hold_boxes {{skip {}}} {
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [gives_way [$inst getMaster]]
        || [dict exists $skip [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$inst getName] [$box xMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc fits_in_place {inst boxes} {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  dict for {y entries} $boxes {
    foreach entry $entries {
      lassign $entry other x0 x1 y1
      if {$other ne $name && $x0 < [$box xMax] && $x1 > [$box xMin] && $y < [$box yMax] && $y1 > [$box yMin]} {
        return 0
      }
    }
  }
  return 1
}

# A master swap that keeps the cell's lower-left corner where it was, as
# DEF places it, whatever the orientation
proc swap_in_place {inst master} {
  set location [$inst getLocation]
  $inst swapMaster $master
  $inst setLocation {*}$location
}

# Nets of two pins or more, among those given, that carry no wire
proc unrouted_nets {nets} {
  set unrouted {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

# Pins of a net as INSTANCE/PIN and port names, sorted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Repair summaries
# ----------------------------------------------------------------------------
# Worst slack and TNS at each loaded corner, in ps, with the slew and
# capacitance violations; written to file and echoed
proc write_summary {file} {
  set lines [lmap corner $::flow_corners {
    format "%s setup_wns_ps %.2f tns_ps %.2f hold_wns_ps %.2f" $corner [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
  }]
  lappend lines [format "slew_violations %d cap_violations %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner $::flow_corners { sta::worst_slack -min -corner $corner }]]
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc report_repair {masters} {
  set changed 0
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  set removed [expr {[dict size $masters] + $added - [llength [[ord::get_db_block] getInsts]]}]
  puts "Repair: $changed instances with another master, $added added, $removed removed"
}
