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
