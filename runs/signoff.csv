name,figure,value
mrn_node,bench_branch_writes_per_kcycle,4000
mrn_node,bench_cycles,5097
mrn_node,bench_input_flits_per_kcycle,4000
mrn_node,cell_area_um2,4063.56
mrn_node,core_area_um2,98564.6
mrn_node,die_area_um2,99246.2
mrn_node,excepted_endpoints,324
mrn_node,exceptions,10
mrn_node,hold_slack_ns,0.003807
mrn_node,max_delays_ns,15.943
mrn_node,period_ns,0.943
mrn_node,power_mw,393.619
mrn_node,setup_slack_ns,0.003842
mrn_node,synth_cells,10263
mrn_node,timed_endpoints,39282
mrn_node,wire_length_um,930427
mrn_switch,bench_branch_writes_per_kcycle,4000
mrn_switch,bench_cycles,5097
mrn_switch,bench_input_flits_per_kcycle,4000
mrn_switch,cell_area_um2,2570.26
mrn_switch,core_area_um2,7132.77
mrn_switch,die_area_um2,7328.26
mrn_switch,excepted_endpoints,0
mrn_switch,exceptions,2
mrn_switch,hold_slack_ns,0.006437
mrn_switch,period_ns,0.943
mrn_switch,power_mw,17.6694
mrn_switch,setup_slack_ns,0.056976
mrn_switch,synth_cells,11234
mrn_switch,timed_endpoints,15516
mrn_switch,wire_length_um,362138
mrn_tile,bench_branch_writes_per_kcycle,4000
mrn_tile,bench_cycles,5097
mrn_tile,bench_input_flits_per_kcycle,4000
mrn_tile,cell_area_um2,5125.88
mrn_tile,core_area_um2,11326.4
mrn_tile,die_area_um2,11558
mrn_tile,excepted_endpoints,0
mrn_tile,exceptions,2
mrn_tile,hold_slack_ns,0.004491
mrn_tile,period_ns,0.943
mrn_tile,power_mw,86.618
mrn_tile,setup_slack_ns,0.044647
mrn_tile,synth_cells,18005
mrn_tile,timed_endpoints,38600
mrn_tile,wire_length_um,335733
