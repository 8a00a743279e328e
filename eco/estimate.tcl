# ============================================================================
# estimate.tcl : one level timed at one corner and mode
# ============================================================================
set result [open $::env(ECO_RESULT) w]
proc emit {args} { puts $::result [join $args \t] }

suppress_message STA 1212
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)

# ----------------------------------------------------------------------------
# Liberty view of every instance but fill, decap and taps
# ----------------------------------------------------------------------------
# An instance whose master has no Liberty cell would be left untimed without
# a word, so the session stops on one
set viewed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [dict exists $viewed $name]} continue
  dict set viewed $name [llength [get_lib_cells -quiet */$name]]
}
dict for {name views} $viewed {
  if {$views == 0} {
    utl::error ECO 10 "$name has no Liberty view among the libraries read"
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints, as sign-off reads them
# ----------------------------------------------------------------------------
read_spef $::env(ECO_SPEF)

set ::SIGNOFF_MODE    $::env(ECO_MODE)
set ::SIGNOFF_CORNER  $::env(ECO_CORNER)
set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival search keeps each net's reduced model, which its port
# loads do not reach: the SPEF is read again after it
read_spef $::env(ECO_SPEF)

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  utl::error ECO 11 "no annotation summary: $annotation"
}
emit unannotated $unannotated

# ----------------------------------------------------------------------------
# Slack, failing endpoints, slew and capacitance
# ----------------------------------------------------------------------------
emit setup_wns [format %.2f [sta::worst_slack -max]]
emit setup_tns [format %.2f [sta::total_negative_slack -max]]
emit hold_wns  [format %.2f [sta::worst_slack -min]]
emit hold_tns  [format %.2f [sta::total_negative_slack -min]]
emit setup_failing [sta::endpoint_violation_count max]
emit hold_failing  [sta::endpoint_violation_count min]
emit slew_violations [sta::max_slew_violation_count]
emit cap_violations  [sta::max_capacitance_violation_count]

# Cells on the worst path of each setup-failing endpoint: those an ECO
# could resize or swap
set on_paths [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  if {[$end slack] >= 0} continue
  emit setup_end [format %.2f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]]
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    dict set on_paths [get_full_name [$pin instance]] 1
  }
}
emit setup_path_cells [dict size $on_paths]

# Drivers of the nets that break a slew or capacitance limit
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -no_line_splits
set report [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set drivers [get_full_name $driver] 1
  }
}
emit electrical_drivers [dict size $drivers]

# ----------------------------------------------------------------------------
# Clock slew at register clock pins
# ----------------------------------------------------------------------------
set limit $::env(ECO_CLOCK_SLEW_PS)
set worst 0.0
set worst_pin ""
set counted 0
set over [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
  incr counted
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict incr over [get_full_name $driver]
    }
  }
}
emit clock_pins $counted
emit clock_slew [format %.2f $worst] $worst_pin
emit clock_slew_drivers [dict size $over] [tcl::mathop::+ 0 {*}[dict values $over]]
dict for {driver pins} $over {
  emit clock_slew_driver $driver $pins
}

emit end
close $result
