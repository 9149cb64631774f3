name,figure,value
mrn_node,bench_branch_writes_per_kcycle,4000
mrn_node,bench_cycles,5097
mrn_node,bench_input_flits_per_kcycle,4000
mrn_node,cell_area_um2,3880.15
mrn_node,core_area_um2,98564.6
mrn_node,die_area_um2,99246.2
mrn_node,excepted_endpoints,324
mrn_node,exceptions,10
mrn_node,hold_slack_ns,0.002953
mrn_node,max_delays_ns,15.943
mrn_node,period_ns,0.943
mrn_node,power_mw,181.765
mrn_node,setup_slack_ns,0.027975
mrn_node,synth_cells,10263
mrn_node,timed_endpoints,39282
mrn_node,wire_length_um,926352
mrn_node_1150,bench_branch_writes_per_kcycle,4000
mrn_node_1150,bench_cycles,5124
mrn_node_1150,bench_input_flits_per_kcycle,4000
mrn_node_1150,cell_area_um2,4024.58
mrn_node_1150,core_area_um2,98564.6
mrn_node_1150,die_area_um2,99246.2
mrn_node_1150,excepted_endpoints,324
mrn_node_1150,exceptions,10
mrn_node_1150,hold_slack_ns,0.013936
mrn_node_1150,max_delays_ns,15.869
mrn_node_1150,period_ns,0.869
mrn_node_1150,power_mw,194.589
mrn_node_1150,setup_slack_ns,0.023185
mrn_node_1150,synth_cells,10266
mrn_node_1150,timed_endpoints,39282
mrn_node_1150,wire_length_um,929176
mrn_node_revb,bench_branch_writes_per_kcycle,4000
mrn_node_revb,bench_cycles,5097
mrn_node_revb,bench_input_flits_per_kcycle,4000
mrn_node_revb,cell_area_um2,3855.16
mrn_node_revb,core_area_um2,92484.9
mrn_node_revb,die_area_um2,93147.3
mrn_node_revb,excepted_endpoints,324
mrn_node_revb,exceptions,10
mrn_node_revb,hold_slack_ns,0.004142
mrn_node_revb,max_delays_ns,15.943
mrn_node_revb,period_ns,0.943
mrn_node_revb,power_mw,181.45
mrn_node_revb,setup_slack_ns,0.03329
mrn_node_revb,synth_cells,10263
mrn_node_revb,timed_endpoints,39282
mrn_node_revb,wire_length_um,933619
mrn_node_revb_id,bench_branch_writes_per_kcycle,4000
mrn_node_revb_id,bench_cycles,5097
mrn_node_revb_id,bench_input_flits_per_kcycle,4000
mrn_node_revb_id,cell_area_um2,3855.24
mrn_node_revb_id,core_area_um2,92484.9
mrn_node_revb_id,die_area_um2,93147.3
mrn_node_revb_id,excepted_endpoints,324
mrn_node_revb_id,exceptions,10
mrn_node_revb_id,hold_slack_ns,0.004142
mrn_node_revb_id,max_delays_ns,15.943
mrn_node_revb_id,period_ns,0.943
mrn_node_revb_id,power_mw,181.45
mrn_node_revb_id,setup_slack_ns,0.03329
mrn_node_revb_id,synth_cells,10261
mrn_node_revb_id,timed_endpoints,39282
mrn_node_revb_id,wire_length_um,933619
mrn_switch,bench_branch_writes_per_kcycle,4000
mrn_switch,bench_cycles,5097
mrn_switch,bench_input_flits_per_kcycle,4000
mrn_switch,cell_area_um2,2485.38
mrn_switch,core_area_um2,7132.77
mrn_switch,die_area_um2,7328.26
mrn_switch,excepted_endpoints,0
mrn_switch,exceptions,2
mrn_switch,hold_slack_ns,0.01591
mrn_switch,period_ns,0.943
mrn_switch,power_mw,17.6266
mrn_switch,setup_slack_ns,0.025832
mrn_switch,synth_cells,11234
mrn_switch,timed_endpoints,15516
mrn_switch,wire_length_um,363157
mrn_switch-backpressure,bench_branch_writes_per_kcycle,4000
mrn_switch-backpressure,bench_cycles,4797
mrn_switch-backpressure,bench_input_flits_per_kcycle,4000
mrn_switch-backpressure,cell_area_um2,2485.38
mrn_switch-backpressure,core_area_um2,7132.77
mrn_switch-backpressure,die_area_um2,7328.26
mrn_switch-backpressure,excepted_endpoints,0
mrn_switch-backpressure,exceptions,2
mrn_switch-backpressure,hold_slack_ns,0.01591
mrn_switch-backpressure,period_ns,0.943
mrn_switch-backpressure,power_mw,12.8816
mrn_switch-backpressure,setup_slack_ns,0.025832
mrn_switch-backpressure,synth_cells,11234
mrn_switch-backpressure,timed_endpoints,15516
mrn_switch-backpressure,wire_length_um,363157
mrn_switch_1150,bench_branch_writes_per_kcycle,4000
mrn_switch_1150,bench_cycles,5124
mrn_switch_1150,bench_input_flits_per_kcycle,4000
mrn_switch_1150,cell_area_um2,2493.53
mrn_switch_1150,core_area_um2,7132.77
mrn_switch_1150,die_area_um2,7328.26
mrn_switch_1150,excepted_endpoints,0
mrn_switch_1150,exceptions,2
mrn_switch_1150,hold_slack_ns,0.008839
mrn_switch_1150,period_ns,0.869
mrn_switch_1150,power_mw,19.1549
mrn_switch_1150,setup_slack_ns,0.01953
mrn_switch_1150,synth_cells,11217
mrn_switch_1150,timed_endpoints,15516
mrn_switch_1150,wire_length_um,367397
mrn_switch_1150-backpressure,bench_branch_writes_per_kcycle,4000
mrn_switch_1150-backpressure,bench_cycles,4824
mrn_switch_1150-backpressure,bench_input_flits_per_kcycle,4000
mrn_switch_1150-backpressure,cell_area_um2,2493.53
mrn_switch_1150-backpressure,core_area_um2,7132.77
mrn_switch_1150-backpressure,die_area_um2,7328.26
mrn_switch_1150-backpressure,excepted_endpoints,0
mrn_switch_1150-backpressure,exceptions,2
mrn_switch_1150-backpressure,hold_slack_ns,0.008839
mrn_switch_1150-backpressure,period_ns,0.869
mrn_switch_1150-backpressure,power_mw,14.0718
mrn_switch_1150-backpressure,setup_slack_ns,0.01953
mrn_switch_1150-backpressure,synth_cells,11217
mrn_switch_1150-backpressure,timed_endpoints,15516
mrn_switch_1150-backpressure,wire_length_um,367397
mrn_switch_revb,bench_branch_writes_per_kcycle,4000
mrn_switch_revb,bench_cycles,5097
mrn_switch_revb,bench_input_flits_per_kcycle,4000
mrn_switch_revb,cell_area_um2,2484.02
mrn_switch_revb,core_area_um2,6544.9
mrn_switch_revb,die_area_um2,6735.14
mrn_switch_revb,excepted_endpoints,0
mrn_switch_revb,exceptions,2
mrn_switch_revb,hold_slack_ns,0.011658
mrn_switch_revb,period_ns,0.943
mrn_switch_revb,power_mw,17.3512
mrn_switch_revb,setup_slack_ns,0.045207
mrn_switch_revb,synth_cells,11234
mrn_switch_revb,timed_endpoints,15516
mrn_switch_revb,wire_length_um,351406
mrn_switch_revb-backpressure,bench_branch_writes_per_kcycle,4000
mrn_switch_revb-backpressure,bench_cycles,4797
mrn_switch_revb-backpressure,bench_input_flits_per_kcycle,4000
mrn_switch_revb-backpressure,cell_area_um2,2484.02
mrn_switch_revb-backpressure,core_area_um2,6544.9
mrn_switch_revb-backpressure,die_area_um2,6735.14
mrn_switch_revb-backpressure,excepted_endpoints,0
mrn_switch_revb-backpressure,exceptions,2
mrn_switch_revb-backpressure,hold_slack_ns,0.011658
mrn_switch_revb-backpressure,period_ns,0.943
mrn_switch_revb-backpressure,power_mw,12.6375
mrn_switch_revb-backpressure,setup_slack_ns,0.045207
mrn_switch_revb-backpressure,synth_cells,11234
mrn_switch_revb-backpressure,timed_endpoints,15516
mrn_switch_revb-backpressure,wire_length_um,351406
mrn_tile,bench_branch_writes_per_kcycle,4000
mrn_tile,bench_cycles,5097
mrn_tile,bench_input_flits_per_kcycle,4000
mrn_tile,cell_area_um2,4669.26
mrn_tile,core_area_um2,11326.4
mrn_tile,die_area_um2,11558
mrn_tile,excepted_endpoints,0
mrn_tile,exceptions,2
mrn_tile,hold_slack_ns,0.008484
mrn_tile,period_ns,0.943
mrn_tile,power_mw,33.9791
mrn_tile,setup_slack_ns,0.046359
mrn_tile,synth_cells,18032
mrn_tile,timed_endpoints,38644
mrn_tile,wire_length_um,348213
mrn_tile-backpressure,bench_branch_writes_per_kcycle,4000
mrn_tile-backpressure,bench_cycles,4797
mrn_tile-backpressure,bench_input_flits_per_kcycle,4000
mrn_tile-backpressure,cell_area_um2,4669.26
mrn_tile-backpressure,core_area_um2,11326.4
mrn_tile-backpressure,die_area_um2,11558
mrn_tile-backpressure,excepted_endpoints,0
mrn_tile-backpressure,exceptions,2
mrn_tile-backpressure,hold_slack_ns,0.008484
mrn_tile-backpressure,period_ns,0.943
mrn_tile-backpressure,power_mw,47.264
mrn_tile-backpressure,setup_slack_ns,0.046359
mrn_tile-backpressure,synth_cells,18032
mrn_tile-backpressure,timed_endpoints,38644
mrn_tile-backpressure,wire_length_um,348213
mrn_tile_1150,bench_branch_writes_per_kcycle,4000
mrn_tile_1150,bench_cycles,5124
mrn_tile_1150,bench_input_flits_per_kcycle,4000
mrn_tile_1150,cell_area_um2,4774.98
mrn_tile_1150,core_area_um2,11326.4
mrn_tile_1150,die_area_um2,11558
mrn_tile_1150,excepted_endpoints,0
mrn_tile_1150,exceptions,2
mrn_tile_1150,hold_slack_ns,0.009595
mrn_tile_1150,period_ns,0.869
mrn_tile_1150,power_mw,36.022
mrn_tile_1150,setup_slack_ns,0.002381
mrn_tile_1150,synth_cells,18060
mrn_tile_1150,timed_endpoints,38644
mrn_tile_1150,wire_length_um,350861
mrn_tile_1150-backpressure,bench_branch_writes_per_kcycle,4000
mrn_tile_1150-backpressure,bench_cycles,4824
mrn_tile_1150-backpressure,bench_input_flits_per_kcycle,4000
mrn_tile_1150-backpressure,cell_area_um2,4774.98
mrn_tile_1150-backpressure,core_area_um2,11326.4
mrn_tile_1150-backpressure,die_area_um2,11558
mrn_tile_1150-backpressure,excepted_endpoints,0
mrn_tile_1150-backpressure,exceptions,2
mrn_tile_1150-backpressure,hold_slack_ns,0.009595
mrn_tile_1150-backpressure,period_ns,0.869
mrn_tile_1150-backpressure,power_mw,50.1196
mrn_tile_1150-backpressure,setup_slack_ns,0.002381
mrn_tile_1150-backpressure,synth_cells,18060
mrn_tile_1150-backpressure,timed_endpoints,38644
mrn_tile_1150-backpressure,wire_length_um,350861
