name,figure,value
hessian_tsa,bench_cycles_per_symbol,20.0109
hessian_tsa,bench_lanes,6
hessian_tsa,cell_area_um2,8370.41
hessian_tsa,core_area_um2,64738.1
hessian_tsa,die_area_um2,66135.9
hessian_tsa,excepted_endpoints,1312
hessian_tsa,exceptions,10
hessian_tsa,hold_slack_ns,0.006695
hessian_tsa,mac_slots_per_symbol,120.065
hessian_tsa,max_delays_ns,0.9
hessian_tsa,period_ns,0.91428
hessian_tsa,power_mw,116.947
hessian_tsa,setup_slack_ns,0.022322
hessian_tsa,synth_cells,46404
hessian_tsa,timed_endpoints,46375
hessian_tsa,wire_length_um,441598
