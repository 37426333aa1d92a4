name,figure,value
eis_a,bench_latency_long_cycles,7051
eis_a,bench_latency_long_entries,544
eis_a,bench_latency_short_cycles,2971
eis_a,bench_latency_short_entries,136
eis_a,bench_pixels_per_clock,1
eis_a,cell_area_um2,11453.6
eis_a,core_area_um2,60215
eis_a,correction_latency_4k_cycles,31611
eis_a,die_area_um2,62397.6
eis_a,excepted_endpoints,1728
eis_a,exceptions,16
eis_a,hold_slack_ns,0.00242
eis_a,max_delays_ns,0.842
eis_a,period_ns,0.842
eis_a,power_mw,162.51
eis_a,setup_slack_ns,0.005352
eis_a,synth_cells,76544
eis_a,timed_endpoints,47086
eis_a,wire_length_um,678581
eis_b,bench_latency_long_cycles,7051
eis_b,bench_latency_long_entries,544
eis_b,bench_latency_short_cycles,2971
eis_b,bench_latency_short_entries,136
eis_b,bench_pixels_per_clock,1
eis_b,cell_area_um2,11623.6
eis_b,core_area_um2,53722.8
eis_b,correction_latency_4k_cycles,31611
eis_b,die_area_um2,55812.1
eis_b,excepted_endpoints,1728
eis_b,exceptions,16
eis_b,hold_slack_ns,0.002599
eis_b,max_delays_ns,0.842
eis_b,period_ns,0.842
eis_b,power_mw,164.889
eis_b,setup_slack_ns,0.007583
eis_b,synth_cells,76544
eis_b,timed_endpoints,47094
eis_b,wire_length_um,720216
