# ============================================================================
# port_skew.tcl : port registers brought near the register mean
# ============================================================================
# ----------------------------------------------------------------------------
# Port registers against the register mean
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival, at each corner. The tree is balanced on the
# placement estimate, which in run top_22 read a 200 um clock wire to the
# key input block 40 ps slower than extraction, and left its ungated
# registers 62 ps early at SS. On the extraction, a clock net whose port
# registers stand more than `goal` ps from the mean at a corner gets delay
# buffers ahead of its loads when early. When late, the nearest delay
# buffer of the tree that feeds its branch alone is taken out. The stage
# counts are chosen for the worst register at every corner at once.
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

# Least hold (early) or setup (late) slack at the data pins of a net's
# registers
proc net_register_slack {net_name kind} {
  set worst 1e9
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin_name {D SI} {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {[llength $pin]} {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return [expr {$worst * 1e12}]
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

proc balance_port_registers {inputs outputs goal master stage_delays margin} {
  build_placer_grid
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set means [register_arrival clk]
  set means [dict filter $means key {*}[dict keys $stage_delays]]
  set removed {}
  set added 0
  dict for {net_name names} [port_register_nets $inputs $outputs] {
    set offsets [port_offsets $names $means]
    set miss [port_miss $offsets $stage_delays 0]
    set line [format "port registers on %-26s %3d: %s" $net_name [llength $names] \
      [join [lmap {corner range} $offsets { format "%s %+6.1f %+6.1f" $corner {*}$range }] ", "]]
    if {$miss <= $goal} {
      continue
    }
    set best 0
    set best_miss $miss
    for {set stages -1} {$stages <= 8} {incr stages} {
      set after [port_miss $offsets $stage_delays $stages]
      if {$stages != 0 && $after < $best_miss - 1.0} {
        set best $stages
        set best_miss $after
      }
    }
    if {$best > 0} {
      # A later clock eats into hold at the net's registers
      set hold [net_register_slack $net_name min]
      set shift [expr {$best * [dict get $stage_delays FF]}]
      if {$hold - $shift < $margin} {
        puts "$line: $best stages would leave hold at [format %.1f [expr {$hold - $shift}]] ps, left as it is"
        continue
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
          -location $location -buffer_name eco_port_delay -net_name eco_port_net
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
# A branch that loses a delay buffer launches earlier too. In run top_23
# the result registers behind _17211_ took the scan step from res_epoch[1]
# to input_key[314]/SI 6.9 ps under hold at FF. Each end under the margin
# at a loaded corner gets one delay cell ahead of its pin.
proc repair_moved_hold {margin delay_cell} {
  global flow_corners
  set dbu [[ord::get_db_block] getDefUnits]
  set ends [dict create]
  foreach corner $flow_corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set ends [get_full_name $pin] $pin
      puts [format "moved hold %s: %s to %s %.1f ps" $corner [get_full_name [get_property $end startpoint]] \
        [get_full_name $pin] [get_property $end slack]]
    }
  }
  dict for {name pin} $ends {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [lmap value [pin_location $pin] { expr {$value / double($dbu)} }] \
      -buffer_name eco_moved_hold -net_name eco_moved_hold_net
  }
  return [dict size $ends]
}
