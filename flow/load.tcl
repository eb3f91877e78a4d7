read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] {
  read_liberty $lib
}

proc load_design {stage} {
  if {$stage eq "netlist"} {
    read_verilog $::env(SYNTH_DIR)/$::env(DESIGN).v
    link_design $::env(DESIGN)
  } else {
    read_db $stage
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

source flow/hooks.tcl
