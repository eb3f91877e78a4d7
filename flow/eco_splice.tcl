source flow/corners.tcl
set out $::env(METAL_ECO_DIR)
load_stage $out/patched.odb
set block [ord::get_db_block]

source flow/eco_wires.tcl

# the changed nets' routed wires, laid into the patched database
set wires {}
set data [open $out/wires.txt]
foreach line [split [read $data] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "net"} {
    set name [lindex $words 1]
    dict set wires $name {}
  } elseif {$words ne ""} {
    dict lappend wires $name $line
  }
}
close $data
set laid 0
dict for {name lines} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: routed net $name is not in the patched design"
  }
  lay_wire $net $lines
  incr laid
}

# routing check: the rule violations that the start did not have, and antennas
proc violations {file} {
  set channel [open $file]
  set blocks [regexp -all -inline -line {^violation type[^\n]*(?:\n[ \t][^\n]*)*} [read $channel]]
  close $channel
  return $blocks
}
drt::check_drc -output_file $out/final_drc.rpt
set known [violations $out/start_drc.rpt]
set report [open $out/drc.rpt w]
set new 0
foreach violation [violations $out/final_drc.rpt] {
  if {[lsearch -exact $known $violation] < 0} {
    puts $report $violation
    incr new
  }
}
close $report
check_antennas -report_file $out/antenna.rpt

# opens and dead ends, where a hook can count them
set wiring_faults ""
source_hook wiring_check

set summary [open $out/routing.txt w]
puts $summary "routing: $laid nets laid in, [llength [violations $out/route_drc.rpt]] violations left by the route"
puts $summary "design rules: $new new violations, [llength $known] in the start and the ECO alike"
puts $summary "antennas: [file size $out/antenna.rpt] bytes of violations"
if {$wiring_faults eq ""} {
  puts $summary "wiring: opens and dead ends could not be counted"
} else {
  puts $summary "wiring: $wiring_faults opens, dead ends or rings"
}
close $summary

# a wiring check that did not run fails the stage
if {$wiring_faults eq ""} {
  error "eco: no wiring check ran, so opens and dead ends are unknown"
}
check_route $out/drc.rpt
if {[file size $out/antenna.rpt] > 0} {
  error "eco: antenna violations, see $out/antenna.rpt"
}
if {$wiring_faults ne "" && $wiring_faults > 0} {
  error "eco: $wiring_faults wiring faults, see the log"
}

write_db $out/$::env(DESIGN).odb
write_def $out/$::env(DESIGN).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/$::env(DESIGN).v

extract_wires
source flow/report.tcl
report_stage $out
