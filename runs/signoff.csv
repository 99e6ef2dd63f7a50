name,figure,value
rpn_head,bench_map_cycles,63580
rpn_head,bench_pointwise_macs,16
rpn_head,cell_area_um2,8863.08
rpn_head,core_area_um2,60822.4
rpn_head,die_area_um2,63015.7
rpn_head,excepted_endpoints,218
rpn_head,exceptions,7
rpn_head,hold_slack_ns,0.003801
rpn_head,map_cycles_over_plan,0
rpn_head,max_delays_ns,10.943
rpn_head,period_ns,0.943
rpn_head,power_mw,130.3
rpn_head,setup_slack_ns,0.023165
rpn_head,synth_cells,59676
rpn_head,timed_endpoints,40774
rpn_head,wire_length_um,505472
rpn_head_compact,bench_map_cycles,63580
rpn_head_compact,bench_pointwise_macs,16
rpn_head_compact,cell_area_um2,8936.01
rpn_head_compact,core_area_um2,53766.5
rpn_head_compact,die_area_um2,55788.5
rpn_head_compact,excepted_endpoints,218
rpn_head_compact,exceptions,7
rpn_head_compact,hold_slack_ns,0.003319
rpn_head_compact,map_cycles_over_plan,0
rpn_head_compact,max_delays_ns,10.943
rpn_head_compact,period_ns,0.943
rpn_head_compact,power_mw,130.905
rpn_head_compact,setup_slack_ns,0.013104
rpn_head_compact,synth_cells,59961
rpn_head_compact,timed_endpoints,40774
rpn_head_compact,wire_length_um,507519
rpn_head_compact_eco2,bench_map_cycles,63580
rpn_head_compact_eco2,bench_pointwise_macs,16
rpn_head_compact_eco2,cell_area_um2,8936.01
rpn_head_compact_eco2,core_area_um2,53766.5
rpn_head_compact_eco2,die_area_um2,55788.5
rpn_head_compact_eco2,excepted_endpoints,218
rpn_head_compact_eco2,exceptions,7
rpn_head_compact_eco2,hold_slack_ns,0.003319
rpn_head_compact_eco2,map_cycles_over_plan,0
rpn_head_compact_eco2,max_delays_ns,10.943
rpn_head_compact_eco2,period_ns,0.943
rpn_head_compact_eco2,power_mw,130.905
rpn_head_compact_eco2,setup_slack_ns,0.013138
rpn_head_compact_eco2,synth_cells,60073
rpn_head_compact_eco2,timed_endpoints,40774
rpn_head_compact_eco2,wire_length_um,507518
rpn_head_eco1,bench_map_cycles,63580
rpn_head_eco1,bench_pointwise_macs,16
rpn_head_eco1,cell_area_um2,8863.81
rpn_head_eco1,core_area_um2,60822.4
rpn_head_eco1,die_area_um2,63015.7
rpn_head_eco1,excepted_endpoints,218
rpn_head_eco1,exceptions,7
rpn_head_eco1,hold_slack_ns,0.002837
rpn_head_eco1,map_cycles_over_plan,0
rpn_head_eco1,max_delays_ns,10.943
rpn_head_eco1,period_ns,0.943
rpn_head_eco1,power_mw,130.344
rpn_head_eco1,setup_slack_ns,0.022741
rpn_head_eco1,synth_cells,59961
rpn_head_eco1,timed_endpoints,40774
rpn_head_eco1,wire_length_um,505611
rpn_head_eco2,bench_map_cycles,63580
rpn_head_eco2,bench_pointwise_macs,16
rpn_head_eco2,cell_area_um2,8863.81
rpn_head_eco2,core_area_um2,60822.4
rpn_head_eco2,die_area_um2,63015.7
rpn_head_eco2,excepted_endpoints,218
rpn_head_eco2,exceptions,7
rpn_head_eco2,hold_slack_ns,0.002837
rpn_head_eco2,map_cycles_over_plan,0
rpn_head_eco2,max_delays_ns,10.943
rpn_head_eco2,period_ns,0.943
rpn_head_eco2,power_mw,130.344
rpn_head_eco2,setup_slack_ns,0.022741
rpn_head_eco2,synth_cells,60073
rpn_head_eco2,timed_endpoints,40774
rpn_head_eco2,wire_length_um,505606
