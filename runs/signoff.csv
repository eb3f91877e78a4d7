name,figure,value
bce_tile,bench_block_interval_cycles,32
bce_tile,bench_cycles,13108
bce_tile,bench_texels_per_cycle,2
bce_tile,cell_area_um2,6431.63
bce_tile,core_area_um2,11746.3
bce_tile,die_area_um2,12272.5
bce_tile,excepted_endpoints,3180
bce_tile,exceptions,9
bce_tile,hold_slack_ns,0.007815
bce_tile,max_delays_ns,0.833
bce_tile,period_ns,0.833
bce_tile,power_mw,15.4505
bce_tile,setup_slack_ns,0.020023
bce_tile,synth_cells,38123
bce_tile,timed_endpoints,41000
bce_tile,wire_length_um,237495
bce_tile-rehearsal,bench_block_interval_cycles,32
bce_tile-rehearsal,bench_cycles,13108
bce_tile-rehearsal,bench_texels_per_cycle,2
bce_tile-rehearsal,cell_area_um2,6431.63
bce_tile-rehearsal,core_area_um2,11746.3
bce_tile-rehearsal,die_area_um2,12272.5
bce_tile-rehearsal,excepted_endpoints,3180
bce_tile-rehearsal,exceptions,9
bce_tile-rehearsal,hold_slack_ns,0.007207
bce_tile-rehearsal,max_delays_ns,0.833
bce_tile-rehearsal,period_ns,0.833
bce_tile-rehearsal,power_mw,15.4575
bce_tile-rehearsal,setup_slack_ns,0.020023
bce_tile-rehearsal,synth_cells,38190
bce_tile-rehearsal,timed_endpoints,41002
bce_tile-rehearsal,wire_length_um,237809
bce_top,bench_block_interval_cycles,32
bce_top,bench_cycles,13108
bce_top,bench_texels_per_cycle,2
bce_top,cell_area_um2,4372.69
bce_top,core_area_um2,114900
bce_top,die_area_um2,119626
bce_top,excepted_endpoints,84
bce_top,exceptions,13
bce_top,hold_slack_ns,0.010157
bce_top,max_delays_ns,5.833
bce_top,period_ns,0.833
bce_top,power_mw,160.547
bce_top,setup_slack_ns,0.019191
bce_top,synth_cells,23354
bce_top,timed_endpoints,35240
bce_top,wire_length_um,212722
