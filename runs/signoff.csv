name,figure,value
lora_delta,bench_idle_from_ns,3680
lora_delta,bench_idle_to_ns,6181
lora_delta,bench_lanes,8
lora_delta,bench_mac_util_pct,95.2
lora_delta,bench_partial_from_ns,3615
lora_delta,bench_partial_to_ns,11350
lora_delta,bench_tile_cycles,8377
lora_delta,bench_workload_from_ns,3330
lora_delta,bench_workload_to_ns,46300
lora_delta,cell_area_um2,15805.9
lora_delta,core_area_um2,49110
lora_delta,die_area_um2,50635.3
lora_delta,excepted_endpoints,400
lora_delta,exceptions,14
lora_delta,hold_slack_ns,0.002142
lora_delta,max_delays_ns,0.833
lora_delta,period_ns,0.833
lora_delta,power_mw,111.404
lora_delta,setup_slack_ns,0.022662
lora_delta,synth_cells,70689
lora_delta,tile_cycles_at_8_lanes,8377
lora_delta,timed_endpoints,100796
lora_delta,wire_length_um,1.27086e+06
lora_delta_close,bench_idle_from_ns,3680
lora_delta_close,bench_idle_to_ns,6181
lora_delta_close,bench_lanes,8
lora_delta_close,bench_mac_util_pct,95.2
lora_delta_close,bench_partial_from_ns,3615
lora_delta_close,bench_partial_to_ns,11350
lora_delta_close,bench_tile_cycles,8377
lora_delta_close,bench_workload_from_ns,3330
lora_delta_close,bench_workload_to_ns,46300
lora_delta_close,cell_area_um2,15259.5
lora_delta_close,core_area_um2,49110
lora_delta_close,die_area_um2,50635.3
lora_delta_close,excepted_endpoints,400
lora_delta_close,exceptions,14
lora_delta_close,hold_slack_ns,0.002555
lora_delta_close,max_delays_ns,0.833
lora_delta_close,period_ns,0.833
lora_delta_close,power_mw,111.079
lora_delta_close,setup_slack_ns,0.031469
lora_delta_close,synth_cells,70689
lora_delta_close,tile_cycles_at_8_lanes,8377
lora_delta_close,timed_endpoints,100796
lora_delta_close,wire_length_um,1.29981e+06
lora_delta_eco,bench_idle_from_ns,3680
lora_delta_eco,bench_idle_to_ns,6181
lora_delta_eco,bench_lanes,8
lora_delta_eco,bench_mac_util_pct,95.2
lora_delta_eco,bench_partial_from_ns,3615
lora_delta_eco,bench_partial_to_ns,11350
lora_delta_eco,bench_tile_cycles,8377
lora_delta_eco,bench_workload_from_ns,3330
lora_delta_eco,bench_workload_to_ns,46300
lora_delta_eco,cell_area_um2,15805.9
lora_delta_eco,core_area_um2,49110
lora_delta_eco,die_area_um2,50635.3
lora_delta_eco,excepted_endpoints,400
lora_delta_eco,exceptions,14
lora_delta_eco,hold_slack_ns,0.002123
lora_delta_eco,max_delays_ns,0.833
lora_delta_eco,period_ns,0.833
lora_delta_eco,power_mw,111.178
lora_delta_eco,setup_slack_ns,0.022662
lora_delta_eco,synth_cells,70689
lora_delta_eco,tile_cycles_at_8_lanes,8377
lora_delta_eco,timed_endpoints,100796
lora_delta_eco,wire_length_um,1.27086e+06
lora_delta_spare,bench_idle_from_ns,3680
lora_delta_spare,bench_idle_to_ns,6181
lora_delta_spare,bench_lanes,8
lora_delta_spare,bench_mac_util_pct,95.2
lora_delta_spare,bench_partial_from_ns,3615
lora_delta_spare,bench_partial_to_ns,11350
lora_delta_spare,bench_tile_cycles,8377
lora_delta_spare,bench_workload_from_ns,3330
lora_delta_spare,bench_workload_to_ns,46300
lora_delta_spare,cell_area_um2,15486.9
lora_delta_spare,core_area_um2,49110
lora_delta_spare,die_area_um2,50635.3
lora_delta_spare,excepted_endpoints,400
lora_delta_spare,exceptions,14
lora_delta_spare,hold_slack_ns,0.004178
lora_delta_spare,max_delays_ns,0.833
lora_delta_spare,period_ns,0.833
lora_delta_spare,power_mw,109.855
lora_delta_spare,setup_slack_ns,0.017113
lora_delta_spare,synth_cells,71016
lora_delta_spare,tile_cycles_at_8_lanes,8377
lora_delta_spare,timed_endpoints,100796
lora_delta_spare,wire_length_um,1.23369e+06
