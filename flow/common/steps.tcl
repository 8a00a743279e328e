# ============================================================================
# steps.tcl : fill, via resistance and flavor swaps of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each flavor's own fill, since a gap takes the implant of its neighbours
# and the ECO leaves RVT and SLVT cells among the LVT ones
proc fill_cells {} {
  global vt_flavors
  set cells {}
  foreach flavor $vt_flavors {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${name}_ASAP7_75t_$flavor
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# Ohms, as the kit's setRC.tcl gives them. The plain extraction reads the
# technology's vias as zero ohms otherwise, and sign-off extracts with them.
proc set_via_resistances {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# ----------------------------------------------------------------------------
# Flavor swaps
# ----------------------------------------------------------------------------
# The flavors share footprint and pins, so a swap moves no cell and leaves
# the routing as it is.

# Clock gates, lockup latches and clock-net drivers keep their flavor, as do
# a level's own master and instance patterns
proc keeps_flavor {inst keep_cells keep_instances} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG|DLL)} $name]} {
    return 1
  }
  foreach pattern $keep_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  foreach pattern $keep_instances {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    return 1
  }
  return 0
}

# Instances on the given paths, each with its new master. A sequential cell
# never becomes SLVT, since the kit update withdraws the SLVT flops and
# latches, but it may move between RVT and LVT.
proc swap_candidates {paths order keep_cells keep_instances} {
  set candidates [dict create]
  foreach end $paths {
    foreach pin [[$end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} {
        continue
      }
      set inst [$db_pin getInst]
      if {[keeps_flavor $inst $keep_cells $keep_instances]} {
        continue
      }
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavor] || ![dict exists $order $flavor]} {
        continue
      }
      set flavor [dict get $order $flavor]
      if {$flavor eq "SL" && [$master isSequential]} {
        continue
      }
      dict set candidates [$inst getName] [list $inst $stem$flavor]
    }
  }
  return $candidates
}

# Rounds of swaps on the paths under margin, check min at FF or max at SS.
# A swap is undone where the other check's worst slack falls below both its
# value before and guard_margin, or, unless -own_slack is 0, where its own
# worst slack falls. Options: -to pins (only paths to them), -keep_cells
# and -keep_instances (glob patterns that keep their flavor).
proc swap_flavors {check order margin guard_margin args} {
  set options [dict merge {-to {} -keep_cells {} -keep_instances {} -own_slack 1} $args]
  if {[dict size $options] != 4} {
    utl::error FLW 130 "swap_flavors: unknown option in $args"
  }
  if {$check eq "min"} {
    set corner FF
    set guard_check max
    set guard_corner SS
  } else {
    set corner SS
    set guard_check min
    set guard_corner FF
  }
  set endpoints [dict get $options -to]
  set to [expr {[llength $endpoints] ? [list -to $endpoints] : {}}]
  set own_slack [dict get $options -own_slack]

  set kept 0
  set undone 0
  for {set round 1} {$round <= 6} {incr round} {
    set paths [find_timing_paths {*}$to -path_delay $check -scenes $corner -slack_max $margin \
      -group_path_count 2000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set round_swaps 0
    set candidates [swap_candidates $paths $order [dict get $options -keep_cells] [dict get $options -keep_instances]]
    dict for {name entry} $candidates {
      lassign $entry inst target
      set master [[ord::get_db] findMaster $target]
      if {$master eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      set guard_before [sta::worst_slack -$guard_check -corner $guard_corner]
      if {$own_slack} {
        set slack_before [sta::worst_slack -$check -corner $corner]
      }
      $inst swapMaster $master
      if {[sta::worst_slack -$guard_check -corner $guard_corner] < min($guard_before, $guard_margin)
          || ($own_slack && [sta::worst_slack -$check -corner $corner] < $slack_before)} {
        $inst swapMaster $old
        incr undone
      } else {
        incr kept
        incr round_swaps
      }
    }
    puts [format "%s round %d: %d endpoints under %.1f ps, %d swaps, worst %.1f ps" $check $round \
      [llength $paths] $margin $round_swaps [sta::worst_slack -$check -corner $corner]]
    if {$round_swaps == 0} {
      break
    }
  }
  puts "Flavor swaps on $check paths: $kept kept, $undone undone"
}

# ----------------------------------------------------------------------------
# Markers left by the detailed router, from its report
# ----------------------------------------------------------------------------
proc drc_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}
