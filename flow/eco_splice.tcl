source flow/corners.tcl
set out $::env(METAL_ECO_DIR)
load_stage $out/patched.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the changed nets' routed wires, laid into the patched database
set encoder [odb::dbWireEncoder]
set net ""
set laid 0
set data [open $out/wires.txt]
foreach line [split [read $data] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {$net ne ""} {
        $encoder end
      }
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        error "eco: routed net [lindex $words 1] is not in the patched design"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set rule [$net getNonDefaultRule]
      $encoder begin [odb::dbWire_create $net]
      incr laid
    }
    path {
      set layer [$tech findLayer [lindex $words 1]]
      if {$rule ne "NULL" && [lindex $words 2] ne "taper"} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
    }
    point {
      $encoder addPoint {*}[lrange $words 1 end]
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia [lindex $words 1]]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "eco: via [lindex $words 1] of the route is not in the patched design"
      }
    }
    rect {
      $encoder addRect {*}[lrange $words 1 end]
    }
    "" {
    }
    default {
      error "eco: cannot read '$line' in $out/wires.txt"
    }
  }
}
close $data
if {$net ne ""} {
  $encoder end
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
  puts $summary "wiring: opens and dead ends not checked"
} else {
  puts $summary "wiring: $wiring_faults opens, dead ends or rings"
}
close $summary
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
