# ============================================================================
# global_route.tcl : top global route and repair on its parasitics
# ============================================================================
source flow/top/settings.tcl
set flow_corners {SS FF}
source flow/common/openroad.tcl
source flow/top/procs.tcl

foreach corner $flow_corners {
  read_liberty -corner $corner $part_libs($corner)
}
read_db $build_dir/4_cts.odb
apply_flow_settings
read_timed_constraints $sdc_file {estimate_parasitics -placement}
free_scan_enable $core_clock
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals on M2 to M7 and the trees on M4 up. M8 and M9 hold the supply
# mesh only, and M1 carries cell pins and rails.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  $min_clock_layer-$max_routing_layer
# The partitions block M1 to M7 over 60% of the die, so the channels, the
# spine and the columns keep most of their tracks: at 0.30 on every layer
# the router was still removing overflow after six slow iterations, and
# with 0.60 on M2 and 0.40 on M3 it had not removed it after thirty.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10

# The nets of the worst tenth of the slack go first through congested
# edges. Without it, each reroute after repair detoured a few of the long
# scan-out nets from the partitions to the ports (one of them 95 ps of wire
# at SS), and setup fell from +5 ps to -41 to -58 ps in every round.
set critical_nets 10

# The SDC chooses the register that the port budgets count from on the
# parasitics loaded when it is read, so it is read again on each new global
# route. A reference chosen on the placement estimate can stand tens of ps
# from the mean arrival on the global route, and the hold repairs of this
# stage and the next would pad every key_data pin for that error.
proc time_global_route {} {
  global sdc_file core_clock
  read_timed_constraints $sdc_file {estimate_parasitics -global_routing}
  free_scan_enable $core_clock
  set_propagated_clock [all_clocks]
}

global_route \
  -congestion_iterations 30 \
  -critical_nets_percentage $critical_nets \
  -allow_congestion \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt \
  -verbose
time_global_route
stage_reports 5_1_grt_before_repair

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The incremental router stopped on its own counter (GRT-0228, an edge
# usage of 65534 against 3300) after a repair, so the whole design is routed
# again after each round. A single round can leave hold at FF tens of ps
# short on the new routes, so rounds repeat on the new routes until both
# corners meet, three at most.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set masters [cell_masters]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_hold $hold_margin
  puts "Repair cells joined to their regions: [join_regions 20.0 $masters]"
  legalize_new $masters
  global_route \
    -congestion_iterations 30 \
    -critical_nets_percentage $critical_nets \
    -allow_congestion \
    -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt \
    -verbose
  time_global_route
  set setup_wns [sta::worst_slack -max -corner SS]
  set hold_wns  [sta::worst_slack -min -corner FF]
  puts [format "Repair round %d on the new routes: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
    $round $setup_wns $hold_wns]
  if {$setup_wns >= 0 && $hold_wns >= 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------
stage_reports 5_1_grt
write_guides $build_dir/5_1_grt.guide
write_db $build_dir/5_1_grt.odb
