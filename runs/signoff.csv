name,figure,value
rsmp,bench_latency_cycles,12
rsmp,bench_throughput_gsps,2.2119
rsmp,cell_area_um2,10029.3
rsmp,core_area_um2,19554
rsmp,die_area_um2,20211.9
rsmp,die_aspect_ratio,2.2
rsmp,excepted_endpoints,310
rsmp,exceptions,9
rsmp,hold_slack_ns,0.006677
rsmp,latency_spread_cycles,0
rsmp,max_delays_ns,0.90422
rsmp,period_ns,0.90422
rsmp,power_mw,106.628
rsmp,setup_slack_ns,0.034501
rsmp,synth_cells,51292
rsmp,timed_endpoints,48051
rsmp,wire_length_um,370809
rsmp8,bench_latency_cycles,12
rsmp8,bench_throughput_gsps,2.2119
rsmp8,cell_area_um2,9357.91
rsmp8,core_area_um2,18017.4
rsmp8,die_area_um2,18649.1
rsmp8,die_aspect_ratio,2.2
rsmp8,excepted_endpoints,310
rsmp8,exceptions,9
rsmp8,hold_slack_ns,0.006017
rsmp8,latency_spread_cycles,0
rsmp8,max_delays_ns,0.90422
rsmp8,period_ns,0.90422
rsmp8,power_mw,96.2984
rsmp8,setup_slack_ns,0.035577
rsmp8,synth_cells,47749
rsmp8,timed_endpoints,45221
rsmp8,wire_length_um,347915
rsmp8_pair,cell_area_um2,0
rsmp8_pair,core_area_um2,37298.3
rsmp8_pair,die_area_um2,37298.3
rsmp8_pair,die_aspect_ratio,1.1
rsmp8_pair,excepted_endpoints,4
rsmp8_pair,exceptions,5
rsmp8_pair,hold_slack_ns,0.014091
rsmp8_pair,max_delays_ns,0.90422
rsmp8_pair,period_ns,0.90422
rsmp8_pair,power_mw,192.597
rsmp8_pair,setup_slack_ns,0.107255
rsmp8_pair,synth_cells,0
rsmp8_pair,timed_endpoints,1352
rsmp8_pair,wire_length_um,7.056
rsmp_eco,bench_latency_cycles,12
rsmp_eco,bench_throughput_gsps,2.2119
rsmp_eco,cell_area_um2,10083.6
rsmp_eco,core_area_um2,19554
rsmp_eco,die_area_um2,20211.9
rsmp_eco,die_aspect_ratio,2.2
rsmp_eco,excepted_endpoints,310
rsmp_eco,exceptions,9
rsmp_eco,hold_slack_ns,0.006973
rsmp_eco,latency_spread_cycles,0
rsmp_eco,max_delays_ns,0.90422
rsmp_eco,period_ns,0.90422
rsmp_eco,power_mw,106.738
rsmp_eco,setup_slack_ns,0.034254
rsmp_eco,synth_cells,51871
rsmp_eco,timed_endpoints,48187
rsmp_eco,wire_length_um,387015
rsmp_fast,bench_latency_cycles,12
rsmp_fast,bench_throughput_gsps,2.4576
rsmp_fast,cell_area_um2,9916.72
rsmp_fast,core_area_um2,19554
rsmp_fast,die_area_um2,20211.9
rsmp_fast,die_aspect_ratio,2.2
rsmp_fast,excepted_endpoints,310
rsmp_fast,exceptions,9
rsmp_fast,hold_slack_ns,0.006115
rsmp_fast,latency_spread_cycles,0
rsmp_fast,max_delays_ns,0.8138
rsmp_fast,period_ns,0.8138
rsmp_fast,power_mw,118.121
rsmp_fast,setup_slack_ns,0.025133
rsmp_fast,synth_cells,51948
rsmp_fast,timed_endpoints,48187
rsmp_fast,wire_length_um,392327
rsmp_fast_pair,cell_area_um2,0
rsmp_fast_pair,core_area_um2,40423.8
rsmp_fast_pair,die_area_um2,40423.8
rsmp_fast_pair,die_aspect_ratio,1.1
rsmp_fast_pair,excepted_endpoints,4
rsmp_fast_pair,exceptions,5
rsmp_fast_pair,hold_slack_ns,0.013692
rsmp_fast_pair,max_delays_ns,0.8138
rsmp_fast_pair,period_ns,0.8138
rsmp_fast_pair,power_mw,236.242
rsmp_fast_pair,setup_slack_ns,0.057103
rsmp_fast_pair,synth_cells,0
rsmp_fast_pair,timed_endpoints,1352
rsmp_fast_pair,wire_length_um,7.056
rsmp_lp,bench_latency_cycles,12
rsmp_lp,bench_throughput_gsps,2.2119
rsmp_lp,cell_area_um2,10035.4
rsmp_lp,core_area_um2,19554
rsmp_lp,die_area_um2,20211.9
rsmp_lp,die_aspect_ratio,2.2
rsmp_lp,excepted_endpoints,310
rsmp_lp,exceptions,9
rsmp_lp,hold_slack_ns,0.006376
rsmp_lp,latency_spread_cycles,0
rsmp_lp,max_delays_ns,0.90422
rsmp_lp,period_ns,0.90422
rsmp_lp,power_mw,87.6648
rsmp_lp,setup_slack_ns,0.041336
rsmp_lp,synth_cells,51483
rsmp_lp,timed_endpoints,48223
rsmp_lp,wire_length_um,382133
rsmp_lp_pair,cell_area_um2,0
rsmp_lp_pair,core_area_um2,40423.8
rsmp_lp_pair,die_area_um2,40423.8
rsmp_lp_pair,die_aspect_ratio,1.1
rsmp_lp_pair,excepted_endpoints,4
rsmp_lp_pair,exceptions,5
rsmp_lp_pair,hold_slack_ns,0.012281
rsmp_lp_pair,max_delays_ns,0.90422
rsmp_lp_pair,period_ns,0.90422
rsmp_lp_pair,power_mw,175.33
rsmp_lp_pair,setup_slack_ns,0.123005
rsmp_lp_pair,synth_cells,0
rsmp_lp_pair,timed_endpoints,1352
rsmp_lp_pair,wire_length_um,7.056
rsmp_metal,bench_latency_cycles,12
rsmp_metal,bench_throughput_gsps,2.2119
rsmp_metal,cell_area_um2,10083.6
rsmp_metal,core_area_um2,19554
rsmp_metal,die_area_um2,20211.9
rsmp_metal,die_aspect_ratio,2.2
rsmp_metal,excepted_endpoints,310
rsmp_metal,exceptions,9
rsmp_metal,hold_slack_ns,0.006973
rsmp_metal,latency_spread_cycles,0
rsmp_metal,max_delays_ns,0.90422
rsmp_metal,period_ns,0.90422
rsmp_metal,power_mw,106.74
rsmp_metal,setup_slack_ns,0.034266
rsmp_metal,synth_cells,51578
rsmp_metal,timed_endpoints,48187
rsmp_metal,wire_length_um,387132
rsmp_pair,cell_area_um2,0
rsmp_pair,core_area_um2,40423.8
rsmp_pair,die_area_um2,40423.8
rsmp_pair,die_aspect_ratio,1.1
rsmp_pair,excepted_endpoints,4
rsmp_pair,exceptions,5
rsmp_pair,hold_slack_ns,0.014363
rsmp_pair,max_delays_ns,0.90422
rsmp_pair,period_ns,0.90422
rsmp_pair,power_mw,213.48
rsmp_pair,setup_slack_ns,0.12883
rsmp_pair,synth_cells,0
rsmp_pair,timed_endpoints,1352
rsmp_pair,wire_length_um,7.056
