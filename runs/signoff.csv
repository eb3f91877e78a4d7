name,figure,value
bce_tile,bench_block_interval_cycles,32
bce_tile,bench_cycles,13067
bce_tile,bench_texels_per_cycle,2
bce_tile,cell_area_um2,6829.52
bce_tile,core_area_um2,9958.26
bce_tile,die_area_um2,10417.1
bce_tile,excepted_endpoints,3180
bce_tile,exceptions,10
bce_tile,hold_slack_ns,0.006815
bce_tile,max_delays_ns,0.909
bce_tile,period_ns,0.909
bce_tile,power_mw,17.8146
bce_tile,setup_slack_ns,0.033783
bce_tile,synth_cells,37250
bce_tile,timed_endpoints,33012
bce_tile,wire_length_um,235732
bce_top,bench_block_interval_cycles,32
bce_top,bench_cycles,13067
bce_top,bench_texels_per_cycle,2
bce_top,cell_area_um2,4386.51
bce_top,core_area_um2,97810.2
bce_top,die_area_um2,100441
bce_top,excepted_endpoints,84
bce_top,exceptions,14
bce_top,hold_slack_ns,0.009754
bce_top,max_delays_ns,5.909
bce_top,period_ns,0.909
bce_top,power_mw,177.128
bce_top,setup_slack_ns,0.024168
bce_top,synth_cells,21472
bce_top,throughput_texel_cycles,64
bce_top,timed_endpoints,29834
bce_top,wire_length_um,205290
