name,figure,value
hessian_tsa,bench_cycles_per_symbol,20.0109
hessian_tsa,bench_lanes,6
hessian_tsa,cell_area_um2,8494.5
hessian_tsa,core_area_um2,64738.1
hessian_tsa,die_area_um2,66135.9
hessian_tsa,excepted_endpoints,1312
hessian_tsa,exceptions,10
hessian_tsa,hold_slack_ns,0.005864
hessian_tsa,mac_slots_per_symbol,120.065
hessian_tsa,max_delays_ns,0.9
hessian_tsa,period_ns,0.91428
hessian_tsa,power_mw,117.424
hessian_tsa,setup_slack_ns,0.036717
hessian_tsa,synth_cells,46404
hessian_tsa,timed_endpoints,46375
hessian_tsa,wire_length_um,442797
hessian_tsa_snr,bench_cycles_per_symbol,20.0109
hessian_tsa_snr,bench_lanes,6
hessian_tsa_snr,cell_area_um2,9040.04
hessian_tsa_snr,core_area_um2,64738.1
hessian_tsa_snr,die_area_um2,66135.9
hessian_tsa_snr,excepted_endpoints,2848
hessian_tsa_snr,exceptions,10
hessian_tsa_snr,hold_slack_ns,0.008486
hessian_tsa_snr,mac_slots_per_symbol,120.065
hessian_tsa_snr,max_delays_ns,0.9
hessian_tsa_snr,period_ns,0.91428
hessian_tsa_snr,power_mw,117.043
hessian_tsa_snr,setup_slack_ns,0.021662
hessian_tsa_snr,synth_cells,49286
hessian_tsa_snr,timed_endpoints,49831
hessian_tsa_snr,wire_length_um,451667
hessian_tsa_snr_150,bench_cycles_per_symbol,20.0326
hessian_tsa_snr_150,bench_lanes,6
hessian_tsa_snr_150,cell_area_um2,9252.75
hessian_tsa_snr_150,core_area_um2,64738.1
hessian_tsa_snr_150,die_area_um2,66135.9
hessian_tsa_snr_150,excepted_endpoints,2848
hessian_tsa_snr_150,exceptions,10
hessian_tsa_snr_150,hold_slack_ns,0.008457
hessian_tsa_snr_150,mac_slots_per_symbol,120.196
hessian_tsa_snr_150,max_delays_ns,0.85
hessian_tsa_snr_150,period_ns,0.85333
hessian_tsa_snr_150,power_mw,123.696
hessian_tsa_snr_150,setup_slack_ns,0.027359
hessian_tsa_snr_150,synth_cells,52181
hessian_tsa_snr_150,timed_endpoints,49835
hessian_tsa_snr_150,wire_length_um,468741
hessian_tsa_snr_compact,bench_cycles_per_symbol,20.0109
hessian_tsa_snr_compact,bench_lanes,6
hessian_tsa_snr_compact,cell_area_um2,9493.2
hessian_tsa_snr_compact,core_area_um2,54890.3
hessian_tsa_snr_compact,die_area_um2,56178
hessian_tsa_snr_compact,excepted_endpoints,2848
hessian_tsa_snr_compact,exceptions,10
hessian_tsa_snr_compact,hold_slack_ns,0.006284
hessian_tsa_snr_compact,mac_slots_per_symbol,120.065
hessian_tsa_snr_compact,max_delays_ns,0.9
hessian_tsa_snr_compact,period_ns,0.91428
hessian_tsa_snr_compact,power_mw,64.0755
hessian_tsa_snr_compact,setup_slack_ns,0.024826
hessian_tsa_snr_compact,synth_cells,51361
hessian_tsa_snr_compact,timed_endpoints,51449
hessian_tsa_snr_compact,wire_length_um,547023
hessian_tsa_snr_compact_peak,bench_cycles_per_symbol,20.0109
hessian_tsa_snr_compact_peak,bench_lanes,6
hessian_tsa_snr_compact_peak,cell_area_um2,9659.67
hessian_tsa_snr_compact_peak,core_area_um2,54890.3
hessian_tsa_snr_compact_peak,die_area_um2,56178
hessian_tsa_snr_compact_peak,excepted_endpoints,3208
hessian_tsa_snr_compact_peak,exceptions,10
hessian_tsa_snr_compact_peak,hold_slack_ns,0.006284
hessian_tsa_snr_compact_peak,mac_slots_per_symbol,120.065
hessian_tsa_snr_compact_peak,max_delays_ns,0.9
hessian_tsa_snr_compact_peak,period_ns,0.91428
hessian_tsa_snr_compact_peak,power_mw,64.3977
hessian_tsa_snr_compact_peak,setup_slack_ns,0.022952
hessian_tsa_snr_compact_peak,synth_cells,52269
hessian_tsa_snr_compact_peak,timed_endpoints,52365
hessian_tsa_snr_compact_peak,wire_length_um,560434
hessian_tsa_snr_eco1,bench_cycles_per_symbol,20.0109
hessian_tsa_snr_eco1,bench_lanes,6
hessian_tsa_snr_eco1,cell_area_um2,9040.04
hessian_tsa_snr_eco1,core_area_um2,64738.1
hessian_tsa_snr_eco1,die_area_um2,66135.9
hessian_tsa_snr_eco1,excepted_endpoints,2848
hessian_tsa_snr_eco1,exceptions,10
hessian_tsa_snr_eco1,hold_slack_ns,0.008486
hessian_tsa_snr_eco1,mac_slots_per_symbol,120.065
hessian_tsa_snr_eco1,max_delays_ns,0.9
hessian_tsa_snr_eco1,period_ns,0.91428
hessian_tsa_snr_eco1,power_mw,117.043
hessian_tsa_snr_eco1,setup_slack_ns,0.021662
hessian_tsa_snr_eco1,synth_cells,49178
hessian_tsa_snr_eco1,timed_endpoints,49835
hessian_tsa_snr_eco1,wire_length_um,451879
hessian_tsa_snr_lp,bench_cycles_per_symbol,20.0109
hessian_tsa_snr_lp,bench_lanes,6
hessian_tsa_snr_lp,cell_area_um2,9049.51
hessian_tsa_snr_lp,core_area_um2,64738.1
hessian_tsa_snr_lp,die_area_um2,66135.9
hessian_tsa_snr_lp,excepted_endpoints,2848
hessian_tsa_snr_lp,exceptions,10
hessian_tsa_snr_lp,hold_slack_ns,0.006388
hessian_tsa_snr_lp,mac_slots_per_symbol,120.065
hessian_tsa_snr_lp,max_delays_ns,0.9
hessian_tsa_snr_lp,period_ns,0.91428
hessian_tsa_snr_lp,power_mw,64.4035
hessian_tsa_snr_lp,setup_slack_ns,0.024146
hessian_tsa_snr_lp,synth_cells,49295
hessian_tsa_snr_lp,timed_endpoints,49871
hessian_tsa_snr_lp,wire_length_um,470245
hessian_tsa_snr_w256,bench_cycles_per_symbol,20.0109
hessian_tsa_snr_w256,bench_lanes,6
hessian_tsa_snr_w256,cell_area_um2,9439.86
hessian_tsa_snr_w256,core_area_um2,64738.1
hessian_tsa_snr_w256,die_area_um2,66135.9
hessian_tsa_snr_w256,excepted_endpoints,2848
hessian_tsa_snr_w256,exceptions,10
hessian_tsa_snr_w256,hold_slack_ns,0.007693
hessian_tsa_snr_w256,mac_slots_per_symbol,120.065
hessian_tsa_snr_w256,max_delays_ns,0.9
hessian_tsa_snr_w256,period_ns,0.91428
hessian_tsa_snr_w256,power_mw,64.17
hessian_tsa_snr_w256,setup_slack_ns,0.030131
hessian_tsa_snr_w256,synth_cells,51361
hessian_tsa_snr_w256,timed_endpoints,51449
hessian_tsa_snr_w256,wire_length_um,547202
