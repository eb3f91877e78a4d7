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
