set out $env(SYNTH_DIR)
set top $env(DESIGN)
file mkdir $out
set_thread_count $env(THREADS)

# libraries
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEF_FILES) {
  read_lef $lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE_CELLS)
set_tie_cells -high $env(TIEHI_CELL_AND_PORT) -low $env(TIELO_CELL_AND_PORT) -per_port

# SLVT is priced well above its area so that it only goes where LVT misses the clock
set_layout_estimate -figures [list leak_price $env(SYNTH_SLVT_PRICE)]

# registers and hierarchy
set_register_policy keep
set_keep_registers
if {$env(SYNTH_SAME_POLARITY)} {
  set_design_rules -same_polarity
}
set_reset_inputs $env(SYNTH_RESETS)
if {$env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy $env(SYNTH_KEEP_MODULES)
}

# sources
set rtl_options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
foreach define $env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $define
}
read_rtl {*}$rtl_options {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# results
write_netlist $out/$top.v
file copy -force $env(SDC_FILE) $out/$top.sdc
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record -stored $out/registers.rpt

# threshold mix
set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {$total ? double($slvt) / $total : 0.0}]
set summary [open $out/vt.rpt w]
puts $summary [format "cells %d slvt %d share %.4f limit %.2f" $total $slvt $share $env(SLVT_MAX_SHARE)]
close $summary
if {$share > $env(SLVT_MAX_SHARE)} {
  puts "ERROR: SLVT share [format %.3f $share] over $env(SLVT_MAX_SHARE)"
  exit 1
}
