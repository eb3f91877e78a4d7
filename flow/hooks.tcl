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

# extraction with the platform's rules, couplings kept for a SPEF
proc extract_all_wires {} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# extracted wires for the timer alone
proc extract_wires {} {
  if {![source_hook extract]} {
    extract_all_wires
  }
}
