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

# a hook holds what only one program can do; the caller falls back when none is there
proc source_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
      return 1
    }
  }
  return 0
}
