name,figure,value
acl_part,bench_idle_end_ns,5923.04
acl_part,bench_idle_start_ns,3196.04
acl_part,bench_lookup_latency_cycles,36
acl_part,bench_lookup_slots_pct,100
acl_part,cell_area_um2,3042.76
acl_part,core_area_um2,15695.1
acl_part,die_area_um2,16241
acl_part,excepted_endpoints,0
acl_part,exceptions,4
acl_part,hold_slack_ns,0.000249
acl_part,period_ns,0.909
acl_part,power_mw,22.7333
acl_part,setup_slack_ns,0.005559
acl_part,synth_cells,19090
acl_part,timed_endpoints,16646
acl_part,wire_length_um,204299
acl_part_eco,bench_idle_end_ns,5923.04
acl_part_eco,bench_idle_start_ns,3196.04
acl_part_eco,bench_lookup_latency_cycles,36
acl_part_eco,bench_lookup_slots_pct,100
acl_part_eco,cell_area_um2,3043.87
acl_part_eco,changed_instances_pct,0.899056
acl_part_eco,core_area_um2,15695.1
acl_part_eco,die_area_um2,16241
acl_part_eco,excepted_endpoints,0
acl_part_eco,exceptions,4
acl_part_eco,hold_slack_ns,0.000984
acl_part_eco,period_ns,0.909
acl_part_eco,power_mw,22.8002
acl_part_eco,setup_slack_ns,0.006493
acl_part_eco,synth_cells,19090
acl_part_eco,timed_endpoints,16646
acl_part_eco,wire_length_um,204310
acl_top,bench_idle_end_ns,5923.04
acl_top,bench_idle_start_ns,3196.04
acl_top,bench_lookup_latency_cycles,36
acl_top,bench_lookup_slots_pct,100
acl_top,cell_area_um2,3376.35
acl_top,core_area_um2,165370
acl_top,die_area_um2,167238
acl_top,excepted_endpoints,420
acl_top,exceptions,14
acl_top,hold_slack_ns,0.004574
acl_top,max_delays_ns,0.909
acl_top,period_ns,0.909
acl_top,power_mw,189.05
acl_top,setup_slack_ns,0.010691
acl_top,synth_cells,12006
acl_top,timed_endpoints,27920
acl_top,wire_length_um,613834
acl_top_eco,bench_idle_end_ns,5923.04
acl_top_eco,bench_idle_start_ns,3196.04
acl_top_eco,bench_lookup_latency_cycles,36
acl_top_eco,bench_lookup_slots_pct,100
acl_top_eco,cell_area_um2,3376.49
acl_top_eco,changed_instances_pct,1.08328
acl_top_eco,core_area_um2,165370
acl_top_eco,die_area_um2,167238
acl_top_eco,excepted_endpoints,420
acl_top_eco,exceptions,14
acl_top_eco,hold_slack_ns,0.015015
acl_top_eco,max_delays_ns,0.909
acl_top_eco,period_ns,0.909
acl_top_eco,power_mw,189.668
acl_top_eco,setup_slack_ns,0.010778
acl_top_eco,synth_cells,12006
acl_top_eco,timed_endpoints,27920
acl_top_eco,wire_length_um,613840
