name,figure,value
mlp_tile,cell_area_um2,2596.71
mlp_tile,core_area_um2,4159.15
mlp_tile,die_area_um2,4501.37
mlp_tile,excepted_endpoints,0
mlp_tile,exceptions,2
mlp_tile,hold_slack_ns,0.011436
mlp_tile,period_ns,0.889
mlp_tile,power_mw,8.0667
mlp_tile,setup_slack_ns,0.015477
mlp_tile,synth_cells,17882
mlp_tile,timed_endpoints,5050
mlp_tile,wire_length_um,83014.1
