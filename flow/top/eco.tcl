# ============================================================================
# eco.tcl : flavor swaps on the routed top's hold and setup paths
# ============================================================================
# The routed top after the slew repair (5_2_eco_route) is timed with the
# partition views and the parasitics that sign-off's extraction gives
# (5_2_eco_route.spef, written by a session of its own, since extraction
# drops the router's patches from the database in memory). Cells on failing
# hold paths at FF become slower (SLVT to LVT, LVT to RVT), and cells on
# failing setup paths at SS faster (RVT to LVT, LVT to SLVT, but flops
# and latches no further than LVT).
source flow/top/settings.tcl
set flow_corners {SS FF}
source flow/common/openroad.tcl
source flow/top/procs.tcl
source flow/common/steps.tcl

foreach corner $flow_corners {
  read_liberty -corner $corner $part_libs($corner)
}
read_db $build_dir/5_2_eco_route.odb
apply_flow_settings
read_timed_constraints $sdc_file {
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_2_eco_route.spef
  }
}
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports
stage_reports 5_3_eco_before

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
set setup_margin 5.0
set hold_margin  3.0

# Flops may move between LVT and RVT, since a scan path from one flop's
# output straight to the next one's scan input has no other cell: on the
# partly routed top of run top_12, with flops kept, the worst hold miss at
# FF (-12.7 ps) stayed as it was through every swap.
swap_flavors min {SL L L R} $hold_margin $setup_margin
swap_flavors max {R L L SL} $setup_margin $hold_margin

# Paths into the partitions. Timed flat across both levels, the routed top
# of run top_14 missed setup at SS by 18.1 ps from the pair stage's command
# registers into level 2's and 5's registers, where the top timed alone by
# the partition views met +9.2 ps: the views' setup arcs are about 27 ps
# kinder than the flat clock and data paths. Those paths keep 30 ps more.
set boundary_margin [expr {$setup_margin + 30.0}]
swap_flavors max {R L L SL} $boundary_margin $hold_margin \
  -to [get_pins -of_objects [get_cells u_level*] -filter "direction==input"]

# ----------------------------------------------------------------------------
# Hold at the capture clock
# ----------------------------------------------------------------------------
# A register behind a clock buffer that the ECO route's clock-slew split
# added is clocked later than its neighbours: in run top_15,
# pair_3_4_rsp_data[145] was clocked 121 ps after the register launching
# into its scan input at FF (54.7 ps of it in eco_clkbuf8948), and the path
# missed hold by 1.6 ps with its two hold buffers and both registers
# already at the slowest flavor, so no swap on the data path could help.
# The clock buffers from such a register back to its clock gate may become
# faster, nearest first; a swap is kept only where worst hold at FF rises
# and neither worst setup at SS nor worst hold at SS falls below both its
# value before and the margin. A faster flavor also drives a sharper edge,
# so clock slew does not grow.
# The walk stops at the partition feed, whose legs are matched and whose
# term between levels is held by the clock tree check. In run top_20 it
# reached the feed from level 0's key inputs and made the root, the west
# branch and level 0's leaf SLVT, so that four levels were clocked apart
# from the other four.
proc capture_clock_cells {pin} {
  set cells {}
  set clock_iterm ""
  foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_iterm $iterm
    }
  }
  while {$clock_iterm ne ""} {
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]] || [string match part_clock_* [$inst getName]]} {
      break
    }
    lappend cells $inst
    set clock_iterm [$inst findITerm A]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      break
    }
  }
  return $cells
}

proc capture_clock_swaps {margin guard_margin} {
  set kept 0
  set undone 0
  set faster {R L L SL}
  set ends [find_timing_paths -path_delay min -scenes FF -slack_max $margin \
    -group_path_count 100 -endpoint_path_count 1]
  set pins [lmap end $ends { get_property $end endpoint }]
  foreach pin $pins {
    foreach inst [capture_clock_cells $pin] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavor] || $flavor eq "SL"} {
        continue
      }
      set master [[ord::get_db] findMaster $stem[dict get $faster $flavor]]
      set old [$inst getMaster]
      set hold_before  [sta::worst_slack -min -corner FF]
      set setup_before [sta::worst_slack -max -corner SS]
      set slow_before  [sta::worst_slack -min -corner SS]
      $inst swapMaster $master
      if {[sta::worst_slack -min -corner FF] <= $hold_before
          || [sta::worst_slack -max -corner SS] < min($setup_before, $guard_margin)
          || [sta::worst_slack -min -corner SS] < min($slow_before, $margin)} {
        $inst swapMaster $old
        incr undone
      } else {
        incr kept
        puts [format "capture clock %s: %s to %s, hold at FF %.1f ps" [$inst getName] $name \
          [$master getName] [sta::worst_slack -min -corner FF]]
      }
      if {[sta::worst_slack -min -corner FF] >= $margin} {
        break
      }
    }
  }
  puts "Capture clock swaps: $kept kept, $undone undone"
}

if {[sta::worst_slack -min -corner FF] < $hold_margin} {
  capture_clock_swaps $hold_margin $setup_margin
}

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
stage_reports 5_3_eco
write_db $build_dir/5_3_eco.odb
