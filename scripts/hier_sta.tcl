# ============================================================================
# hier_sta.tcl : flat timing and clock arrivals of both levels
# ============================================================================
# Each line of the result file is a tab-separated record, read by hier_sta.py.

set part_out $::env(HIER_PART)
set top_out  $::env(HIER_TOP)
set corner   $::env(HIER_CORNER)
set task     $::env(HIER_TASK)
set levels   {0 1 2 3 4 5 6 7}

set result [open $::env(HIER_RESULT) w]
proc emit {args} {
  puts $::result [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
  flush $::result
}
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc ps_or_none {seconds} { expr {$seconds eq "" ? "-" : [ps $seconds]} }
proc name {object} { sta::get_full_name $object }

# ----------------------------------------------------------------------------
# Liberty, netlists and link
# ----------------------------------------------------------------------------
foreach lib $::env(HIER_LIBS) { read_liberty $lib }

# The partition comes as its netlist, never as its Liberty view
if {[llength [get_lib_cells -quiet */acl_part]]} { error "a Liberty view of acl_part is loaded" }
read_verilog $part_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design acl_top

foreach level $levels {
  set cell [get_cells u_level$level]
  if {[get_property $cell is_hierarchical] ne "1"} { error "u_level$level is not linked to the partition's netlist" }
}
set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
emit leaves [llength $leaves]

# A cell that the Liberty lacks (a withdrawn one on the updated kit) links
# as a black box without arcs, so its paths would drop out unseen
set no_liberty [lmap cell $leaves {
  if {[$cell liberty_cell] ne "NULL"} continue
  name $cell
}]
emit no_liberty [llength $no_liberty] {*}[lrange $no_liberty 0 4]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
proc read_parasitics {} {
  set top_spef $::top_out/parasitics/$::corner.spef
  set part_spef $::part_out/parasitics/$::corner.spef
  foreach file [list $top_spef $part_spef] {
    if {![file exists $file] && ![info exists ::reported($file)]} {
      emit missing $file
      set ::reported($file) 1
    }
  }
  if {[file exists $top_spef]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $top_spef] 1]
    read_spef $top_spef
  }
  if {[file exists $part_spef]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $part_spef] 1]
    foreach level $::levels { read_spef -path u_level$level $part_spef }
  }
  sta::set_path_divider /
}
read_parasitics

# ----------------------------------------------------------------------------
# Top constraints, func mode
# ----------------------------------------------------------------------------
# The top's port budgets count from the mean arrival at the top's own
# registers, as when the top is timed alone. Flat, the helper would also see
# the partitions' registers and memories, so they are hidden from it while the
# SDC is read.
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  lmap object [::sta::all_registers_flat {*}$args] {
    if {[string match u_level* [sta::get_full_name $object]]} continue
    set object
  }
}
source $::env(HIER_SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach key [array names ::clock_arrival::chosen] { emit reference {*}[split $key ,] }
emit period [name [get_clocks clk]] [ps [expr {[[get_clocks clk] period]}]]

# Loads set by the SDC reach a net only once its parasitics are read again
read_parasitics

# A driver whose net reaches no load has no wire to extract (the last
# level's result outputs and the tree's dummy clock loads), so it is
# counted apart; every other driver without parasitics fails the check
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unloaded 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    emit unannotated_reported $count
    continue
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    emit partial $count
    continue
  }
  if {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> driver_name]} {
    set driver [get_pins -quiet $driver_name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $driver_name]
    }
    if {$driver eq ""} {
      error "unannotated driver $driver_name is neither a pin nor a port"
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $driver] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      incr unannotated
    }
  }
}
emit unloaded $unloaded
emit unannotated $unannotated

# ----------------------------------------------------------------------------
# Where a pin lies
# ----------------------------------------------------------------------------
proc level_of {pin} {
  if {[regexp {^u_level(\d+)/} [name $pin] -> level]} { return $level }
  return top
}

set boundary [get_pins u_level*/*]
emit boundary_pins [llength $boundary]

set clock_pin_of {}
foreach pin [all_registers -clock_pins] { dict set clock_pin_of [name [$pin instance]] $pin }

# Clock arrival at a register's clock pin, edge time taken off
proc arrival {pin side} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  foreach key [dict keys $found] {
    if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "rise"} { return [dict get $found $key] }
  }
  return ""
}

proc launch_arrival {start side} {
  if {[$start is_top_level_port]} { return "" }
  set instance [name [$start instance]]
  if {![dict exists $::clock_pin_of $instance]} { return "" }
  arrival [dict get $::clock_pin_of $instance] $side
}

proc path_record {kind end} {
  set path [$end path]
  set start [$path start_path]
  set from [name [$start pin]]
  set to [name [$end pin]]
  set levels {}
  foreach pin [$path pins] {
    if {![sta::is_clock $pin]} { dict set levels [level_of $pin] 1 }
  }
  set side [$end min_max]
  set launch [launch_arrival [$start pin] [expr {$side eq "max" ? "max" : "min"}]]
  set target [$end target_clk_path]
  set capture [expr {$target in {NULL ""} ? "" : [$target arrival] - [[$end target_clk_edge] time]}]
  emit path $kind [ps [$end slack]] [ps_or_none $launch] [ps_or_none $capture] \
    [level_of [$start pin]] [level_of [$end pin]] [join [dict keys $levels] ,] $from $to
}

proc worst_paths {kind side count args} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -sort_by_slack {*}$args] {
    path_record $kind $end
  }
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
if {$task eq "timing"} {
  set side [dict get {SS max FF min} $corner]
  set check [dict get {max setup min hold} $side]
  emit wns $check [ps [sta::worst_slack_cmd $side]]
  emit tns $check [ps [sta::total_negative_slack_cmd $side]]
  emit violations $check [sta::endpoint_violation_count $side]

  worst_paths worst $side 10
  worst_paths crossing $side 10 -through $boundary

  # Paths from one partition's registers to its own, to set beside the
  # partition timed alone
  set clock_pins {}
  set data_pins {}
  foreach pin [all_registers -clock_pins] { dict lappend clock_pins [level_of $pin] $pin }
  foreach pin [all_registers -data_pins] { dict lappend data_pins [level_of $pin] $pin }
  foreach level [concat $levels top] {
    worst_paths inside $side 1 -from [dict get $clock_pins $level] -to [dict get $data_pins $level]
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
if {$task eq "clock"} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clock_of {}
  foreach pin [all_registers -clock_pins] {
    if {![llength [lsearch -all -inline [lmap clock [get_property $pin clocks] { name $clock }] clk]]} continue
    set late [arrival $pin max]
    set early [arrival $pin min]
    if {$late eq "" || $early eq ""} { emit unclocked [name $pin]; continue }
    set instance [name [$pin instance]]
    set cell [get_property [$pin instance] ref_name]
    set macro [expr {[string match fakeram* $cell] ? "macro" : "register"}]
    emit sink [level_of $pin] $macro [ps $early] [ps $late] [name $pin]
    dict set clock_of $instance [list [ps $early] [ps $late] [level_of $pin]]
  }

  # Every launch and capture register around each boundary pin
  foreach pin $boundary {
    if {[sta::is_clock $pin]} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set starts [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] {
      set instance [expr {[$start is_top_level_port] ? "" : [name [$start instance]]}]
      if {![dict exists $clock_of $instance]} continue
      set instance
    }]]
    set ends [lsort -unique [lmap end [get_fanout -from $pin -endpoints_only -flat] {
      set instance [expr {[$end is_top_level_port] ? "" : [name [$end instance]]}]
      if {![dict exists $clock_of $instance]} continue
      set instance
    }]]
    if {![llength $starts] || ![llength $ends]} { emit open_boundary [name $pin] [llength $starts] [llength $ends]; continue }
    set launch_late  [tcl::mathfunc::max {*}[lmap instance $starts { lindex [dict get $clock_of $instance] 1 }]]
    set launch_early [tcl::mathfunc::min {*}[lmap instance $starts { lindex [dict get $clock_of $instance] 0 }]]
    set capture_late  [tcl::mathfunc::max {*}[lmap instance $ends { lindex [dict get $clock_of $instance] 1 }]]
    set capture_early [tcl::mathfunc::min {*}[lmap instance $ends { lindex [dict get $clock_of $instance] 0 }]]
    emit crossing [name $pin] [llength $starts] [llength $ends] $launch_early $launch_late $capture_early $capture_late \
      [lindex [dict get $clock_of [lindex $starts 0]] 2] [lindex [dict get $clock_of [lindex $ends 0]] 2]
  }
}

emit end
close $result
