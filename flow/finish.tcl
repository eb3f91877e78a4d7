source flow/corners.tcl
load_stage $::env(ECO_DIR)/$::env(DESIGN).odb
set out $::env(FINAL_DIR)

# decap where it fits, plain fill in the gaps left
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# decap cells carry first-metal shapes, so the router clears any spacing they break
source_hook detailed_route
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
check_route $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/$::env(DESIGN).v

extract_wires
source flow/report.tcl
report_stage $out
