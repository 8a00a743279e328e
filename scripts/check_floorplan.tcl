# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================
# Reads the placed partition and prints one line per target; any miss, or a
# target that cannot be measured, ends with FLOORPLAN FAIL and exit status 1.
set odb_file $::env(CHECK_ODB)
read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set misses 0
set checks 0

proc verdict {name ok text} {
  global misses checks
  incr checks
  if {$ok} {
    puts [format "pass  %-22s %s" $name $text]
  } else {
    puts [format "MISS  %-22s %s" $name $text]
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set target_utilization 54.0
set utilization_band   4.0
set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used_area 0.0
set macros    {}
set flops     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend flops $inst
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  [format "%.1f%% of %.0f um2 core (target %.0f%% within %.0f points)" $utilization $core_area $target_utilization $utilization_band]

# ----------------------------------------------------------------------------
# Node memories: count, north edge, order and orientation
# ----------------------------------------------------------------------------
verdict macro_count [expr {[llength $macros] == 4}] "[llength $macros] node memories"
set expected {B0H0 MY B1H0 R0 B0H1 MY B1H1 R0}
set by_x {}
foreach inst $macros {
  lappend by_x [list [[$inst getBBox] xMin] $inst]
}
set order {}
set orient_ok 1
set north_ok  1
foreach entry [lsort -integer -index 0 $by_x] expected_slot [dict keys $expected] {
  set inst [lindex $entry 1]
  set name [$inst getName]
  if {![regexp -nocase {bank[^0-9]{0,3}([01])} $name -> bank] || ![regexp -nocase {half[^0-9]{0,3}([01])} $name -> half]} {
    set bank ?
    set half ?
  }
  set slot "B${bank}H${half}"
  lappend order "$slot:[$inst getOrient]"
  if {$slot ne $expected_slot || [$inst getOrient] ne [dict get $expected $expected_slot]} {
    set orient_ok 0
  }
  if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 5.0} {
    set north_ok 0
  }
}
verdict macro_order $orient_ok "west to east [join $order { }] (want B0H0:MY B1H0:R0 B0H1:MY B1H1:R0)"
verdict macro_north $north_ok "every memory within 5 um of the core's north edge"

# ----------------------------------------------------------------------------
# Keep-outs: a blockage over each halo, and no cell inside one
# ----------------------------------------------------------------------------
set halo [expr {round(1.0 * $dbu)}]
set keepout_ok 1
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    set keepout_ok 0
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keepouts [expr {$keepout_ok && $intruders == 0}] "halo blockages over every memory; $intruders cells inside a 1 um halo"

# ----------------------------------------------------------------------------
# Pin sides and the west-east bundle line-up
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set side_misses {}
set heights {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set pin  [lindex [$term getBPins] 0]
  if {$pin eq ""} {
    lappend side_misses "$name:unplaced"
    continue
  }
  set box [$pin getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {[string match in_* $name]} {
    set want west
    dict set heights [string range $name 3 end] west [$box yMin]
  } elseif {[string match out_* $name]} {
    set want east
    dict set heights [string range $name 4 end] east [$box yMin]
  } elseif {[$term getSigType] in {POWER GROUND}} {
    continue
  } else {
    set want south
  }
  if {$side ne $want} {
    lappend side_misses "$name:$side"
  }
}
set offset_misses 0
dict for {bit sides} $heights {
  if {![dict exists $sides west] || ![dict exists $sides east] || [dict get $sides west] != [dict get $sides east]} {
    incr offset_misses
  }
}
verdict pin_sides [expr {[llength $side_misses] == 0}] \
  "in_* west, out_* east, the rest south; [llength $side_misses] misplaced [lrange $side_misses 0 5]"
verdict bundle_lineup [expr {$offset_misses == 0 && [dict size $heights] > 300}] \
  "[dict size $heights] bundle bits, $offset_misses with west and east at different heights"

# ----------------------------------------------------------------------------
# Routing layers: pins and wires at most M6
# ----------------------------------------------------------------------------
set top_layer  [[[ord::get_db] getTech] findLayer M6]
set top_level  [$top_layer getRoutingLevel]
set high_pins  0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
set flow_layer ""
foreach line [split [read [open flow/part/settings.tcl]] \n] {
  regexp {^\s*set\s+max_routing_layer\s+(\S+)} $line -> flow_layer
}
verdict routing_layers [expr {$high_pins == 0 && $flow_layer eq "M6"}] \
  "signal pins above M6: $high_pins; flow's max_routing_layer: [expr {$flow_layer eq {} ? {not set} : $flow_layer}]"

# ----------------------------------------------------------------------------
# Scan: every flop a scan flop on one of four chains of at most 2,000
# ----------------------------------------------------------------------------
set plain {}
foreach inst $flops {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
  "[llength $flops] flops, [llength $plain] not scan flops [lrange $plain 0 3]"

# Scan inputs and ports reached from a net, through buffers and inverters
proc scan_reach {net out_term} {
  set inputs {}
  set reached_out 0
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[$out_term getNet] eq $net} {
      set reached_out 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [list $inputs $reached_out]
}

set on_chain 0
set chain_text {}
set chain_ok 1
for {set chain 0} {$chain < 4} {incr chain} {
  set in_term  [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    set chain_ok 0
    lappend chain_text "$chain:no ports"
    continue
  }
  set net    [$in_term getNet]
  set length 0
  set closed 0
  while {$length <= 4000} {
    lassign [scan_reach $net $out_term] next reached_out
    if {$reached_out && [llength $next] == 0} {
      set closed 1
      break
    }
    if {[llength $next] != 1} {
      break
    }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  incr on_chain $length
  lappend chain_text "$chain:$length"
  if {!$closed || $length == 0 || $length > 2000} {
    set chain_ok 0
  }
}
verdict scan_chains [expr {$chain_ok && $on_chain == [llength $flops]}] \
  "lengths [join $chain_text { }], $on_chain of [llength $flops] flops on a chain"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$misses || $checks < 10} {
  puts "FLOORPLAN FAIL: $misses of $checks targets missed"
  exit 1
}
puts "FLOORPLAN PASS: $checks targets met"
exit 0
