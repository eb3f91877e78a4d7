source flow/hooks.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}

# slow for setup, fast for hold; the SRAM's typical view serves both
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_SLOW_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_FAST_LIB_FILES)] {
  read_liberty -corner fast $lib
}

proc load_stage {database {clock_tree 1}} {
  read_db $database
  set ::clock_tree_built $clock_tree
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }
}


# a route that ends with markers stops the stage
proc check_route {report} {
  if {[file size $report] > 0} {
    set markers [regexp -all -line {^violation type} [read [set channel [open $report]]]]
    close $channel
    error "$markers routing violations left, see $report"
  }
}
