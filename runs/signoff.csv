name,figure,value
hessian_tsa,bench_cycles_per_symbol,20.0106
hessian_tsa,bench_lanes,6
hessian_tsa,cell_area_um2,8377.17
hessian_tsa,core_area_um2,64738.1
hessian_tsa,die_area_um2,66135.9
hessian_tsa,excepted_endpoints,1312
hessian_tsa,exceptions,10
hessian_tsa,hold_slack_ns,0.008343
hessian_tsa,mac_slots_per_symbol,120.064
hessian_tsa,max_delays_ns,0.9
hessian_tsa,period_ns,0.91428
hessian_tsa,power_mw,117.311
hessian_tsa,setup_slack_ns,0.023458
hessian_tsa,synth_cells,45669
hessian_tsa,timed_endpoints,46375
hessian_tsa,wire_length_um,442320
hessian_tsa_snr,bench_cycles_per_symbol,20.0106
hessian_tsa_snr,bench_lanes,6
hessian_tsa_snr,cell_area_um2,9046.12
hessian_tsa_snr,core_area_um2,64738.1
hessian_tsa_snr,die_area_um2,66135.9
hessian_tsa_snr,excepted_endpoints,2848
hessian_tsa_snr,exceptions,10
hessian_tsa_snr,hold_slack_ns,0.007637
hessian_tsa_snr,mac_slots_per_symbol,120.064
hessian_tsa_snr,max_delays_ns,0.9
hessian_tsa_snr,period_ns,0.91428
hessian_tsa_snr,power_mw,117.46
hessian_tsa_snr,setup_slack_ns,0.033379
hessian_tsa_snr,synth_cells,49209
hessian_tsa_snr,timed_endpoints,49831
hessian_tsa_snr,wire_length_um,462370
hessian_tsa_snr_150,bench_cycles_per_symbol,20.0326
hessian_tsa_snr_150,bench_lanes,6
hessian_tsa_snr_150,cell_area_um2,9165.31
hessian_tsa_snr_150,core_area_um2,64738.1
hessian_tsa_snr_150,die_area_um2,66135.9
hessian_tsa_snr_150,excepted_endpoints,2848
hessian_tsa_snr_150,exceptions,10
hessian_tsa_snr_150,hold_slack_ns,0.008601
hessian_tsa_snr_150,mac_slots_per_symbol,120.196
hessian_tsa_snr_150,max_delays_ns,0.85
hessian_tsa_snr_150,period_ns,0.85333
hessian_tsa_snr_150,power_mw,123.52
hessian_tsa_snr_150,setup_slack_ns,0.016799
hessian_tsa_snr_150,synth_cells,50719
hessian_tsa_snr_150,timed_endpoints,49835
hessian_tsa_snr_150,wire_length_um,459544
hessian_tsa_snr_compact,bench_cycles_per_symbol,20.0106
hessian_tsa_snr_compact,bench_lanes,6
hessian_tsa_snr_compact,cell_area_um2,9482.99
hessian_tsa_snr_compact,core_area_um2,54890.3
hessian_tsa_snr_compact,die_area_um2,56178
hessian_tsa_snr_compact,excepted_endpoints,2848
hessian_tsa_snr_compact,exceptions,10
hessian_tsa_snr_compact,hold_slack_ns,0.005043
hessian_tsa_snr_compact,mac_slots_per_symbol,120.064
hessian_tsa_snr_compact,max_delays_ns,0.9
hessian_tsa_snr_compact,period_ns,0.91428
hessian_tsa_snr_compact,power_mw,64.6137
hessian_tsa_snr_compact,setup_slack_ns,0.009761
hessian_tsa_snr_compact,synth_cells,51428
hessian_tsa_snr_compact,timed_endpoints,51449
hessian_tsa_snr_compact,wire_length_um,555357
hessian_tsa_snr_compact_peak,bench_cycles_per_symbol,20.0106
hessian_tsa_snr_compact_peak,bench_lanes,6
hessian_tsa_snr_compact_peak,cell_area_um2,9652.09
hessian_tsa_snr_compact_peak,core_area_um2,54890.3
hessian_tsa_snr_compact_peak,die_area_um2,56178
hessian_tsa_snr_compact_peak,excepted_endpoints,3208
hessian_tsa_snr_compact_peak,exceptions,10
hessian_tsa_snr_compact_peak,hold_slack_ns,0.004033
hessian_tsa_snr_compact_peak,mac_slots_per_symbol,120.064
hessian_tsa_snr_compact_peak,max_delays_ns,0.9
hessian_tsa_snr_compact_peak,period_ns,0.91428
hessian_tsa_snr_compact_peak,power_mw,64.9456
hessian_tsa_snr_compact_peak,setup_slack_ns,0.008376
hessian_tsa_snr_compact_peak,synth_cells,52416
hessian_tsa_snr_compact_peak,timed_endpoints,52365
hessian_tsa_snr_compact_peak,wire_length_um,570618
hessian_tsa_snr_eco1,bench_cycles_per_symbol,20.0106
hessian_tsa_snr_eco1,bench_lanes,6
hessian_tsa_snr_eco1,cell_area_um2,9028.56
hessian_tsa_snr_eco1,core_area_um2,64738.1
hessian_tsa_snr_eco1,die_area_um2,66135.9
hessian_tsa_snr_eco1,excepted_endpoints,2848
hessian_tsa_snr_eco1,exceptions,10
hessian_tsa_snr_eco1,hold_slack_ns,0.008046
hessian_tsa_snr_eco1,mac_slots_per_symbol,120.064
hessian_tsa_snr_eco1,max_delays_ns,0.9
hessian_tsa_snr_eco1,period_ns,0.91428
hessian_tsa_snr_eco1,power_mw,117.842
hessian_tsa_snr_eco1,setup_slack_ns,0.025952
hessian_tsa_snr_eco1,synth_cells,49255
hessian_tsa_snr_eco1,timed_endpoints,49835
hessian_tsa_snr_eco1,wire_length_um,458999
hessian_tsa_snr_lp,bench_cycles_per_symbol,20.0106
hessian_tsa_snr_lp,bench_lanes,6
hessian_tsa_snr_lp,cell_area_um2,9058.29
hessian_tsa_snr_lp,core_area_um2,64738.1
hessian_tsa_snr_lp,die_area_um2,66135.9
hessian_tsa_snr_lp,excepted_endpoints,2848
hessian_tsa_snr_lp,exceptions,10
hessian_tsa_snr_lp,hold_slack_ns,0.00809
hessian_tsa_snr_lp,mac_slots_per_symbol,120.064
hessian_tsa_snr_lp,max_delays_ns,0.9
hessian_tsa_snr_lp,period_ns,0.91428
hessian_tsa_snr_lp,power_mw,64.1669
hessian_tsa_snr_lp,setup_slack_ns,0.076319
hessian_tsa_snr_lp,synth_cells,49284
hessian_tsa_snr_lp,timed_endpoints,49871
hessian_tsa_snr_lp,wire_length_um,459960
hessian_tsa_snr_w256,bench_cycles_per_symbol,20.0106
hessian_tsa_snr_w256,bench_lanes,6
hessian_tsa_snr_w256,cell_area_um2,9471.96
hessian_tsa_snr_w256,core_area_um2,64738.1
hessian_tsa_snr_w256,die_area_um2,66135.9
hessian_tsa_snr_w256,excepted_endpoints,2848
hessian_tsa_snr_w256,exceptions,10
hessian_tsa_snr_w256,hold_slack_ns,0.008455
hessian_tsa_snr_w256,mac_slots_per_symbol,120.064
hessian_tsa_snr_w256,max_delays_ns,0.9
hessian_tsa_snr_w256,period_ns,0.91428
hessian_tsa_snr_w256,power_mw,64.0222
hessian_tsa_snr_w256,setup_slack_ns,0.045499
hessian_tsa_snr_w256,synth_cells,51428
hessian_tsa_snr_w256,timed_endpoints,51449
hessian_tsa_snr_w256,wire_length_um,526934
