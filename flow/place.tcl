source flow/load.tcl
load_design $::env(FLOORPLAN_DIR)/$::env(DESIGN).odb
set out $::env(PLACE_DIR)

# links between hardened blocks stay plain wires across their channel
set links 0
foreach net [[ord::get_db_block] getNets] {
  set pins [$net getITerms]
  if {[llength $pins] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between_blocks 1
  foreach pin $pins {
    if {![[[$pin getInst] getMaster] isBlock]} {
      set between_blocks 0
      break
    }
  }
  if {$between_blocks} {
    set_dont_touch [$net getName]
    incr links
  }
}
puts "place: $links links between blocks kept as wires"

# first placement only gives the scan flops their places
global_placement -density $::env(PLACE_DENSITY) -skip_io
source flow/scan.tcl
stitch_scan_chains $out/scan_chains.txt

# port buffers, strong on outputs that drive a neighbour across a channel
if {$::env(BUFFER_PORTS)} {
  buffer_ports -inputs -buffer_cell $::env(INPUT_BUFFER_CELL)
  buffer_ports -outputs -buffer_cell $::env(OUTPUT_BUFFER_CELL)

  # the functional mode holds the scan enable by case analysis, so the port buffering passes it over;
  # the shift mode times it, and it gets its own input buffer, from which repair builds its tree
  set enable_net [[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  set enable_loads [$enable_net getITerms]
  if {[llength $enable_loads] != 1 || [[[lindex $enable_loads 0] getInst] getMaster] ne \
        [[ord::get_db] findMaster $::env(INPUT_BUFFER_CELL)]} {
    insert_buffer -net [$enable_net getName] -buffer_cell $::env(INPUT_BUFFER_CELL) \
      -buffer_name scan_enable_input -net_name scan_enable_buffered
    puts "place: input buffer on $::env(SCAN_ENABLE_PORT)"
  }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# spare clusters take their grid places before repair, and legalization moves the logic around them
source flow/spares.tcl
insert_spares $out/spares.txt

estimate_parasitics -placement
if {![source_hook repair_design]} {
  repair_design
}
detailed_placement
improve_placement
check_placement -verbose

# every supply pin must reach the grid's nets
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}

# placed timing, ideal clocks
estimate_parasitics -placement
report_design_area > $out/area.rpt
report_worst_slack -max > $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -verbose > $out/check_setup.rpt
source_hook place_reports

# threshold mix of the placed cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $master eq $::env(TAP_CELL_NAME)} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set report [open $out/vt.rpt w]
puts $report [format "cells %d slvt %d share %.4f limit %.2f" $cells $slvt [expr {double($slvt) / $cells}] $::env(SLVT_MAX_SHARE)]
close $report

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/$::env(DESIGN).v
