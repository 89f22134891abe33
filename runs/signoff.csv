name,figure,value
mlp_tile,cell_area_um2,2595.41
mlp_tile,core_area_um2,4159.15
mlp_tile,die_area_um2,4501.37
mlp_tile,excepted_endpoints,0
mlp_tile,exceptions,2
mlp_tile,hold_slack_ns,0.010715
mlp_tile,period_ns,0.889
mlp_tile,power_mw,7.94739
mlp_tile,setup_slack_ns,0.01281
mlp_tile,synth_cells,17882
mlp_tile,timed_endpoints,5050
mlp_tile,wire_length_um,82816.8
mlp_top,bench_address_to_accumulator_cycles,10
mlp_top,bench_cycles,1045
mlp_top,bench_macs_per_cycle,96
mlp_top,bench_workload_end_ns,2081
mlp_top,bench_workload_start_ns,1147
mlp_top,cell_area_um2,4760.3
mlp_top,core_area_um2,83456.4
mlp_top,die_area_um2,86237.8
mlp_top,excepted_endpoints,3712
mlp_top,exceptions,8
mlp_top,hold_slack_ns,0.010188
mlp_top,max_delays_ns,12.667
mlp_top,multicycles,5
mlp_top,period_ns,0.889
mlp_top,power_mw,133.571
mlp_top,setup_slack_ns,0.010028
mlp_top,synth_cells,18831
mlp_top,timed_endpoints,30584
mlp_top,wire_length_um,580611
