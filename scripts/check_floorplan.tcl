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
# Outline and utilization band
# ----------------------------------------------------------------------------
# The floorplan sizes the core for its target utilization of the
# synthesized cells (flops at scan size), taps and macros, and rounds the
# die up to its grid. The die it gives is this one only while that content
# lies between target * ((core - grid) / core)^2 and the target, so the
# cells that synthesis made are held to that band. Cells that later steps
# inserted are shown beside it and not judged.
proc flow_value {file name} {
  set value ""
  foreach line [split [read [open $file]] \n] {
    regexp "^\\s*set\\s+$name\\s+(\\S+)" $line -> value
  }
  return $value
}
set target_utilization [flow_value flow/part/floorplan.tcl target_utilization]
set core_margin        [flow_value flow/part/floorplan.tcl core_margin]
set grid               [flow_value flow/part/floorplan.tcl grid]
if {![string is double -strict $target_utilization] || ![string is double -strict $core_margin] ||
    ![string is double -strict $grid]} {
  puts "FLOORPLAN FAIL: target_utilization, core_margin or grid not found in flow/part/floorplan.tcl"
  exit 1
}

# Die-area goal from the locked limits
set area_goal ""
set in_goal 0
foreach line [split [read [open signoff/acl_part.limits.toml]] \n] {
  if {[regexp {^\s*figure\s*=\s*"([^"]*)"} $line -> figure]} {
    set in_goal [expr {$figure eq "die_area_um2"}]
  } elseif {$in_goal && [regexp {^\s*max\s*=\s*([0-9.]+)} $line -> value]} {
    set area_goal $value
  }
}

set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_x     [um [$die dx]]
set die_y     [um [$die dy]]
set core_side [um [$core dx]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set outline_ok [expr {$area_goal ne "" && $die_x == $die_y && $die_x * $die_y <= $area_goal &&
                      abs($core_side - ($die_x - 2 * $core_margin)) < 0.001 && [$core dx] == [$core dy]}]
verdict outline $outline_ok [format "die %.2f x %.2f um, %.0f um2 (locked goal %s um2), core %.2f um" \
  $die_x $die_y [expr {$die_x * $die_y}] [expr {$area_goal eq "" ? "not found" : $area_goal}] $core_side]

source scripts/cell_classes.tcl
set sized_area    0.0
set inserted_area 0.0
set unknown       {}
set macros        {}
set flops         {}
set filled        0
foreach inst [$block getInsts] {
  lassign [cell_class $inst] class step
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch $class {
    macro {
      lappend macros $inst
      set sized_area [expr {$sized_area + $area}]
    }
    physical {
      if {$step eq "CORE_WELLTAP"} {
        set sized_area [expr {$sized_area + $area}]
      } elseif {$step eq "CORE_SPACER"} {
        set filled 1
      } else {
        lappend unknown [$inst getName]
      }
    }
    flop - logic - clock_gate - tie {
      set sized_area [expr {$sized_area + $area}]
    }
    unknown {
      lappend unknown [$inst getName]
    }
    default {
      set inserted_area [expr {$inserted_area + $area}]
    }
  }
  if {$class eq "flop"} {
    lappend flops $inst
  }
}

set band_low    [expr {100.0 * $target_utilization * pow(($core_side - $grid) / $core_side, 2)}]
set band_high   [expr {100.0 * $target_utilization}]
set utilization [expr {100.0 * $sized_area / $core_area}]
verdict utilization [expr {[llength $unknown] == 0 && $utilization > $band_low && $utilization <= $band_high}] \
  [format "%.2f%% of %.0f um2 core from synthesized cells, taps and macros (band %.2f%% to %.2f%%)%s" \
    $utilization $core_area $band_low $band_high \
    [expr {[llength $unknown] ? ", [llength $unknown] cells of no known class [lrange $unknown 0 3]" : ""}]]
puts [format "figure %-22s %.2f%% of the core with every cell the flow inserted (%s), not judged" \
  [expr {$filled ? "routed_utilization" : "placed_utilization"}] \
  [expr {100.0 * ($sized_area + $inserted_area) / $core_area}] [expr {$filled ? "routed" : "placed"}]]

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
