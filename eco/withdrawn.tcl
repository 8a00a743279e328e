# ============================================================================
# withdrawn.tcl : withdrawn instances swapped for allowed cells
# ============================================================================
source eco/session.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

set withdrawn [dict create]
set handle [open $update_dir/withdrawn.tsv]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] cell flavor family rules
  dict set withdrawn $cell [split $rules ,]
}
close $handle

# ----------------------------------------------------------------------------
# Cell name parts
# ----------------------------------------------------------------------------
# NAND2xp33_ASAP7_75t_L gives function NAND2, drive 0.33, variant "" and
# flavor L; BUFx12f gives variant f, ICGx2p67DC variant DC
proc name_parts {name} {
  if {![regexp {^(.+?)x(p?)([0-9]+)(p([0-9]+))?([A-Za-z]*)_ASAP7_75t_(R|L|SL)$} $name \
         -> function fraction whole - tenths variant flavor]} {
    return {}
  }
  if {$fraction eq "p"} {
    set drive 0.$whole
  } elseif {$tenths ne ""} {
    set drive $whole.$tenths
  } else {
    set drive $whole
  }
  return [list $function $drive $variant $flavor]
}

proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

proc allowed {name} {
  global withdrawn dont_use_cells
  if {[dict exists $withdrawn $name]} {
    return 0
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Nearest allowed cell
# ----------------------------------------------------------------------------
# The same function, variant and signal pins. The nearest drive at or above
# the withdrawn one comes first, then the cell's own flavor, then the
# others in the kit's order, primary first.
proc nearest_allowed {master} {
  global vt_flavors
  lassign [name_parts [$master getName]] function drive variant flavor
  if {$function eq ""} {
    return ""
  }
  set flavor_order [concat $flavor [lsearch -all -inline -not -exact $vt_flavors $flavor]]
  set pins [signal_pins $master]
  set best ""
  set best_rank {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      lassign [name_parts $name] other_function other_drive other_variant other_flavor
      if {$other_function ne $function || $other_variant ne $variant || $other_drive < $drive
          || ![allowed $name] || [signal_pins $candidate] ne $pins} {
        continue
      }
      set rank [list [expr {$other_drive - $drive}] [lsearch $flavor_order $other_flavor]]
      if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best $candidate
        set best_rank $rank
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
set by_rule [dict create xp33 0 three-high 0 {SLVT flop} 0]
set swaps {}
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $withdrawn $name]} {
    continue
  }
  foreach rule [dict get $withdrawn $name] {
    dict incr by_rule $rule
  }
  set target [nearest_allowed [$inst getMaster]]
  if {$target eq "" || ![$inst swapMaster $target]} {
    lappend missing "[$inst getName] ($name)"
    continue
  }
  lappend swaps [list [$inst getName] $name [$target getName] [join [dict get $withdrawn $name] ,]]
}

set handle [open $eco_dir/1_withdrawn.tsv w]
dict for {rule count} $by_rule {
  puts $handle [join [list rule $rule $count] \t]
}
foreach swap $swaps {
  puts $handle [join [list swap {*}$swap] \t]
}
puts $handle end
close $handle

puts "Withdrawn instances: [llength $swaps] swapped, [llength $missing] without an allowed cell"
dict for {rule count} $by_rule {
  puts [format "  %-10s %d" $rule $count]
}
foreach swap $swaps {
  puts [format "  %s: %s to %s (%s)" {*}$swap]
}

# A three-high or single-drive cell may have no allowed twin, and a gate
# rebuilt from other cells is a logic change that this step does not make
if {[llength $missing]} {
  utl::error FLW 200 "no allowed cell of the same function for [join $missing {, }]"
}

write_db $eco_dir/1_withdrawn.odb
