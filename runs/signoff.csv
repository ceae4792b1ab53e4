name,figure,value
lcs,bench_cycles_per_aline,64
lcs,bench_frame_latency_cycles,797
lcs,cell_area_um2,945516
lcs,core_area_um2,5.94539e+06
lcs,die_area_um2,6.00037e+06
lcs,die_aspect,1.60436
lcs,excepted_endpoints,2510
lcs,exceptions,18
lcs,hold_slack_ns,0.109206
lcs,max_delays_ns,9.259
lcs,period_ns,9.259
lcs,power_mw,211.658
lcs,setup_slack_ns,0.296917
lcs,synth_cells,59515
lcs,timed_endpoints,78944
lcs,wire_length_um,4.83006e+06
