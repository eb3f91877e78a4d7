source flow/corners.tcl
load_stage $::env(CTS_DIR)/$::env(DESIGN).odb
set out $::env(ROUTE_DIR)
source_hook extraction_rules

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# global route, which fails on overflow
source_hook global_route
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations $::env(CONGESTION_ITERATIONS)
estimate_parasitics -global_routing
report_worst_slack -max > $out/global.rpt
report_worst_slack -min >> $out/global.rpt

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_BUFFER_CELLS)
detailed_placement
global_route -end_incremental
check_placement -verbose

# detailed route
source_hook detailed_route
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
check_route $out/drc.rpt
check_antennas -report_file $out/antenna.rpt
write_db $out/$::env(DESIGN).odb

# extracted timing
extract_wires
source flow/report.tcl
report_stage $out
