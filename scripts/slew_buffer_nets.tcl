# ============================================================================
# slew_buffer_nets.tcl : nets that one stage's slew repair buffered
# ============================================================================
source flow/top/settings.tcl
set flow_corners {SS}
source flow/common/openroad.tcl
source flow/top/procs.tcl
source scripts/cell_classes.tcl

foreach name {BUFFER_BEFORE BUFFER_AFTER BUFFER_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 900 "$name is not set"
  }
}
foreach name {BUFFER_BEFORE BUFFER_AFTER} {
  if {![file readable $::env($name)]} {
    utl::error FLW 901 "$name: cannot read $::env($name)"
  }
}
set route [expr {[info exists ::env(BUFFER_ROUTE)] && $::env(BUFFER_ROUTE)}]

# ----------------------------------------------------------------------------
# Stage input, timed
# ----------------------------------------------------------------------------
# A damaged database read into the session stops the script but leaves the
# tool hanging on its abort at exit, so the input is read once apart first
set probe [odb::dbDatabase_create]
if {[catch {odb::read_db $probe $::env(BUFFER_BEFORE)} message]} {
  utl::error FLW 902 "cannot read $::env(BUFFER_BEFORE): $message"
}
odb::dbDatabase_destroy $probe

read_liberty -corner SS $part_libs(SS)
read_db $::env(BUFFER_BEFORE)
apply_flow_settings
read_timed_constraints $sdc_file {estimate_parasitics -placement}
free_scan_enable $core_clock
set_propagated_clock [all_clocks]

# BUFFER_ROUTE=1 routes the input globally as the stage before the
# detailed route does ahead of its repair; else placement parasitics
if {$route} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock  $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
  global_route -congestion_iterations 30 -critical_nets_percentage 10 -allow_congestion
  estimate_parasitics -global_routing
}
set before [ord::get_db_block]
set dbu [$before getDefUnits]

# ----------------------------------------------------------------------------
# Stage output, layout only
# ----------------------------------------------------------------------------
set after_db [odb::dbDatabase_create]
if {[catch {odb::read_db $after_db $::env(BUFFER_AFTER)} message]} {
  utl::error FLW 903 "cannot read $::env(BUFFER_AFTER): $message"
}
set after [[$after_db getChip] getBlock]

proc is_new {inst} {
  expr {[$::before findInst [$inst getName]] eq "NULL"}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  utl::error FLW 904 "net [$net getName] has no driver"
}

proc single_input {inst} {
  set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
  if {[llength $inputs] != 1} {
    utl::error FLW 905 "new cell [$inst getName] ([[$inst getMaster] getName]) is not a buffer"
  }
  return [lindex $inputs 0]
}

# ----------------------------------------------------------------------------
# Stage buffers by the driver that they extend
# ----------------------------------------------------------------------------
# From each new repair buffer the walk goes up through new cells of the
# stage (repair, hold and port buffers) to the first driver that the input
# held: an instance pin or an input port. That driver's net in the input is
# the net that the stage buffered.
set buffers [dict create]
foreach inst [$after getInsts] {
  if {![name_matches [$inst getName] $repair_names] || ![is_new $inst]} {
    continue
  }
  set driver [driver_of [[single_input $inst] getNet]]
  while {[string match *dbITerm $driver] && [is_new [$driver getInst]]} {
    set cell [$driver getInst]
    if {![name_matches [$cell getName] [concat $repair_names $hold_names $port_names]]} {
      utl::error FLW 905 "new cell [$cell getName] ([[$cell getMaster] getName]) is from no known step"
    }
    set driver [driver_of [[single_input $cell] getNet]]
  }
  if {[string match *dbITerm $driver]} {
    set key [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  } else {
    set key [list PORT [$driver getName]]
  }
  dict incr buffers $key
}

# ----------------------------------------------------------------------------
# Driver kind
# ----------------------------------------------------------------------------
# Pair registers (pair_*) and the spine's own stage (sp_*) feed the
# partitions' sp_* pins, every other flop is a top register
proc driver_kind {inst} {
  global hold_names port_names repair_names synth_names
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return partition_output
  }
  if {[$master isSequential]} {
    return [expr {[regexp {^(pair_[0-9]+_[0-9]+|sp)_} $name] ? "pair_register" : "top_register"}]
  }
  if {[name_matches $name $hold_names]} {
    return hold_cell
  }
  if {[name_matches $name $port_names]} {
    return port_buffer
  }
  if {[name_matches $name $repair_names]} {
    return repair_buffer
  }
  if {[name_matches $name $synth_names]} {
    return logic
  }
  utl::error FLW 906 "driver $name ([$master getName]) has no kind"
}

# Drive strength from the kit's cell name (x1, xp5, x2f)
proc drive_size {master_name} {
  if {![regexp {x([0-9p]+f?)_ASAP7} $master_name -> size]} {
    utl::error FLW 907 "no drive size in $master_name"
  }
  return $size
}

# Guide length per layer of the global route, in um
proc guide_layers {net} {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set layers [lmap layer [lsort [dict keys $lengths]] {
    format "%s=%.1f" $layer [expr {double([dict get $lengths $layer]) / $::dbu}]
  }]
  return [expr {[llength $layers] ? [join $layers ,] : "none"}]
}

# ----------------------------------------------------------------------------
# One line a buffered net
# ----------------------------------------------------------------------------
set out [open $::env(BUFFER_OUT) w]
puts $out "# net buffers kind driver cell cell_after size hpwl_um sp_pins in_pins other_part_pins cell_pins ports partitions worst_slew_ps layers"
set total 0
dict for {key count} $buffers {
  lassign $key owner pin
  if {$owner eq "PORT"} {
    set bterm [$before findBTerm $pin]
    if {$bterm eq "NULL"} {
      utl::error FLW 908 "port $pin is not in the input"
    }
    set net [$bterm getNet]
    lassign [list input_port $pin - - -] kind driver cell cell_after size
  } else {
    set inst [$before findInst $owner]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set kind [driver_kind $inst]
    set driver $owner/$pin
    set cell [[$inst getMaster] getName]
    set cell_after [[[$after findInst $owner] getMaster] getName]
    set size [expr {$kind eq "partition_output" ? "-" : [drive_size $cell]}]
  }
  if {$net eq "NULL"} {
    utl::error FLW 909 "driver $owner/$pin has no net in the input"
  }

  set counts [dict create sp 0 in 0 part 0 cell 0 port 0]
  set partitions {}
  set worst 0.0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    set load_pin [[$load getMTerm] getName]
    if {[[$load_inst getMaster] isBlock]} {
      dict incr counts [expr {[string match sp_* $load_pin] ? "sp" : [string match in_* $load_pin] ? "in" : "part"}]
      lappend partitions [$load_inst getName]
    } else {
      dict incr counts cell
    }
    set sta_pin [get_pins -quiet [$load_inst getName]/$load_pin]
    if {$sta_pin ne ""} {
      set slew [get_property $sta_pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict incr counts port
    }
  }
  if {[dict get $counts sp] + [dict get $counts in] + [dict get $counts part] + [dict get $counts cell]
      + [dict get $counts port] == 0} {
    utl::error FLW 910 "net [$net getName] has no loads"
  }

  set box [$net getTermBBox]
  set hpwl [expr {double([$box dx] + [$box dy]) / $dbu}]
  set layers [expr {$route ? [guide_layers $net] : "none"}]
  puts $out [format "%s %d %s %s %s %s %s %.1f %d %d %d %d %d %d %.1f %s" [$net getName] $count $kind \
    $driver $cell $cell_after $size $hpwl [dict get $counts sp] [dict get $counts in] \
    [dict get $counts part] [dict get $counts cell] [dict get $counts port] \
    [llength [lsort -unique $partitions]] $worst $layers]
  incr total $count
}
close $out
puts "slew_buffer_nets: $total buffers in [dict size $buffers] nets written to $::env(BUFFER_OUT)"
if {$total == 0} {
  utl::error FLW 911 "no new repair buffer in $::env(BUFFER_AFTER)"
}
