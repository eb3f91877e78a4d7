source flow/load.tcl
load_design netlist

source $::env(FLOORPLAN_TCL)
source $::env(IO_CONSTRAINTS)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y 0
source $::env(PDN_TCL)

source flow/scan.tcl
swap_scan_flops

report_design_area
write_db $::env(FLOORPLAN_DIR)/$::env(DESIGN).odb
