name,figure,value
lcs,bench_cycles_per_aline,64
lcs,bench_frame_latency_cycles,798
lcs,cell_area_um2,936165
lcs,core_area_um2,5.41811e+06
lcs,die_area_um2,5.46071e+06
lcs,die_aspect,1.64423
lcs,excepted_endpoints,2516
lcs,exceptions,18
lcs,hold_slack_ns,0.12789
lcs,max_delays_ns,9.259
lcs,period_ns,9.259
lcs,power_mw,210.567
lcs,setup_slack_ns,0.098389
lcs,synth_cells,59454
lcs,timed_endpoints,80516
lcs,wire_length_um,4.24662e+06
lcs_eco1,bench_cycles_per_aline,64
lcs_eco1,bench_frame_latency_cycles,798
lcs_eco1,cell_area_um2,936846
lcs_eco1,core_area_um2,5.41811e+06
lcs_eco1,die_area_um2,5.46071e+06
lcs_eco1,die_aspect,1.64423
lcs_eco1,eco_cells,133
lcs_eco1,excepted_endpoints,2516
lcs_eco1,exceptions,18
lcs_eco1,hold_slack_ns,0.12772
lcs_eco1,max_delays_ns,9.259
lcs_eco1,period_ns,9.259
lcs_eco1,power_mw,210.697
lcs_eco1,setup_slack_ns,0.097074
lcs_eco1,synth_cells,59441
lcs_eco1,timed_endpoints,80516
lcs_eco1,wire_length_um,4.2505e+06
lcs_eco2,bench_cycles_per_aline,64
lcs_eco2,bench_frame_latency_cycles,798
lcs_eco2,cell_area_um2,937877
lcs_eco2,core_area_um2,5.41811e+06
lcs_eco2,die_area_um2,5.46071e+06
lcs_eco2,die_aspect,1.64423
lcs_eco2,eco_cells,97
lcs_eco2,excepted_endpoints,2548
lcs_eco2,exceptions,18
lcs_eco2,hold_slack_ns,0.127448
lcs_eco2,max_delays_ns,9.259
lcs_eco2,period_ns,9.259
lcs_eco2,power_mw,210.819
lcs_eco2,setup_slack_ns,0.096388
lcs_eco2,synth_cells,59538
lcs_eco2,timed_endpoints,80612
lcs_eco2,wire_length_um,4.26325e+06
