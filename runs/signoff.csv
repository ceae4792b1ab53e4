name,figure,value
lcs,bench_cycles_per_aline,64
lcs,bench_frame_latency_cycles,798
lcs,cell_area_um2,932192
lcs,core_area_um2,5.41811e+06
lcs,die_area_um2,5.46071e+06
lcs,die_aspect,1.64423
lcs,excepted_endpoints,2516
lcs,exceptions,17
lcs,hold_slack_ns,0.100598
lcs,max_delays_ns,9.259
lcs,period_ns,9.259
lcs,power_mw,128.848
lcs,setup_slack_ns,0.232277
lcs,synth_cells,59699
lcs,timed_endpoints,98672
lcs,wire_length_um,4.41411e+06
lcs_eco1,bench_cycles_per_aline,64
lcs_eco1,bench_frame_latency_cycles,798
lcs_eco1,cell_area_um2,932903
lcs_eco1,core_area_um2,5.41811e+06
lcs_eco1,die_area_um2,5.46071e+06
lcs_eco1,die_aspect,1.64423
lcs_eco1,eco_cells,118
lcs_eco1,excepted_endpoints,2516
lcs_eco1,exceptions,17
lcs_eco1,hold_slack_ns,0.100584
lcs_eco1,max_delays_ns,9.259
lcs_eco1,period_ns,9.259
lcs_eco1,power_mw,128.99
lcs_eco1,setup_slack_ns,0.232278
lcs_eco1,synth_cells,59742
lcs_eco1,timed_endpoints,98672
lcs_eco1,wire_length_um,4.41971e+06
lcs_eco2,bench_cycles_per_aline,64
lcs_eco2,bench_frame_latency_cycles,798
lcs_eco2,cell_area_um2,933828
lcs_eco2,core_area_um2,5.41811e+06
lcs_eco2,die_area_um2,5.46071e+06
lcs_eco2,die_aspect,1.64423
lcs_eco2,eco_cells,78
lcs_eco2,excepted_endpoints,2548
lcs_eco2,exceptions,17
lcs_eco2,hold_slack_ns,0.10085
lcs_eco2,max_delays_ns,9.259
lcs_eco2,period_ns,9.259
lcs_eco2,power_mw,129.112
lcs_eco2,setup_slack_ns,0.230817
lcs_eco2,synth_cells,59687
lcs_eco2,timed_endpoints,98784
lcs_eco2,wire_length_um,4.43084e+06
