name,figure,value
pantin_cgp,bench_latency_cycles,72
pantin_cgp,bench_line_cycles,2048
pantin_cgp,bench_traffic_from_ns,514691
pantin_cgp,bench_traffic_to_ns,788855
pantin_cgp,cell_area_um2,1.48555e+06
pantin_cgp,core_area_um2,3.56426e+06
pantin_cgp,die_area_um2,3.64692e+06
pantin_cgp,excepted_endpoints,284
pantin_cgp,exceptions,12
pantin_cgp,hold_slack_ns,0.076097
pantin_cgp,max_delays_ns,8.333
pantin_cgp,period_ns,8.333
pantin_cgp,power_mw,23.4402
pantin_cgp,setup_slack_ns,0.63643
pantin_cgp,synth_cells,74174
pantin_cgp,timed_endpoints,62122
pantin_cgp,wire_length_um,4.34509e+06
pantin_cgp_140,bench_latency_cycles,91
pantin_cgp_140,bench_line_cycles,2048
pantin_cgp_140,bench_traffic_from_ns,514388
pantin_cgp_140,bench_traffic_to_ns,749603
pantin_cgp_140,cell_area_um2,1.60681e+06
pantin_cgp_140,core_area_um2,3.56426e+06
pantin_cgp_140,die_area_um2,3.64692e+06
pantin_cgp_140,excepted_endpoints,340
pantin_cgp_140,exceptions,12
pantin_cgp_140,hold_slack_ns,0.085127
pantin_cgp_140,max_delays_ns,7.142
pantin_cgp_140,period_ns,7.142
pantin_cgp_140,power_mw,22.6618
pantin_cgp_140,setup_slack_ns,0.113674
pantin_cgp_140,synth_cells,78639
pantin_cgp_140,timed_endpoints,66483
pantin_cgp_140,wire_length_um,4.6702e+06
pantin_cgp_wear,bench_latency_cycles,90
pantin_cgp_wear,bench_line_cycles,2048
pantin_cgp_wear,bench_traffic_from_ns,514691
pantin_cgp_wear,bench_traffic_to_ns,788855
pantin_cgp_wear,cell_area_um2,1.59449e+06
pantin_cgp_wear,core_area_um2,3.56426e+06
pantin_cgp_wear,die_area_um2,3.64692e+06
pantin_cgp_wear,excepted_endpoints,284
pantin_cgp_wear,exceptions,12
pantin_cgp_wear,hold_slack_ns,0.09414
pantin_cgp_wear,max_delays_ns,8.333
pantin_cgp_wear,period_ns,8.333
pantin_cgp_wear,power_mw,29.0276
pantin_cgp_wear,setup_slack_ns,0.426082
pantin_cgp_wear,synth_cells,77037
pantin_cgp_wear,timed_endpoints,65563
pantin_cgp_wear,wire_length_um,4.51756e+06
pantin_cgp_wear_eco1,bench_latency_cycles,90
pantin_cgp_wear_eco1,bench_line_cycles,2048
pantin_cgp_wear_eco1,bench_traffic_from_ns,514691
pantin_cgp_wear_eco1,bench_traffic_to_ns,788855
pantin_cgp_wear_eco1,cell_area_um2,1.59449e+06
pantin_cgp_wear_eco1,core_area_um2,3.56426e+06
pantin_cgp_wear_eco1,die_area_um2,3.64692e+06
pantin_cgp_wear_eco1,excepted_endpoints,284
pantin_cgp_wear_eco1,exceptions,12
pantin_cgp_wear_eco1,hold_slack_ns,0.093788
pantin_cgp_wear_eco1,max_delays_ns,8.333
pantin_cgp_wear_eco1,period_ns,8.333
pantin_cgp_wear_eco1,power_mw,29.0381
pantin_cgp_wear_eco1,setup_slack_ns,0.426082
pantin_cgp_wear_eco1,synth_cells,76892
pantin_cgp_wear_eco1,timed_endpoints,65648
pantin_cgp_wear_eco1,wire_length_um,4.52409e+06
