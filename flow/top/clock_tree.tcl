# ============================================================================
# clock_tree.tcl : the top's register trees, built by geometry
# ============================================================================
# The tree builder's sink clustering left a few far sinks in each net's
# last cluster: leaves of 12 to 20 flops spanning 120 to 280 um of the
# spine, whose slew the later repair mended with buffers in series, which
# set the latest registers of the top 90 ps behind the rest. Here each
# clock net is cut by its bounding box until every leaf is small, and the
# leaves are joined by a tree of fan-out four whose branch points sit at
# the centre of what they drive.

# Sinks of a net with their locations, {iterm x y}. Clock gates stay on
# the net, so that a gated tree starts where its parent's does.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc sink_box {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Halves of a set at the middle of its box's longer side; a set of equal
# points is cut by count
proc bisect {items} {
  lassign [sink_box $items] x0 y0 x1 y1
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set middle [expr {$index == 1 ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  set low {}
  set high {}
  foreach item $items {
    if {[lindex $item $index] <= $middle} {
      lappend low $item
    } else {
      lappend high $item
    }
  }
  if {![llength $high]} {
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    set low  [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
  }
  return [list $low $high]
}

# Halves of equal count across the box's longer side
proc halve {items} {
  lassign [sink_box $items] x0 y0 x1 y1
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Leaf clusters: cut until a cluster holds few sinks on a short span
proc leaf_clusters {items max_sinks max_span} {
  lassign [sink_box $items] x0 y0 x1 y1
  if {[llength $items] <= $max_sinks && ($x1 - $x0) + ($y1 - $y0) <= $max_span} {
    return [list $items]
  }
  set clusters {}
  foreach half [bisect $items] {
    lappend clusters {*}[leaf_clusters $half $max_sinks $max_span]
  }
  return $clusters
}

# A clock buffer placed at x y, driving its loads on a net of its own
proc clock_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A tree buffer at the centre of its loads, or at a given point
proc tree_buffer {master items {at {}}} {
  global tree_count tree_loads
  set name clock_tree_$tree_count
  incr tree_count
  lassign [sink_box $items] x0 y0 x1 y1
  set x [expr {round(($x0 + $x1) / 2.0)}]
  set y [expr {round(($y0 + $y1) / 2.0)}]
  if {[llength $at]} {
    lassign $at x y
  }
  set loads [lmap item $items { lindex $item 0 }]
  set inst [clock_buffer $name $master $x $y $loads]
  dict set tree_loads $name [lmap iterm $loads {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  return [list [$inst findITerm A] $x $y]
}

# Up to four subtrees under one buffer, from two cuts of the set by count.
# Every leaf sits the same number of buffers below the root: a lone leaf
# in a shallow branch gets buffers of its own down to that depth.
proc branch_tree {items master depth} {
  if {$depth == 0} {
    return [lindex $items 0]
  }
  set groups [list $items]
  if {[llength $items] > 1} {
    set groups {}
    foreach half [halve $items] {
      if {[llength $half] > 1} {
        lappend groups {*}[halve $half]
      } else {
        lappend groups $half
      }
    }
  }
  set children [lmap group $groups { branch_tree $group $master [expr {$depth - 1}] }]
  return [tree_buffer $master $children]
}

proc tree_depth {count} {
  set depth 0
  for {set reach 1} {$reach < $count} {set reach [expr {$reach * 4}]} {
    incr depth
  }
  return $depth
}

# The whole tree of one net; its root buffer's input stays on the net. A
# clock gate drives one buffer beside it, which feeds the tree and the
# gates behind it: an ICGx1 that drove them over the spine had a 730 ps
# edge.
proc build_net_tree {net leaf_master branch_master max_sinks max_span} {
  set sinks [tree_sinks $net]
  if {[llength $sinks] == 0} {
    return 0
  }
  set leaves {}
  set clustered 0
  foreach cluster [leaf_clusters $sinks $max_sinks $max_span] {
    lappend leaves [tree_buffer $leaf_master $cluster]
    incr clustered [llength $cluster]
  }
  if {$clustered != [llength $sinks]} {
    utl::error FLW 85 "Clock net [$net getName]: $clustered of [llength $sinks] sinks in leaves"
  }
  set root [branch_tree $leaves $branch_master [tree_depth [llength $leaves]]]
  [lindex $root 0] disconnect
  [lindex $root 0] connect $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] } else { continue }
    }]
    set buffer [tree_buffer $branch_master $loads [[$driver getInst] getLocation]]
    [lindex $buffer 0] connect $net
  }
  return [llength $leaves]
}

# ----------------------------------------------------------------------------
# Balance within each tree
# ----------------------------------------------------------------------------
# Wires of unequal length under a branch point set its subtrees apart by up
# to 60 ps at SS. From the lowest branch points up, every subtree that comes
# earlier than its latest sibling gets delay buffers at its input, against
# the mean arrival of its registers.
proc tree_registers {name} {
  global tree_loads
  set registers {}
  foreach pin [dict get $tree_loads $name] {
    set load [file dirname $pin]
    if {[dict exists $tree_loads $load]} {
      lappend registers {*}[tree_registers $load]
    } else {
      lappend registers $pin
    }
  }
  return $registers
}

proc tree_height {name} {
  global tree_loads
  set height 0
  foreach pin [dict get $tree_loads $name] {
    set load [file dirname $pin]
    if {[dict exists $tree_loads $load]} {
      set height [expr {max($height, [tree_height $load] + 1)}]
    }
  }
  return $height
}

proc balance_trees {delay_master stage_delay} {
  global tree_loads
  set block [ord::get_db_block]
  set levels [dict create]
  dict for {name loads} $tree_loads {
    dict lappend levels [tree_height $name] $name
  }
  set added 0
  foreach height [lsort -integer [dict keys $levels]] {
    if {$height == 0} {
      continue
    }
    estimate_parasitics -placement
    foreach name [dict get $levels $height] {
      set means [dict create]
      foreach pin [dict get $tree_loads $name] {
        set load [file dirname $pin]
        if {[dict exists $tree_loads $load]} {
          set registers [tree_registers $load]
          if {[catch {mean_arrival clk $registers SS} mean]} {
            set mean [mean_arrival reg_clk $registers SS]
          }
          dict set means $load $mean
        }
      }
      if {[dict size $means] < 2} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      dict for {load mean} $means {
        set stages [expr {int(round(($latest - $mean) / $stage_delay))}]
        if {$stages > 0} {
          set inst [$block findInst $load]
          insert_chain [list [$inst findITerm A]] $delay_master $stages \
            clock_skew_$added {*}[$inst getLocation]
          incr added $stages
        }
      }
    }
  }
  return $added
}
