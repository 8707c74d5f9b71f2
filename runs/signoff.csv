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
