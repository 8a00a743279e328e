# ============================================================================
# cts.tcl : top clock trees and the partitions' clock feed
# ============================================================================
source flow/top/settings.tcl
set flow_corners {SS FF}
source flow/common/openroad.tcl
source flow/top/procs.tcl

foreach corner $flow_corners {
  read_liberty -corner $corner $part_libs($corner)
}
read_db $build_dir/3_place.odb
apply_flow_settings
read_constraints $sdc_file
file mkdir $build_dir/reports
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set masters [cell_masters]

set_clock_wire_estimate

# ----------------------------------------------------------------------------
# Partitions off the register tree
# ----------------------------------------------------------------------------
# The tree builder would hang the partitions on a macro tree of its own,
# balanced by the clock tree arcs of their views. Their clock pins are taken
# off, the register trees built, and the pins then fed by a tree whose
# latency is set here against the partition's own insertion.
set part_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_design} {
    set pin [$inst findITerm clk]
    lappend part_pins $pin
    $pin disconnect
  }
}
puts "Partition clock pins taken off the tree: [llength $part_pins]"

# ----------------------------------------------------------------------------
# Register trees of clk and reg_clk
# ----------------------------------------------------------------------------
source flow/top/clock_tree.tcl
set tree_count 0
set tree_loads [dict create]
set tree_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm reg_clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach net $tree_nets {
  set leaves [build_net_tree $net BUFx8_ASAP7_75t_$vt_primary BUFx12_ASAP7_75t_$vt_primary 16 [expr {30 * $dbu}]]
  puts [format "Clock net %-24s %4d leaves" [$net getName] $leaves]
}
puts "Register tree buffers: $tree_count"

# Every register and clock gate must still trace to a clock port
set unclocked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set net NULL
      break
    }
    set cell [$driver getInst]
    set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  if {$net eq "NULL"} {
    incr unclocked
  }
}
if {$unclocked} {
  utl::error FLW 86 "$unclocked registers and clock gates lost their clock"
}

# ----------------------------------------------------------------------------
# Partition clock feed
# ----------------------------------------------------------------------------
# The eight clock pins face the spine in four columns, a north and a south
# pin each. A small H-tree feeds them: a leaf buffer between the two pins of
# a column, a branch buffer between two columns and the root between the
# branches. A trunk of repeaters brings the clock there from the clk port.
set clock_net [[$block findBTerm clk] getNet]
set register_roots [lmap iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { set iterm } else { continue }
}]
if {[llength $register_roots] != [llength [$clock_net getITerms]]} {
  utl::error FLW 83 "The clk port net has a driver besides the port"
}

# Each buffer is placed and locked ahead of legalization. The legalizer had
# pushed the two branch buffers, whose centres lie in the channels between
# the spine's regions, 3.8 and 6.2 um east into the nearest region, and the
# pins arrived up to 7.6 ps apart at SS on release 1.0. Only the row is
# searched, so that the legs below a buffer keep equal lengths.
proc feed_buffer {name master x y loads} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set inst   [clock_buffer $name $master $x $y $loads]
  set width  [[$inst getMaster] getWidth]
  set output [[[$inst getMaster] findMTerm Y] getBBox]
  set left   [expr {$x - ([$output xMin] + [$output xMax]) / 2.0}]
  set reach  [expr {5 * $dbu}]

  set taken {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {$other ne $inst && [$box yMax] > $y - $reach - $dbu && [$box yMin] < $y + $reach + $dbu} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance > $reach} { continue }
    list $distance $row
  }]
  foreach entry [lsort -real -index 0 $rows] {
    set row  [lindex $entry 1]
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set origin [expr {$row_x + round(($left - $row_x) / $site) * $site}]
    set low    [expr {$origin - 2 * $site}]
    set high   [expr {$origin + $width + 2 * $site}]
    if {$low < [$box xMin] || $high > [$box xMax]} {
      continue
    }
    set free 1
    foreach span $taken {
      lassign $span x0 y0 x1 y1
      if {$x1 > $low && $x0 < $high && $y1 > [$box yMin] && $y0 < [$box yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $origin $row_y
      $inst setPlacementStatus LOCKED
      return $inst
    }
  }
  utl::error FLW 87 [format "No free row for %s within 5 um of (%.2f, %.2f)" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Middle of the input pins of a buffer's loads
proc load_centre {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
               [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

set pins {}
foreach pin $part_pins {
  lassign [$pin getAvgXY] - x y
  lappend pins [list $pin $x $y]
}
set pins [lsort -integer -index 1 $pins]
set leaves {}
foreach {first second} $pins index {0 1 2 3} {
  lassign $first  pin_a xa ya
  lassign $second pin_b xb yb
  if {abs($xa - $xb) > 10 * $dbu} {
    utl::error FLW 84 "Partition clock pins [[$pin_a getInst] getName] and [[$pin_b getInst] getName] are not one column"
  }
  set column [list $pin_a $pin_b]
  lappend leaves [feed_buffer part_clock_leaf_$index BUFx8_ASAP7_75t_$vt_primary {*}[load_centre $column] $column]
}

set branches {}
foreach {west east} $leaves index {0 1} {
  set inputs [list [$west findITerm A] [$east findITerm A]]
  lappend branches [feed_buffer part_clock_branch_$index BUFx12_ASAP7_75t_$vt_primary {*}[load_centre $inputs] $inputs]
}
set inputs [lmap branch $branches { $branch findITerm A }]
set feed_root [feed_buffer part_clock_root BUFx12_ASAP7_75t_$vt_primary {*}[load_centre $inputs] $inputs]
set feed_cells [concat $leaves $branches [list $feed_root]]

# Spacing rule of the feed's nets
# The feed's nets keep a free track either side on the clock layers.
# Routed without it, the root's west leg ran on M6 beside the trunk with
# 10.9 fF of coupling and reached its branch 8.6 ps after the east leg at FF.
set tech       [[ord::get_db] getTech]
set clock_low  [[$tech findLayer $min_clock_layer] getRoutingLevel]
set route_high [[$tech findLayer $max_routing_layer] getRoutingLevel]
set feed_rule  [odb::dbTechNonDefaultRule_create $block part_clock_feed]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level > $route_high} {
    continue
  }
  set layer_rule [odb::dbTechLayerRule_create $feed_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  if {$level >= $clock_low} {
    $layer_rule setSpacing [expr {2 * [$layer getPitch] - [$layer getWidth]}]
  } else {
    $layer_rule setSpacing [$layer getSpacing]
  }
}
foreach inst $feed_cells {
  [[$inst findITerm Y] getNet] setNonDefaultRule $feed_rule
}

# Trunk repeaters at most 100 um apart, from the port to the root
set trunk_pitch [expr {100.0 * $dbu}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [$feed_root getLocation] root_x root_y
set steps [expr {int(ceil(hypot($root_x - $port_x, $root_y - $port_y) / $trunk_pitch))}]
set load [$feed_root findITerm A]
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
  set fraction [expr {double($step) / $steps}]
  set repeater [clock_buffer part_clock_trunk_$step BUFx12_ASAP7_75t_$vt_primary \
    [expr {$port_x + $fraction * ($root_x - $port_x)}] [expr {$port_y + $fraction * ($root_y - $port_y)}] [list $load]]
  set load [$repeater findITerm A]
}
$load connect $clock_net

# The trunk goes on along the spine to the east column
set east_x [expr {[[$block getCoreArea] xMax] - 10 * $dbu}]
set east_steps [expr {int(ceil(($east_x - $root_x) / $trunk_pitch))}]
set load_net [[$feed_root findITerm A] getNet]
set east_repeaters {}
for {set step 1} {$step <= $east_steps} {incr step} {
  set x [expr {$root_x + double($step) / $east_steps * ($east_x - $root_x)}]
  set repeater [clock_buffer part_clock_east_$step BUFx12_ASAP7_75t_$vt_primary $x $root_y {}]
  [$repeater findITerm A] connect $load_net
  set load_net [[$repeater findITerm Y] getNet]
  lappend east_repeaters $repeater
}

# The register tree's root and each top-level clock gate hang on the
# nearest trunk repeater, so that no unbuffered wire runs along the spine
set taps [concat [lmap step [lsort -integer [lmap inst [$block getInsts] {
  if {[regexp {^part_clock_trunk_([0-9]+)$} [$inst getName] -> step]} { set step } else { continue }
}]] { $block findInst part_clock_trunk_$step }] $east_repeaters]
foreach iterm $register_roots {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
}

# East repeaters past the last tap are taken off again
foreach repeater [lreverse $east_repeaters] {
  set output [[$repeater findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1} {
    break
  }
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
  incr east_steps -1
}
puts "Partition feed: [llength $leaves] leaves, [llength $branches] branches, root, $steps trunk and $east_steps east repeaters"

# ----------------------------------------------------------------------------
# Gated branches against the hub's registers
# ----------------------------------------------------------------------------
# Each clock gate's net has a tree of its own, of a depth set by its size,
# and the gates hang on the trunk, so the groups arrive apart. The hub
# gate's group, the largest, sets the target. Gates behind it that come
# late are moved to an earlier buffer of the hub gate's tree, and every
# group that comes early gets a chain of delay buffers ahead of its gate,
# or ahead of its flops where it has no gate.
set_propagated_clock [all_clocks]
puts "Delay buffers within the register trees: [balance_trees BUFx4_ASAP7_75t_$vt_primary 26.0]"
estimate_parasitics -placement

set delay_cell  BUFx4_ASAP7_75t_$vt_primary
set wire_cell   BUFx8_ASAP7_75t_$vt_primary
set stage_delay 26.0
set stage_delay_fast 14.5
set tolerance   8.0
set chain_count 0
set block [ord::get_db_block]

proc group_means {groups {corner SS}} {
  set means [dict create]
  dict for {gate entry} $groups {
    dict set means $gate [mean_arrival clk [lindex $entry 1] $corner]
  }
  return $means
}

# Delay stages that bring a group nearest its target at SS and at FF at
# once. A buffer chain speeds up more at FF than the wire-heavy hub tree,
# so a group balanced at SS alone came out 20 to 25 ps early at FF.
proc best_stages {error_slow error_fast fewest} {
  global stage_delay stage_delay_fast
  set best 0
  set best_miss [expr {max(abs($error_slow), abs($error_fast))}]
  for {set stages $fewest} {$stages <= 40} {incr stages} {
    set miss [expr {max(abs($error_slow - $stages * $stage_delay), abs($error_fast - $stages * $stage_delay_fast))}]
    if {$miss < $best_miss - 1.0} {
      set best $stages
      set best_miss $miss
    }
  }
  return $best
}

proc gate_depth {groups gate} {
  set depth 0
  while {$gate ne ""} {
    incr depth
    set gate [lindex [dict get $groups $gate] 0]
  }
  return $depth
}

proc gate_location {name} {
  return [[[ord::get_db_block] findInst $name] getLocation]
}

set groups [clock_gate_groups clk]
set reference ""
set largest 0
dict for {gate entry} $groups {
  if {[llength [lindex $entry 1]] > $largest} {
    set largest [llength [lindex $entry 1]]
    set reference $gate
  }
}

# The key input registers take their hold budget from the mean arrival, so
# their group is aimed one stage ahead of the target. Aimed at the target,
# the global route's parasitics put it late enough in run core_reset_1
# that the hold repair added 993 buffers at the key_data pins and
# overflowed the west edge; aimed ahead, it added 357 and the route had no
# overflow (run core_reset_2).
set early_lead   {SS 23.0 FF 14.0}
set early_groups [dict keys [dict filter $groups script {gate entry} {
  expr {$gate ne "" && [llength [lsearch -all -glob [lindex $entry 1] u_key_input.input_*]]}
}]]
puts "Groups aimed ahead of the target: $early_groups"
set means [group_means $groups]
set target [dict get $means $reference]
puts [format "Clock groups: %d, target %.1f ps from %s (%d flops)" [dict size $groups] $target $reference $largest]
dict for {gate mean} $means {
  puts [format "  %-22s %5d flops %6.1f ps" [expr {$gate eq "" ? "ungated" : $gate}] \
    [llength [lindex [dict get $groups $gate] 1]] $mean]
}

# Buffers of a gate's own tree, up to the next gate or the port, and the
# gate itself, within reach of a point
proc tree_taps {owner x y reach} {
  set block [ord::get_db_block]
  set taps {}
  if {$owner ne ""} {
    lappend taps [list [$block findInst $owner] GCLK]
  }
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {[regexp {^part_clock_(leaf|branch|root)} [$inst getName]]
        || abs($inst_x - $x) + abs($inst_y - $y) > $reach} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set found ""
    set port ""
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        set port [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set found [$cell getName]
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    if {$found eq $owner && ($found ne "" || $port eq "clk")} {
      lappend taps [list $inst Y]
    }
  }
  return $taps
}

# Chain bookkeeping: group key to its delay buffers, input side first
set chains [dict create]

proc lengthen {key loads count x y} {
  global chains chain_count delay_cell wire_cell
  # A chain to scattered flops drives their wire as the tree's leaf did
  set master [expr {[llength $loads] > 1 ? $wire_cell : $delay_cell}]
  set added [insert_chain $loads $master $count clock_delay_$chain_count $x $y]
  incr chain_count
  dict lappend chains $key {*}$added
}

proc shorten {key count} {
  global chains
  for {set index 0} {$index < $count && [llength [dict get $chains $key]] > 0} {incr index} {
    set buffer [lindex [dict get $chains $key] end]
    dict set chains $key [lrange [dict get $chains $key] 0 end-1]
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
}

# The reference gate to the earliest tap of its parent's tree within reach,
# which takes the whole tree's latency down with it
set moved 0
lassign [gate_location $reference] gate_x gate_y
set parent [lindex [dict get $groups $reference] 0]
set clock_arrival [mean_arrival clk [list $reference/CLK] SS]
set best ""
foreach tap [tree_taps $parent $gate_x $gate_y [expr {120 * $dbu}]] {
  lassign $tap inst pin
  set arrival [mean_arrival clk [list [$inst getName]/$pin] SS]
  if {$best eq "" || $arrival < $best_arrival} {
    set best $tap
    set best_arrival $arrival
  }
}
if {$best ne "" && $best_arrival < $clock_arrival - $tolerance} {
  lassign $best inst pin
  set clock_pin [[$block findInst $reference] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$inst findITerm $pin] getNet]
  incr moved
  puts [format "  %s moved to %s/%s (%.1f ps, was %.1f ps)" $reference [$inst getName] $pin $best_arrival $clock_arrival]
  estimate_parasitics -placement
  set means [group_means $groups]
  set target [dict get $means $reference]
}

# Partition registers and the top's: the partition's registers are clocked
# its insertion after its pin, so the top's registers need that much more
# than the feed. Everything but the feed's root goes behind a chain.
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : ""}]
set insertion [dict create]
foreach corner $flow_corners {
  dict set insertion $corner [part_insertion $part_libs($corner) $view_source]
}
set pin_names [lmap pin $part_pins { string cat [[$pin getInst] getName] /clk }]

proc feed_error {{corner SS}} {
  global pin_names insertion
  set registers [dict get [register_arrival clk] $corner]
  set pins [lindex [dict get [pin_arrival clk $pin_names] $corner] 1]
  return [expr {$registers - [dict get $insertion $corner] - $pins}]
}

proc feed_stages {} {
  return [best_stages [expr {-[feed_error SS]}] [expr {-[feed_error FF]}] -40]
}

proc adjust_feed {stages} {
  global chains feed_root
  set split [[$feed_root findITerm A] getNet]
  if {[dict exists $chains partitions] && [llength [dict get $chains partitions]]} {
    set split [[[lindex [dict get $chains partitions] 0] findITerm A] getNet]
  }
  if {$stages > 0} {
    if {[dict exists $chains partitions] && [llength [dict get $chains partitions]]} {
      shorten partitions $stages
    } else {
      set end $split
      if {[dict exists $chains registers] && [llength [dict get $chains registers]]} {
        set end [[[lindex [dict get $chains registers] end] findITerm Y] getNet]
      }
      set loads [lmap iterm [$end getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $feed_root} { set iterm } else { continue }
      }]
      lengthen registers $loads $stages {*}[$feed_root getLocation]
    }
  } elseif {$stages < 0} {
    if {[dict exists $chains registers] && [llength [dict get $chains registers]]} {
      shorten registers [expr {-$stages}]
    } else {
      lengthen partitions [list [$feed_root findITerm A]] [expr {-$stages}] {*}[$feed_root getLocation]
    }
  }
  estimate_parasitics -placement
}

puts [format "Partition feed: registers less insertion less pins %+.1f ps at SS, %+.1f ps at FF" \
  [feed_error SS] [feed_error FF]]
adjust_feed [feed_stages]
set means [group_means $groups]
set target [dict get $means $reference]
puts [format "Partition feed: %+.1f ps at SS and %+.1f ps at FF after the register delay, target %.1f ps" \
  [feed_error SS] [feed_error FF] $target]

# Late gates to an earlier tap of their parent's tree
dict for {gate mean} $means {
  if {$gate eq "" || $mean <= $target + $tolerance} {
    continue
  }
  set parent [lindex [dict get $groups $gate] 0]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set wanted [expr {[mean_arrival clk [list $gate/CLK] SS] - ($mean - $target)}]
  lassign [gate_location $gate] gate_x gate_y
  set best ""
  set best_arrival 0
  foreach tap [tree_taps $parent $gate_x $gate_y [expr {120 * $dbu}]] {
    lassign $tap inst pin
    set arrival [mean_arrival clk [list [$inst getName]/$pin] SS]
    # The latest tap at or before the wanted time, else the earliest
    set fits [expr {$arrival <= $wanted + $tolerance}]
    if {$best eq "" || ($fits && ($best_arrival > $wanted + $tolerance || $arrival > $best_arrival))
        || (!$fits && $best_arrival > $wanted + $tolerance && $arrival < $best_arrival)} {
      set best $tap
      set best_arrival $arrival
    }
  }
  if {$best eq "" || $best_arrival >= [mean_arrival clk [list $gate/CLK] SS] - $tolerance} {
    puts "  $gate: no earlier tap within reach"
    continue
  }
  lassign $best inst pin
  $clock_pin disconnect
  $clock_pin connect [[$inst findITerm $pin] getNet]
  incr moved
  puts [format "  %s moved to %s/%s (%.1f ps, wanted %.1f ps)" $gate [$inst getName] $pin $best_arrival $wanted]
}
estimate_parasitics -placement

# Delay for early groups and less delay for late ones, outer gates first,
# in rounds against the target measured again
proc balance_groups {} {
  global groups reference chains block early_groups early_lead
  set depths [lsort -unique -integer [lmap gate [dict keys $groups] { gate_depth $groups $gate }]]
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach depth $depths {
      set means [group_means $groups]
      set target [dict get $means $reference]
      set target_fast [mean_arrival clk [lindex [dict get $groups $reference] 1] FF]
      dict for {gate mean} $means {
        if {[gate_depth $groups $gate] != $depth || $gate eq $reference} {
          continue
        }
        if {$gate ne ""} {
          set keys [list $gate [list [[$block findInst $gate] findITerm CLK]] [gate_location $gate]]
        } else {
          # Ungated flops: a chain for the flops of each net
          set by_net [dict create]
          foreach pin [lindex [dict get $groups $gate] 1] {
            set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
            set net [$iterm getNet]
            set key ungated:[$net getName]
            # A net that is an ungated chain's output keeps that chain's
            # key. The feed's register chain is never taken over, since it
            # also carries the hub gate and would move the target.
            foreach {chain_key buffers} $chains {
              if {[string match ungated:* $chain_key] && [llength $buffers]
                  && [[[lindex $buffers end] findITerm Y] getNet] eq $net} {
                set key $chain_key
              }
            }
            dict lappend by_net $key $iterm
          }
          set keys {}
          dict for {key loads} $by_net {
            set xs [lmap load $loads { lindex [[$load getInst] getLocation] 0 }]
            set ys [lmap load $loads { lindex [[$load getInst] getLocation] 1 }]
            lappend keys $key $loads [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                           [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
          }
        }
        foreach {key loads location} $keys {
          set pins [lmap load $loads {
            set inst [$load getInst]
            expr {[string match ICG* [[$inst getMaster] getName]] ?
                  [lindex [dict get $groups [$inst getName]] 1] : "[$inst getName]/CLK"}
          }]
          set arrivals [pin_arrival clk [concat {*}$pins]]
          set error      [expr {$target - [lindex [dict get $arrivals SS] 1]}]
          set error_fast [expr {$target_fast - [lindex [dict get $arrivals FF] 1]}]
          if {$key in $early_groups} {
            set error      [expr {$error - [dict get $early_lead SS]}]
            set error_fast [expr {$error_fast - [dict get $early_lead FF]}]
          }
          set fewest [expr {[dict exists $chains $key] ? -[llength [dict get $chains $key]] : 0}]
          set stages [best_stages $error $error_fast $fewest]
          if {$stages == 0} {
            continue
          }
          # Each change is timed before the next group is measured: a chain
          # moves the loads off a shared tree net, whose old parasitics
          # then read the other groups on it early
          puts [format "  round %d %-28s %+6.1f ps at SS %+6.1f ps at FF, %+d stages" \
            $round $key $error $error_fast $stages]
          if {$stages > 0} {
            lengthen $key $loads $stages {*}$location
          } else {
            shorten $key [expr {-$stages}]
          }
          incr changed
          estimate_parasitics -placement
          set before $target
          set target [mean_arrival clk [lindex [dict get $groups $reference] 1] SS]
          set target_fast [mean_arrival clk [lindex [dict get $groups $reference] 1] FF]
          if {abs($target - $before) > 2.0} {
            puts [format "  target moved %+.1f ps at SS with %s" [expr {$target - $before}] $key]
          }
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
}
balance_groups

set means [group_means $groups]
set target [dict get $means $reference]
set chain_total 0
dict for {key buffers} $chains {
  incr chain_total [llength $buffers]
}
puts "Clock groups after $moved moves and $chain_total delay buffers, target $target ps:"
dict for {gate mean} $means {
  puts [format "  %-22s %6.1f ps" [expr {$gate eq "" ? "ungated" : $gate}] $mean]
}

# ----------------------------------------------------------------------------
# Partition latency against the registers
# ----------------------------------------------------------------------------
# The register chain or a chain ahead of the feed takes up what is left
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  puts [format "Partition feed round %d: %+.1f ps at SS, %+.1f ps at FF" $round [feed_error SS] [feed_error FF]]
  set stages [feed_stages]
  if {$stages == 0} {
    break
  }
  adjust_feed $stages
}
# The register chain moved every group but those tapped ahead of it
balance_groups

set delay_count 0
foreach key {registers partitions} {
  if {[dict exists $chains $key]} {
    incr delay_count [llength [dict get $chains $key]]
  }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# The feed's locked buffers join only a region that holds them, so the two
# in the channels join none
set feed_names [dict create]
foreach inst $feed_cells {
  set box [$inst getBBox]
  foreach region [$block getRegions] {
    foreach bound [$region getBoundaries] {
      if {[$bound xMin] <= [$box xMin] && [$box xMax] <= [$bound xMax]
          && [$bound yMin] <= [$box yMin] && [$box yMax] <= [$bound yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  dict set feed_names [$inst getName] 1
}
puts "Clock cells joined to their regions: [join_regions 20.0 [dict merge $masters $feed_names]]"
legalize_new $masters
foreach inst $feed_cells {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $build_dir/reports/4_1_cts_balance.txt w]
puts $report "# Partition clock feed against the top's registers, ps"
set source_name [expr {$view_source eq "" ? "none" : $view_source}]
puts $report "view source $source_name"
puts $report "delay stages $delay_count ($delay_cell)"
set arrivals [register_arrival clk]
set pins [pin_arrival clk $pin_names]
foreach corner $flow_corners {
  lassign [dict get $pins $corner] low mean high
  set registers [dict get $arrivals $corner]
  set inside [dict get $insertion $corner]
  puts $report [format "%s registers %6.1f  partition pins %6.1f (%6.1f to %6.1f)  insertion %6.1f  partition registers %6.1f  offset %+6.1f" \
    $corner $registers $mean $low $high $inside [expr {$mean + $inside}] [expr {$mean + $inside - $registers}]]
}
set slow [group_means $groups SS]
set fast [group_means $groups FF]
puts $report "\n# Clock gate groups of clk against the hub group, ps"
puts $report [format "%-22s %5s  %7s %7s  %7s %7s" group flops SS offset FF offset]
dict for {gate mean} $slow {
  puts $report [format "%-22s %5d  %7.1f %+7.1f  %7.1f %+7.1f" [expr {$gate eq "" ? "ungated" : $gate}] \
    [llength [lindex [dict get $groups $gate] 1]] $mean [expr {$mean - [dict get $slow $reference]}] \
    [dict get $fast $gate] [expr {[dict get $fast $gate] - [dict get $fast $reference]}]]
}
puts $report "moved gates $moved, delay buffers $chain_total ($delay_cell)"

# Clock term between levels
# The partitions' own latencies cancel between two levels, so the term is
# the late arrival at the receiving clk pin less the early arrival at the
# sending one, less late minus early at the last pin that both share.
proc clock_edge {pin side corner} {
  set found [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise $side]
  if {![dict exists $found [list clk $corner rise]]} {
    utl::error FLW 88 "No $side clk arrival at $pin at $corner"
  }
  return [expr {[dict get $found [list clk $corner rise]] * 1e12}]
}

proc clock_route {iterm} {
  set route {}
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    set route [linsert $route 0 [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $route
}

sta::worst_slack_cmd min
set level_pins [dict create]
foreach pin $part_pins {
  regexp {([0-9]+)$} [[$pin getInst] getName] -> level
  dict set level_pins $level $pin
}
puts $report "\n# Partition clk pins, rising edge, ps"
puts $report [format "%-13s %-26s %8s %8s %8s %8s" pin driver "SS early" "SS late" "FF early" "FF late"]
foreach level [lsort -integer [dict keys $level_pins]] {
  set pin [dict get $level_pins $level]
  set name [[$pin getInst] getName]/clk
  set times [concat {*}[lmap corner {SS FF} { list [clock_edge $name min $corner] [clock_edge $name max $corner] }]]
  puts $report [format "%-13s %-26s %8.1f %8.1f %8.1f %8.1f" $name [lindex [clock_route $pin] end] {*}$times]
}

puts $report "\n# Clock term between levels, ps"
puts $report [format "%-10s %-22s %7s %7s  %s" type "sender -> receiver" SS FF "common pin"]
foreach {kind pairs} {east_west {0 1 1 2 2 3 4 5 5 6 6 7} scan {0 7 1 6 2 5 3 4}} {
  foreach {sender receiver} $pairs {
    set send    [dict get $level_pins $sender]
    set receive [dict get $level_pins $receiver]
    set common  ""
    foreach one [clock_route $send] other [clock_route $receive] {
      if {$one ne $other} {
        break
      }
      set common $one
    }
    set terms {}
    foreach corner {SS FF} {
      set pessimism [expr {[clock_edge $common max $corner] - [clock_edge $common min $corner]}]
      lappend terms [expr {[clock_edge [[$receive getInst] getName]/clk max $corner]
                           - [clock_edge [[$send getInst] getName]/clk min $corner] - $pessimism}]
    }
    puts $report [format "%-10s %-22s %7.1f %7.1f  %s" $kind "[[$send getInst] getName] -> [[$receive getInst] getName]" \
      {*}$terms $common]
  }
}
close $report
puts [exec cat $build_dir/reports/4_1_cts_balance.txt]
report_clock_skew
write_db $build_dir/4_1_cts.odb
