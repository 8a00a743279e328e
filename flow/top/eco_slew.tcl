# ============================================================================
# eco_slew.tcl : clock trims and slew repair on the routed top
# ============================================================================
# The ECO route lays every net again, and a long net may then land on
# lower layers than its repair assumed, so that its far pins break the slew
# limit with the capacitance unchanged. Pins still over the limit on the
# final extraction get a buffer here. The clock is trimmed on the
# same extraction first, and only the touched nets are routed again,
# incrementally.
source flow/top/settings.tcl
set flow_corners {SS TT FF}
source flow/common/openroad.tcl
source flow/common/steps.tcl
source flow/top/procs.tcl
source flow/top/eco_procs.tcl
source flow/top/port_skew.tcl

foreach corner $flow_corners {
  read_liberty -corner $corner $part_libs($corner)
}
read_db $build_dir/5_3_eco.odb
apply_flow_settings
read_timed_constraints $sdc_file {
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_2_eco_route.spef
  }
}
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

set slew_over [sta::max_slew_violation_count]
set cap_over  [sta::max_capacitance_violation_count]
puts "Pins over the slew limit: $slew_over, over the capacitance limit: $cap_over"

# ----------------------------------------------------------------------------
# Clock trims, repair and incremental route
# ----------------------------------------------------------------------------
# These parasitics read the register mean and the port registers' offsets
# from it within a fraction of a ps of sign-off's. The port goal leaves 10
# ps of the 45.45 ps limit for the route of the touched clock nets. The
# ungated chains' goal keeps the turn and reset stages inside their
# hold-side clock terms. Only the touched nets are routed again, since a
# full route after this step does not converge.
#
# A register that captures a partition output has a hold-side clock term of
# the to_top type, which the clock tree check reads as the register's late
# offset from the mean plus 96 ps at SS and 43 ps at FF (run core_reset_3:
# the partitions' reference stands before the mean, and on-chip variation
# parts the two clock paths). The limits of 114 and 89 ps then allow 18 and
# 46 ps after the mean; the late bound keeps 6 ps of them for the route.

# The feed's swaps keep their wires: taken ahead of the signatures, they
# leave no net touched. Routed again, the swapped leaf's nets would move the
# other leaf of that branch too.
set clock_changes [balance_feed_flavors {L SL R}]
puts "Partition feed flavor swaps: $clock_changes"
set masters [cell_masters]
set before  [net_signatures]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer
build_placer_grid
global_route -start_incremental

set stage_delays {SS 23.0 TT 17.4 FF 13.5}
set port_nets [port_register_nets {key_valid key_data[*] key_tag[*]} \
  {key_ready res_valid res_rule[*] res_tag[*] res_error}]
set receivers [partition_receivers]
set receiver_late {SS 12.0 FF 40.0}
set port_changes [balance_clock_nets $port_nets port 35.0 BUFx8_ASAP7_75t_$vt_primary $stage_delays 5.0 \
  $receivers $receiver_late]
puts "Port register delay buffers added: [lindex $port_changes 0], taken out: [lindex $port_changes 1]"
set chain_nets [ungated_chain_nets [concat {*}[dict values $port_nets]]]
set chain_changes [balance_clock_nets $chain_nets chain 30.0 BUFx8_ASAP7_75t_$vt_primary $stage_delays 5.0 \
  $receivers $receiver_late]
puts "Ungated chain delay buffers added: [lindex $chain_changes 0], taken out: [lindex $chain_changes 1]"
lappend clock_changes {*}$port_changes {*}$chain_changes

set hold_cell HB4xp67_ASAP7_75t_$vt_primary
unset_dont_use [get_lib_cells */$hold_cell]
set moved_hold [repair_moved_hold 5.0 $hold_cell]
set_dont_use [get_lib_cells */$hold_cell]
puts "Delay cells for hold after the clock moves: $moved_hold"
lappend clock_changes $moved_hold
if {$slew_over == 0 && $cap_over == 0 && [tcl::mathop::+ {*}$clock_changes] == 0} {
  puts "Slew ECO: nothing to repair"
  global_route -end_incremental
  write_db $build_dir/5_4_slew.odb
  exit
}
if {$slew_over > 0 || $cap_over > 0} {
  repair_design -slew_margin 0 -cap_margin 0
}
puts "New cells joined to their regions: [join_regions 20.0 $masters]"
legalize_new $masters
puts "Nets touched: [unroute_touched $before]"

# The incremental route can stop with DRT-1231 (a pin without an access
# point) on a net that no step here touched. A failed attempt lists such
# nets in the access file, and the next attempt, in a new session
# (top.mk), routes them again with the touched nets.
set access_file $build_dir/5_4_slew_access.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach name [lsort -unique [split [string trim [read $handle]] \n]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 124 "Net $name of $access_file is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Routed again for pin access: $name"
  }
  close $handle
}
global_route -end_incremental

file delete -force $build_dir/reports/5_4_slew_drc.rpt
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $build_dir/reports/5_4_slew_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set handle [open $access_file a]
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $handle [[$iterm getNet] getName]
    }
  }
  close $handle
  utl::error FLW 125 "Slew ECO route failed: $message; nets without pin access listed in $access_file"
}
set markers [drc_markers $build_dir/reports/5_4_slew_drc.rpt]
puts "Slew ECO route: $markers DRC markers"

write_db $build_dir/5_4_slew.odb
if {$markers > 0} {
  utl::error FLW 122 "Slew ECO route left $markers DRC markers, see $build_dir/reports/5_4_slew_drc.rpt"
}
