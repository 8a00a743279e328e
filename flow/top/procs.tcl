# ============================================================================
# procs.tcl : top procedures shared by the later stages
# ============================================================================

# ----------------------------------------------------------------------------
# Region membership of new cells
# ----------------------------------------------------------------------------
# Buffers from repair and the clock tree join no group, and the legalizer
# keeps cells without a group out of every region, which would push them
# past the partitions. Each joins the nearest region within reach (um).
# Cells named in known, legal where they stand, are left alone.
proc join_regions {reach {known {}}} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set limit [expr {round($reach * [$block getDefUnits])}]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]
        || [dict exists $known [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set best $limit
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      if {max($dx, $dy) <= $best} {
        set best [expr {max($dx, $dy)}]
        set nearest $group
      }
    }
    if {$nearest ne ""} {
      $nearest addInst $inst
      incr joined
    }
  }
  return $joined
}

# ----------------------------------------------------------------------------
# Partition clock insertion from its timing view
# ----------------------------------------------------------------------------
# Mean of the rising min and max clock tree paths of the clk pin, in ps.
# A view written before the partition's tree was built has ideal clocks and
# no insertion, whatever numbers its clock tree arcs hold.
proc part_insertion {lib_file view_source} {
  set stage [file rootname [file tail $view_source]]
  if {$stage in {"" 2_floorplan 3_place}} {
    return 0.0
  }
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  # Only the clock pin carries clock tree paths
  set body $text
  set values {}
  foreach kind {min max} {
    set pattern [string cat "timing_type : ${kind}_clock_tree_path;" {\s*cell_rise\(scalar\) .\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      utl::error FLW 81 "No ${kind}_clock_tree_path on clk in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The tree is routed on M5 and above, whose resistance is a third of the
# platform's clock estimate. Its capacitance is M5's times 1.4: with M5's
# alone, the gate groups of run top_20's routed top at sign-off's
# extraction stood up to 50 ps from where the tree had put them against
# the register mean, the wire-heavy hub tree late and the key input group
# behind its buffer chain early. At 1.4 the two gated groups that hold
# port registers (the key inputs' and _17211_'s) match within 4 ps at SS
# and FF, and every group within 23 ps (scripts/clock_wire_fit.tcl).
proc set_clock_wire_estimate {} {
  set_wire_rc -clock -resistance 0.0193005 -capacitance [expr {1.4 * 0.171593}]
}

# Mean arrival of a clock's rising edge at the top's registers, per corner,
# in ps. Clock gates and partitions are left out, as in the SDC's budgets.
proc register_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner seconds} $means { expr {$seconds * 1e12} }]
}

# Rising arrival at a list of pins, per corner: {corner {min mean max}} in ps
proc pin_arrival {clock pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $clock]} {
      utl::error FLW 82 "No $clock arrival at $pin"
    }
    dict for {corner seconds} [dict get $found $clock] {
      dict lappend times $corner [expr {$seconds * 1e12}]
    }
  }
  return [dict map {corner values} $times {
    list [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]
  }]
}

# ----------------------------------------------------------------------------
# Delay stage ahead of a clock pin
# ----------------------------------------------------------------------------
# One buffer between the pin and its net, placed beside the pin's instance
proc insert_clock_delay {iterm master_name name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net    [$iterm getNet]
  set inst   [$iterm getInst]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# Slack per corner, design rules, clock figures and cell counts of a stage,
# as a summary line per figure in reports/STAGE_summary.txt and paths beside
proc stage_reports {stage} {
  global build_dir flow_corners
  set directory $build_dir/reports
  file mkdir $directory

  set summary [open $directory/${stage}_summary.txt w]
  foreach corner $flow_corners {
    puts $summary [format "%-3s setup_wns_ps %7.1f  setup_tns_ps %9.1f  hold_wns_ps %7.1f  hold_tns_ps %9.1f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }

  # Design rule violators. No fanout limit is set, and the fanout count
  # crashes without one.
  foreach kind {slew capacitance} {
    puts $summary [format "%-11s violators %d" $kind [sta::max_${kind}_violation_count]]
  }

  # Clock figures
  foreach clock {clk reg_clk} {
    set arrivals [register_arrival $clock]
    dict for {corner mean} $arrivals {
      puts $summary [format "%-7s %-3s register_arrival_mean_ps %6.1f" $clock $corner $mean]
    }
  }

  # Cells by kind
  set counts [dict create clock_buffers 0 clock_gates 0 buffers 0 inverters 0 delay 0 flops 0 other 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr total
    set output [$inst getFirstOutput]
    set clock_net [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(BUF|INV)} $name] && $clock_net} {
      dict incr counts clock_buffers
    } elseif {[string match BUF* $name]} {
      dict incr counts buffers
    } elseif {[string match INV* $name]} {
      dict incr counts inverters
    } elseif {[string match HB* $name]} {
      dict incr counts delay
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    } else {
      dict incr counts other
    }
  }
  dict for {kind count} $counts {
    puts $summary [format "cells %-13s %6d" $kind $count]
  }
  puts $summary [format "cells total         %6d" $total]
  close $summary

  # Paths and clocks
  set paths $directory/${stage}_timing.txt
  report_clock_skew -digits 1 > $paths
  report_clock_latency -digits 1 >> $paths
  foreach corner $flow_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1 >> $paths
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $paths
  }
  report_checks -path_delay max -scenes [lindex $flow_corners 0] -fields {slew cap input fanout} \
    -format full_clock_expanded -digits 1 >> $paths
  report_checks -path_delay min -scenes [lindex $flow_corners end] \
    -format full_clock_expanded -digits 1 >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
  set handle [open $directory/${stage}_summary.txt]
  puts [read $handle]
  close $handle
}

# ----------------------------------------------------------------------------
# Clock gate groups
# ----------------------------------------------------------------------------
# Register clock pins of a clock port by their nearest clock gate: a dict
# from the gate's name ("" for the ungated ones) to {parent pins}, where
# parent is the next gate towards the port and pins are the flops' CLK pins
proc clock_gate_groups {port} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set gates {}
    set root ""
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        set root [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        lappend gates [$cell getName]
        set net [[$cell findITerm CLK] getNet]
      } else {
        set net [[$cell findITerm A] getNet]
      }
    }
    if {$root ne $port} {
      continue
    }
    set gate   [lindex $gates 0]
    set parent [lindex $gates 1]
    if {![dict exists $groups $gate]} {
      dict set groups $gate [list $parent {}]
    }
    set entry [dict get $groups $gate]
    dict set groups $gate [list [lindex $entry 0] [concat [lindex $entry 1] [list "[$inst getName]/CLK"]]]
  }
  return $groups
}

# Mean rising arrival of a list of pins at one corner, in ps
proc mean_arrival {clock pins corner} {
  return [lindex [dict get [pin_arrival $clock $pins] $corner] 1]
}

# A chain of buffers between a net and some of its loads, placed at x y
proc insert_chain {loads master count name x y} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set driver_net $net
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set driver_net $output
    lappend chain $buffer
  }
  foreach load $loads {
    $load disconnect
    $load connect $driver_net
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The kit's ban on the small sizes also bars the HB delay cells. Hold repair
# gets them back, in the primary flavor, so that a shift path needs one cell
# rather than several buffers.
proc repair_hold {margin} {
  global vt_primary
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_$vt_primary]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin 0
  set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# Legal placement of new cells only
# ----------------------------------------------------------------------------
# Hold buffers crowd the register banks at the spine ends of the narrow
# columns, and a plain legalization there pushed hundreds of flops up to
# 140 um along the column. Cells that kept their master and place stay
# locked, so that only new, resized and moved cells move.
# One site either side of every cell, as in global placement, so that pins
# next to each other keep room for access on M2 and M3
proc set_cell_padding {} {
  set_placement_padding -global -left 1 -right 1
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $masters
}

proc legalize_new {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "Legalizing with [llength $locked] cells locked"
  set_cell_padding
  detailed_placement -max_displacement {1500 300}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal_placement
}

# ----------------------------------------------------------------------------
# Track grids
# ----------------------------------------------------------------------------
proc preferred_axis {layer} {
  return [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
}

proc track_grid {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {$layer eq "NULL" || $grid eq "NULL"} {
    utl::error FLW 25 "No track grid on $layer_name"
  }
  return $grid
}

# Preferred tracks of a layer as {period offsets}, offsets in one period
proc track_phase {layer_name} {
  set grid [track_grid $layer_name]
  set axis [preferred_axis [$grid getTechLayer]]
  set period  0
  set offsets {}
  for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
    lassign [$grid getGridPattern$axis $index] origin count step
    if {$period && $step != $period} {
      utl::error FLW 26 "Track patterns of $layer_name differ in step"
    }
    set period $step
    lappend offsets [expr {$origin % $step}]
  }
  return [list $period [lsort -integer -unique $offsets]]
}

# A copy of the top's grid laid from a macro's origin lands on the top's
# own tracks, flipped or not
proc grid_fits {phase position extent flipped} {
  lassign $phase period offsets
  foreach offset $offsets {
    set image [expr {$flipped ? $position + $extent - $offset : $position + $offset}]
    if {$image % $period ni $offsets} {
      return 0
    }
  }
  return 1
}

# Smallest shift (dbu) within reach that fits every required layer; a
# longer one is taken where it also fits more of the optional layers
proc track_shift {position extent flipped required optional reach} {
  set best ""
  set best_count -1
  for {set distance 0} {$distance <= $reach} {incr distance} {
    foreach shift [lsort -unique [list [expr {-$distance}] $distance]] {
      set place [expr {$position + $shift}]
      set fits 1
      foreach layer_name $required {
        if {![grid_fits [track_phase $layer_name] $place $extent $flipped]} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      set count 0
      foreach layer_name $optional {
        incr count [grid_fits [track_phase $layer_name] $place $extent $flipped]
      }
      if {$count > $best_count} {
        set best $shift
        set best_count $count
      }
    }
  }
  return $best
}

proc nearest_track {layer_name coordinate} {
  set grid [track_grid $layer_name]
  set axis [preferred_axis [$grid getTechLayer]]
  set best ""
  for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
    lassign [$grid getGridPattern$axis $index] origin count step
    set line  [expr {max(0, min($count - 1, round(($coordinate - $origin) / double($step))))}]
    set track [expr {$origin + $line * $step}]
    if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

# Preferred tracks of one layer in two bands split at a height, each from
# its own phase (dbu), with at least one pitch between the bands
proc split_tracks {layer_name split low_phase high_phase} {
  set block [ord::get_db_block]
  set grid  [track_grid $layer_name]
  set layer [$grid getTechLayer]
  lassign [$grid getGridPatternY 0] origin count step
  set top [expr {$origin + ($count - 1) * $step}]
  set columns {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend columns [$grid getGridPatternX $index]
  }

  set low_first [expr {$origin + (($low_phase - $origin) % $step + $step) % $step}]
  set low_count [expr {($split - $low_first) / $step + 1}]
  set low_last  [expr {$low_first + ($low_count - 1) * $step}]
  set high_first [expr {$low_last + $step}]
  set high_first [expr {$high_first + (($high_phase - $high_first) % $step + $step) % $step}]
  set high_count [expr {($top - $high_first) / $step + 1}]

  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach column $columns {
    $grid addGridPatternX {*}$column
  }
  $grid addGridPatternY $low_first $low_count $step
  $grid addGridPatternY $high_first $high_count $step
  return [list $low_first $low_last $high_first]
}

# Every pin of the partitions and of the top on a preferred track of its
# layer, at its centre
proc check_pin_tracks {} {
  set block [ord::get_db_block]
  set tracks [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      continue
    }
    set lines [dict create]
    foreach line [$grid getGrid[preferred_axis $layer]] {
      dict set lines $line 1
    }
    dict set tracks [$layer getName] $lines
  }

  set shapes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        lappend shapes [list [$inst getName]/[[$iterm getMTerm] getName] $layer [$iterm getBBox]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [$box getTechLayer] $box]
      }
    }
  }

  set missed {}
  foreach shape $shapes {
    lassign $shape name layer box
    if {[preferred_axis $layer] eq "Y"} {
      set twice [expr {[$box yMin] + [$box yMax]}]
    } else {
      set twice [expr {[$box xMin] + [$box xMax]}]
    }
    if {$twice % 2 || ![dict exists $tracks [$layer getName] [expr {$twice / 2}]]} {
      lappend missed [format "%s %s %s=%.4f" $name [$layer getName] \
        [string tolower [preferred_axis $layer]] [expr {$twice / (2.0 * [$block getDefUnits])}]]
    }
  }
  puts "Pin track check: [llength $shapes] pins, [llength $missed] off track"
  set tally [dict create]
  foreach entry $missed {
    lassign $entry name layer_name
    dict incr tally "[expr {[string match */* $name] ? [lindex [split $name /] 0] : {ports}}] $layer_name"
  }
  dict for {key count} $tally {
    puts [format "  %-14s %-3s %5d off track" {*}$key $count]
  }
  if {[llength $missed]} {
    utl::error FLW 24 "[llength $missed] pins off the top's tracks: [lrange $missed 0 7]"
  }
}
