# ============================================================================
# regions.tcl : placement regions of the top's units
# ============================================================================
# Sourced by floorplan.tcl. Flops are found by their register names, which
# synthesis takes from the wire that each drives. The placer keeps other
# cells out of a region, so the logic joins the unit that most of its loads
# belong to: a cone of gates then sits beside the register that it feeds,
# not beside its sources in another unit.

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------
set halo        $part_halo
set spine_low   [expr {$spine_y + $halo}]
set spine_high  [expr {$north_y - $halo}]
set hub_width   64.80
set hub_low_x   [expr {$middle_x - $hub_width / 2}]
set hub_high_x  [expr {$middle_x + $hub_width / 2}]
set reg_height  30.24

proc column_span {column} {
  global column_x part_side
  set x [lindex $column_x $column]
  return [list $x [expr {$x + $part_side}]]
}

set region_boxes [dict create \
  west     [list $core_margin $core_margin [expr {[lindex $column_x 0] - $halo}] [expr {$die_height - $core_margin}]] \
  east     [list [expr {$east_x + $halo}] $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  pair_0_7 [list [lindex [column_span 0] 0] $spine_low [lindex [column_span 0] 1] $spine_high] \
  pair_1_6 [list [lindex [column_span 1] 0] $spine_low $hub_low_x $spine_high] \
  hub      [list $hub_low_x $spine_low $hub_high_x $spine_high] \
  pair_2_5 [list $hub_high_x $spine_low [lindex [column_span 2] 1] $spine_high] \
  pair_3_4 [list [lindex [column_span 3] 0] $spine_low [lindex [column_span 3] 1] $spine_high] \
  reg_port [list [expr {[lindex [column_span 1] 1] + $halo}] $core_margin \
                 [expr {[lindex [column_span 2] 0] - $halo}] [expr {$core_margin + $reg_height}]]]

# ----------------------------------------------------------------------------
# Register names of each unit
# ----------------------------------------------------------------------------
# First match wins. Names of top wires stand for the flops of the unit that
# drives them.
set unit_rules {
  west     {^u_key_input\. ^u_epoch\. ^u_result\. ^u_core_reset\. ^res_ ^live_ ^root_valid ^draining
            ^commit_busy ^fold_pending ^g_core_reset[^0-9]+0[^0-9]}
  east     {^u_turn\. ^g_core_reset[^0-9]+1[^0-9]}
  pair_0_7 {^pair_0_7_ ^g_core_reset[^0-9]+3[^0-9]}
  pair_1_6 {^pair_1_6_ ^g_core_reset[^0-9]+4[^0-9]}
  pair_2_5 {^pair_2_5_ ^g_core_reset[^0-9]+5[^0-9]}
  pair_3_4 {^pair_3_4_ ^g_core_reset[^0-9]+6[^0-9]}
  hub      {^u_hub\. ^sp_ ^ack_ ^commit_root ^commit_request ^g_core_reset[^0-9]+2[^0-9]}
  reg_port {^u_reg_port\. ^u_reg_reset\. ^reg_ ^held_ ^req_level}
}

proc unit_of {name rules} {
  dict for {unit patterns} $rules {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Regions and groups
# ----------------------------------------------------------------------------
set groups {}
dict for {unit box} $region_boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  dict set groups $unit [odb::dbGroup_create $region $unit]
  puts [format "Region %-9s (%.2f, %.2f) to (%.2f, %.2f)" $unit $x0 $y0 $x1 $y1]
}

set member [dict create]
set loose {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  if {[$master getName] ne $flop_cell} {
    lappend logic $inst
    continue
  }
  set unit [unit_of [$inst getName] $unit_rules]
  if {$unit eq ""} {
    lappend loose [$inst getName]
    continue
  }
  dict set member $inst $unit
}
if {[llength $loose]} {
  utl::error FLW 23 "[llength $loose] flops match no unit: [lrange $loose 0 9]"
}

# Logic by majority of its loads, over nets of small fanout, in rounds
# back from the flops. Gates that drive only partitions or ports then follow
# their drivers.
set vote_fanout 32
foreach direction {loads drivers} {
  for {set round 0} {$round < 24} {incr round} {
    set joined 0
    foreach inst $logic {
      if {[dict exists $member $inst]} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $vote_fanout} {
          continue
        }
        if {$direction eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set facing [expr {$direction eq "loads" ? [$other isInputSignal] : [$other isOutputSignal]}]
          if {$neighbour ne $inst && $facing && [dict exists $member $neighbour]} {
            dict incr votes [dict get $member $neighbour]
          }
        }
      }
      if {[dict size $votes]} {
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
        dict set member $inst [lindex $ranked 0]
        incr joined
      }
    }
    if {$joined == 0} {
      break
    }
  }
}

set counts [dict create]
dict for {inst unit} $member {
  [dict get $groups $unit] addInst $inst
  dict incr counts $unit
}
dict for {unit count} $counts {
  puts [format "Region %-9s %5d cells" $unit $count]
}
set free 0
foreach inst $logic {
  if {![dict exists $member $inst]} {
    incr free
  }
}
puts "Region cells left free: $free"
