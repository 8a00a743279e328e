# ============================================================================
# port_skew.tcl : port registers brought near the register mean
# ============================================================================
# ----------------------------------------------------------------------------
# Port registers against the register mean
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival, at each corner. The tree is balanced on the
# placement estimate, which can read a long clock wire tens of ps slower
# than extraction. On the extraction, a clock net whose registers stand
# outside their window at a corner gets delay buffers ahead of its loads
# when early. When late, the nearest delay buffer of the tree that feeds
# its branch alone is taken out. The window is `goal` ps either side of the
# mean; a register that captures a partition output must also stand no
# later than its `late` bound, which keeps its hold-side clock term within
# the specification's to_top limit. The stage count is the fewest that
# brings every register of the net inside its window at every corner at
# once, since each stage also moves the hold and setup of the paths that
# the registers capture and launch.
proc port_register_nets {inputs outputs} {
  set block [ord::get_db_block]
  set pins {}
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100000] {
    lappend pins [get_property $path startpoint]
  }
  set nets [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $nets [$net getName]] || [$inst getName] ni [dict get $nets [$net getName]]} {
      dict lappend nets [$net getName] [$inst getName]
    }
  }
  return $nets
}

# Registers on the ungated chains of the tree, by clock net. The chains
# drive registers scattered over the die (reset stages, turn, key input
# and pair flags), and their wires read later on the extraction than on the
# placement estimate that balanced them.
proc ungated_chain_nets {skip} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst getName] in $skip} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
      dict lappend nets [$net getName] [$inst getName]
    }
  }
  return $nets
}

# Worst early and late offset of registers from the mean, per corner
proc port_offsets {names means} {
  set offsets [dict create]
  set arrivals [pin_arrival clk [lmap name $names { string cat $name /CLK }]]
  dict for {corner mean} $means {
    lassign [dict get $arrivals $corner] low - high
    dict set offsets $corner [list [expr {$low - $mean}] [expr {$high - $mean}]]
  }
  return $offsets
}

# Top registers whose data pins a partition output reaches: the receiving
# end of the to_top boundary
proc partition_receivers {} {
  set receivers [dict create]
  foreach path [find_timing_paths -from [get_cells u_level*] -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set receivers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
  return $receivers
}

# Worst distance from the mean after a shift of `stages` stage delays
proc port_miss {offsets stage_delays stages} {
  set worst 0.0
  dict for {corner range} $offsets {
    set shift [expr {$stages * [dict get $stage_delays $corner]}]
    foreach value $range {
      set worst [expr {max($worst, abs($value + $shift))}]
    }
  }
  return $worst
}

# How far the registers stand outside their window after a shift of
# `stages` stage delays, at the worst corner: positive outside, zero or
# less inside. The window is `goal` either side of the mean, and no later
# than the bound of `late` at its corners.
proc port_excess {offsets stage_delays stages goal late} {
  set worst -1e9
  dict for {corner range} $offsets {
    set shift [expr {$stages * [dict get $stage_delays $corner]}]
    lassign $range low high
    set bound $goal
    if {[dict exists $late $corner]} {
      set bound [expr {min($goal, [dict get $late $corner])}]
    }
    set worst [expr {max($worst, -($low + $shift) - $goal, $high + $shift - $bound)}]
  }
  return $worst
}

# Least hold slack of the paths from some registers to the output ports,
# which the hold repair after the trims does not mend
proc port_launch_hold {names} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 10000 \
                  -endpoint_path_count 10] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port] && [[[sta::sta_to_db_pin $start] getInst] getName] in $names} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Least hold (min) or setup (max) slack at pins of a net's registers: the
# data pins by default, the outputs for the paths that they launch. The
# pin property is in the SDC's unit, ps, already.
proc net_register_slack {net_name kind {patterns {D SI}}} {
  set worst 1e9
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      foreach pin [get_pins -quiet [$inst getName]/$pattern] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# Nearest chain buffer towards the port that drives one pin alone
proc removable_delay {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_delay_* [$inst getName]] && [$net getITermCount] == 2} {
      return $inst
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# `nets` maps a clock net to the registers that are measured on it, and
# `label` names them in the log and the delay buffers. A net with a
# register in `receivers` has the `late` bound too.
proc balance_clock_nets {nets label goal master stage_delays margin receivers late} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set means [register_arrival clk]
  set means [dict filter $means key {*}[dict keys $stage_delays]]
  set removed {}
  set added 0
  dict for {net_name names} $nets {
    set offsets [port_offsets $names $means]
    set bounds {}
    foreach name $names {
      if {[dict exists $receivers $name]} {
        set bounds $late
        break
      }
    }
    set excess [port_excess $offsets $stage_delays 0 $goal $bounds]
    set line [format "%s registers on %-26s %3d: %s" $label $net_name [llength $names] \
      [join [lmap {corner range} $offsets { format "%s %+6.1f %+6.1f" $corner {*}$range }] ", "]]
    if {[llength $bounds]} {
      append line " (partition receivers, late bound [join [lmap {corner bound} $bounds { format "%s %+.1f" $corner $bound }] ", "])"
    }
    if {$excess <= 0} {
      continue
    }
    # The fewest stages that bring every register inside its window, or
    # failing that the count that leaves the least outside it
    set best 0
    set best_excess $excess
    foreach stages {1 -1 2 3 4 5 6 7 8} {
      set after [port_excess $offsets $stage_delays $stages $goal $bounds]
      if {$after <= 0} {
        set best $stages
        set best_excess $after
        break
      }
      if {$after < $best_excess - 1.0} {
        set best $stages
        set best_excess $after
      }
    }
    set best_miss [port_miss $offsets $stage_delays $best]
    if {$best > 0} {
      # A later launch eats into setup on the paths that the registers
      # start, and a later capture into hold, which repair_moved_hold mends
      set setup [net_register_slack $net_name max Q*]
      while {$best > 0 && $setup - $best * [dict get $stage_delays SS] < $margin} {
        incr best -1
      }
      if {$best == 0} {
        puts "$line: one stage would leave launch setup at [format %.1f [expr {$setup - [dict get $stage_delays SS]}]] ps, left as it is"
        continue
      }
      set best_miss [port_miss $offsets $stage_delays $best]
      set hold [expr {[net_register_slack $net_name min] - $best * [dict get $stage_delays FF]}]
      if {$hold < $margin} {
        append line [format " (capture hold %.1f ps after)" $hold]
      }
      set loads [lmap iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
          get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
          continue
        }
      }]
      set xs [lmap pin $loads { lindex [pin_location $pin] 0 }]
      set ys [lmap pin $loads { lindex [pin_location $pin] 1 }]
      set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
                         [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
      for {set index 0} {$index < $best} {incr index} {
        insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
          -location $location -buffer_name eco_${label}_delay -net_name eco_${label}_net
        [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
        incr added
      }
      puts [format "%s: %+d stages, worst %.1f ps after" $line $best $best_miss]
    } elseif {$best < 0} {
      set buffer [removable_delay $net_name]
      if {$buffer eq ""} {
        puts "$line: no delay buffer to take out"
        continue
      }
      set setup [net_register_slack $net_name max]
      if {$setup - [dict get $stage_delays SS] < $margin} {
        puts "$line: taking out [$buffer getName] would leave setup at [format %.1f [expr {$setup - [dict get $stage_delays SS]}]] ps"
        continue
      }
      set port_hold [expr {[port_launch_hold $names] - [dict get $stage_delays FF]}]
      if {$port_hold < $margin} {
        puts "$line: taking out [$buffer getName] would leave output hold at [format %.1f $port_hold] ps"
        continue
      }
      puts [format "%s: %s to come out, worst %.1f ps after" $line [$buffer getName] $best_miss]
      if {[$buffer getName] ni $removed} {
        lappend removed [$buffer getName]
      }
    }
  }

  # Every branch chose its buffer before any is taken out, so that two
  # nets behind one buffer take out that one alone
  foreach name $removed {
    set buffer [$block findInst $name]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  return [list $added [llength $removed]]
}

# ----------------------------------------------------------------------------
# Hold after the clock moves
# ----------------------------------------------------------------------------
# A branch that loses a delay buffer launches earlier too, so a scan step
# after its registers can fall under hold, and a branch that gains one
# captures later. Each end under the margin at a loaded corner gets one
# delay cell ahead of its pin; output ports are left to the guard of the
# trims, which take out no buffer that would put them under the margin.
# An end that is still short after its cell gets another, in up to four
# rounds.
proc repair_moved_hold {margin delay_cell} {
  global flow_corners
  set dbu [[ord::get_db_block] getDefUnits]
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [dict create]
    foreach corner $flow_corners {
      foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} {
          continue
        }
        dict set ends [get_full_name $pin] $pin
        puts [format "moved hold round %d %s: %s to %s %.1f ps" $round $corner \
          [get_full_name [get_property $end startpoint]] [get_full_name $pin] [get_property $end slack]]
      }
    }
    if {[dict size $ends] == 0} {
      break
    }
    dict for {name pin} $ends {
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [lmap value [pin_location $pin] { expr {$value / double($dbu)} }] \
        -buffer_name eco_moved_hold -net_name eco_moved_hold_net
    }
    incr count [dict size $ends]
  }
  return $count
}

# ----------------------------------------------------------------------------
# Partition feed between adjacent levels
# ----------------------------------------------------------------------------
# The feed reaches every partition clock pin within a fraction of a ps on
# the placement estimate, but the extraction can part adjacent levels by a
# few ps at FF, where the hold-side clock term between them has 15 ps. The
# feed's leaves and branches take, one swap at a time, the flavor that
# makes the worst term between adjacent levels least at FF. The three
# flavors share footprint and pins, so the routing stands.

# Feed cells from a partition clock pin up to the trunk
proc feed_path {level} {
  set block [ord::get_db_block]
  set net [[[$block findInst u_level$level] findITerm clk] getNet]
  set cells {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match part_clock_* [$inst getName]]} {
      break
    }
    lappend cells [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# Early or late rising arrival at a pin, per corner, in ps
proc feed_arrival {pin side} {
  set times [dict create]
  dict for {key seconds} [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise $side] {
    lassign $key clock corner
    if {$clock eq "clk"} {
      dict set times $corner [expr {$seconds * 1e12}]
    }
  }
  return $times
}

# Worst term at a corner over the east-west pairs: the receiving pin late,
# the sending pin early, less the pessimism at their common feed cell.
# Levels 3 and 4 meet through the turn register at the top.
proc feed_worst_term {corner} {
  sta::worst_slack_cmd max
  set worst -1e9
  foreach {send receive} {0 1 1 2 2 3 4 5 5 6 6 7} {
    set common ""
    set path [feed_path $receive]
    foreach cell [feed_path $send] {
      if {$cell in $path} {
        set common $cell
        break
      }
    }
    if {$common eq ""} {
      utl::error FLW 123 "Levels $send and $receive share no partition feed cell"
    }
    set term [expr {[dict get [feed_arrival u_level$receive/clk max] $corner]
                    - [dict get [feed_arrival u_level$send/clk min] $corner]
                    - [dict get [feed_arrival $common/Y max] $corner]
                    + [dict get [feed_arrival $common/Y min] $corner]}]
    set worst [expr {max($worst, $term)}]
  }
  return $worst
}

proc balance_feed_flavors {flavors} {
  set block [ord::get_db_block]
  set cells [lsort [lmap inst [$block getInsts] {
    if {[regexp {^part_clock_(leaf|branch)_[0-9]+$} [$inst getName]]} { $inst getName } else { continue }
  }]]
  set worst [feed_worst_term FF]
  puts [format "Feed term between levels: %.1f ps at FF, %.1f ps at SS" $worst [feed_worst_term SS]]
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    set best_worst [expr {$worst - 0.5}]
    foreach name $cells {
      set original [[[$block findInst $name] getMaster] getName]
      regexp {^(.*_)[A-Z]+$} $original -> stem
      foreach flavor $flavors {
        if {"$stem$flavor" eq $original} {
          continue
        }
        replace_cell $name $stem$flavor
        set after [feed_worst_term FF]
        replace_cell $name $original
        if {$after < $best_worst} {
          set best [list $name $stem$flavor]
          set best_worst $after
        }
      }
    }
    if {$best eq ""} {
      break
    }
    replace_cell {*}$best
    set worst $best_worst
    incr swaps
    puts [format "  %s to %s: %.1f ps at FF, %.1f ps at SS" {*}$best $worst [feed_worst_term SS]]
  }
  return $swaps
}
