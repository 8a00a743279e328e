# ============================================================================
# top_repair.tcl : the top's timing repair with the raised wire capacitance
# ============================================================================
# The top is timed with the updated kit's Liberty, the ECO partition's views
# (eco/part_views.tcl) and its own raised-capacitance extraction, at SS, TT
# and FF in functional mode; shift mode is judged after the route by
# eco/timing.py, as sign-off times it.
source eco/session.tcl
source flow/top/procs.tcl

# ----------------------------------------------------------------------------
# Updated Liberty, partition views and parasitics
# ----------------------------------------------------------------------------
set flow_corners {SS TT FF}
suppress_message STA 1212
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib $cell_libs($corner) {
    read_liberty -corner $corner $update_dir/lib/[file tail $lib]
  }
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
  set view [dict get {SS slow TT typical FF fast} $corner]
  read_liberty -corner $corner $part_eco_views/${part_design}_$view.lib
}

read_db $eco_dir/1_withdrawn.odb
source $update_dir/setRC.tcl
set_dont_use [get_lib_cells -quiet $dont_use_cells]

# Read before the SDC too, as sign-off reads it, since the mean clock
# arrival that the port budgets count from then includes the wires
proc read_parasitics {} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $::eco_dir/1_withdrawn.spef
  }
}
read_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

write_summary $report_dir/2_repair_before.txt
report_checks -path_delay max -corner SS -group_path_count 10 -format end > $report_dir/2_repair_before_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format end > $report_dir/2_repair_before_hold.rpt

set masters [instance_masters]

# ----------------------------------------------------------------------------
# Slew by driver sizing
# ----------------------------------------------------------------------------
# The raised capacitance takes a few long single-load nets over the slew
# limit: in run top_eco_1, six nets of 110 to 130 um from hold and wire
# buffers at level 3's far corner down to the turn register's key inputs
# (to 346.9 ps against 320 ps). repair_design sees no wires here, since the
# database carries no placement estimate, and buffered 24 nets on a wire
# load model. Each driver of a pin over the limit less the margin is
# instead sized up, on the extracted wires, to the smallest drive of the
# same function and flavor that brings every load of its net under it.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc slew_limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
      lappend pins [list $name $limit]
    }
  }
  return $pins
}

proc drive_ladder {master} {
  global dont_use_cells
  if {![regexp {^([A-Z0-9]+)x(p?)([0-9]+)(p[0-9]+)?([a-zA-Z]*)_ASAP7_75t_(R|L|SL)$} [$master getName] \
         -> function - - - - flavor]} {
    return {}
  }
  set ladder {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(p?)(\[0-9\]+)(p(\[0-9\]+))?\[a-zA-Z\]*_ASAP7_75t_${flavor}\$" $name \
             -> fraction whole - tenths]} {
        continue
      }
      set banned 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {$banned || [get_lib_cells -quiet */$name] eq ""} {
        continue
      }
      set drive [expr {$fraction eq "p" ? "0.$whole" : ($tenths ne "" ? "$whole.$tenths" : $whole)}]
      lappend ladder [list $drive [$candidate getWidth] $candidate]
    }
  }
  return [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $ladder]] { lindex $entry 2 }]
}

# Driver pin of the net of a pin that the slew report names, or "" when it
# cannot be found or is not alone
proc slew_pin_driver {name} {
  # The report prints names plainly; brackets would read as a bus index
  set pin [get_pins -quiet [regsub -all {[][]} $name {\\&}]]
  if {$pin eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  return [expr {[llength $driver] == 1 ? $driver : ""}]
}

proc size_for_slew {margin} {
  set sized 0
  set buffered 0
  set unmet {}
  set boxes [hold_boxes]
  foreach entry [slew_limit_pins] {
    lassign $entry name limit
    set driver [slew_pin_driver $name]
    if {$driver eq ""} {
      lappend unmet $name
      continue
    }
    set net [get_nets -of_objects $driver]
    set inst [sta::sta_to_db_inst [$driver instance]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set start [$inst getMaster]
    set ladder [drive_ladder $start]
    set met 0
    foreach candidate [lrange $ladder [expr {[lsearch $ladder $start] + 1}] end] {
      swap_in_place $inst $candidate
      set worst [tcl::mathfunc::max {*}[lmap load $loads { pin_slew $load }]]
      if {$worst <= $limit - $margin} {
        set met 1
        break
      }
    }
    if {!$met} {
      swap_in_place $inst $start
      lappend unmet $name
      continue
    }
    if {[fits_in_place $inst $boxes]} {
      incr sized
      puts [format "slew sizing %s: %s to %s in place, worst load %.1f ps" [$inst getName] [$start getName] \
        [$candidate getName] $worst]
      continue
    }
    # The larger master does not fit where the signed-off cell stands, and
    # sign-off holds every signed-off cell in its place. The cell keeps its
    # master, and a new buffer of the chosen master beside it takes over
    # the net's loads: the long wire then sees the drive just judged.
    swap_in_place $inst $start
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    insert_buffer -buffer_cell [$candidate getName] -net $net -load_pins $loads \
      -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_slew_drive -net_name eco_slew_net
    set drive [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    set added [$drive getInst]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $added
    }
    incr buffered
    puts [format "slew buffer %s (%s) after %s, which keeps %s; worst load %.1f ps with that drive" \
      [$added getName] [$candidate getName] [$inst getName] [$start getName] $worst]
  }
  puts "Slew sizing: $sized drivers sized in place, $buffered drive buffers added, [llength $unmet] pins left"
  return $unmet
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Flavor swaps, as in the top flow's own ECO stage, with its margins: the
# paths into the partitions keep 30 ps more, since the partition views'
# setup arcs were about 27 ps kinder than flat timing across both levels
# (run top_14). Sizing follows only where swaps fall short, and buffering
# only where sizing does.
# Hold is repaired to 15 ps on the views, which the guard margin of the
# setup swaps does not need. The partition views' hold arcs are kinder than
# flat timing across both levels: in run top_eco_2 a key input block output
# into level 0 had 12.95 ps of hold slack with the views at FF and 0.55 ps
# flat, so 15 ps on the views leaves about 2.6 ps flat, which the flat
# check judges.
set hold_repair_margin 15.0
set setup_margin 5.0
set hold_margin  3.0
set boundary_margin [expr {$setup_margin + 30.0}]
swap_flavors max {R L L SL} $setup_margin $hold_margin -own_slack 0
swap_flavors max {R L L SL} $boundary_margin $hold_margin -own_slack 0 \
  -to [get_pins -of_objects [get_cells u_level*] -filter "direction==input"]

if {[sta::worst_slack -max -corner SS] < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning
}
if {[sta::worst_slack -max -corner SS] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}

# ----------------------------------------------------------------------------
# Key input registers against the mean clock arrival
# ----------------------------------------------------------------------------
# The key input registers sit at the west edge, on the shortest branch of
# the tree, and sign-off holds every port register within 5% of the period
# (45.45 ps) of the clock's mean arrival. The raised capacitance slows the
# long branches more than theirs, and in run top_eco_1 they arrived
# 48.4 ps ahead of the mean at FF (42.2 ps on the installed kit). One
# buffer ahead of the root of their clock gate's tree, beside the root,
# delays the whole group by about 7 ps at FF and 17 ps at SS.
proc clock_chain {pin} {
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      break
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $chain
}

set key_clock_pins [get_pins u_key_input.input_key*/CLK]
set chain [clock_chain [lindex $key_clock_pins 0]]
if {[llength $chain] < 3 || ![regexp {^ICG} [[[lindex $chain 0] getMaster] getName]]} {
  utl::error FLW 204 "no clock gate and tree root above [get_full_name [lindex $key_clock_pins 0]]"
}
set root [lindex $chain 2]
set root_pin [get_pins [$root getName]/A]
lassign [$root getLocation] root_x root_y
set dbu [[ord::get_db_block] getDefUnits]
# Every cell is still legal here, which the placer's grid needs before an
# insertion
check_placement
insert_buffer -buffer_cell BUFx2_ASAP7_75t_$vt_primary -net [get_nets -of_objects $root_pin] \
  -load_pins [list $root_pin] -location [list [expr {$root_x / double($dbu) - 2.0}] [expr {$root_y / double($dbu)}]] \
  -buffer_name eco_key_clock_delay -net_name eco_key_clock_net
set delay_net [[sta::sta_to_db_pin $root_pin] getNet]
$delay_net setSigType CLOCK
set delay_buffer [[$delay_net getFirstOutput] getInst]
puts "Key input clock: [$delay_buffer getName] ahead of [$root getName], below [[lindex $chain 0] getName]"

# The root lies in the west column's region, where the placer takes only
# the region's own cells
if {[$root getGroup] ne "NULL"} {
  [$root getGroup] addInst $delay_buffer
}

# ----------------------------------------------------------------------------
# Slew by sizing, ahead of the hold repair, which then sees the new drivers
# ----------------------------------------------------------------------------
set slew_margin 20.0
if {[sta::max_slew_violation_count] > 0} {
  size_for_slew $slew_margin
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Slower flavors on failing hold paths, then delay cells in the primary
# flavor, which the kit's ban on small sizes otherwise bars
set before_hold [instance_masters]
if {[worst_hold] < $hold_repair_margin} {
  swap_flavors min {SL L L R} $hold_repair_margin $setup_margin
}

# A slower flavor can take its long net over the slew limit, which the
# swaps do not guard: in run top_eco_4 held_addr[3] went to SDFHx2 in R
# and its 110 um net to 343 ps, past what any size of that flavor mends.
# Such a swap is undone, and the delay cells below take over its hold.
set undone_swaps 0
foreach entry [slew_limit_pins] {
  set driver [slew_pin_driver [lindex $entry 0]]
  if {$driver eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set original [dict get $before_hold [$inst getName]]
  if {[[$inst getMaster] getName] ne $original} {
    swap_in_place $inst [[ord::get_db] findMaster $original]
    incr undone_swaps
  }
}
puts "Hold swaps undone for slew: $undone_swaps"
if {[worst_hold] < $hold_repair_margin} {
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_$vt_primary]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_repair_margin -setup_margin 0
  set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# Buffers where driver sizing fell short
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  read_parasitics
}

# ----------------------------------------------------------------------------
# Regions of the new cells
# ----------------------------------------------------------------------------
# The legalizer keeps a cell without a group out of every region, and in
# the ECO route every signed-off cell is locked: a hold buffer that the
# repair put inside the west column's region could not be placed at all
# (DPL-0036 in the first run on run clean_3's top). Each new cell joins the
# region that it stands in or the nearest within 20 um, as in the top
# flow's own repair stages; signed-off cells are left as they are.
puts "New cells joined to their regions: [join_regions 20.0 $masters]"

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
write_summary $report_dir/2_repair_after.txt
report_checks -path_delay max -corner SS -group_path_count 10 -format end > $report_dir/2_repair_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format end > $report_dir/2_repair_hold.rpt

report_repair $masters

write_db $eco_dir/2_repair.odb
foreach corner $flow_corners {
  if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
    utl::error FLW 202 "timing still fails at $corner after repair, see $report_dir/2_repair_after.txt"
  }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  utl::error FLW 203 "slew or capacitance still over the limit after repair, see $report_dir/2_repair_after.txt"
}
