source flow/spare_list.tcl

proc report_stage {out} {
  set block [ord::get_db_block]
  report_worst_slack -max > $out/timing.rpt
  report_tns -max >> $out/timing.rpt
  report_worst_slack -min >> $out/timing.rpt
  report_tns -min >> $out/timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $out/timing.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $out/timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/paths.rpt
  report_clock_skew > $out/skew.rpt
  report_clock_skew -hold >> $out/skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
  report_design_area > $out/area.rpt

  # spare flip-flops and clock gates, whose clock pins are tied
  set spares {}
  foreach line [read_spare_list $::env(PLACE_DIR)/spares.txt] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      error "listed spare [lindex $line 0] is not in the design"
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set spares [lindex $line 0] 0
    }
  }

  # clock insertion at the slow corner, port to register clock pin
  set report [open $out/clock.rpt w]
  foreach clock [all_clocks] {
    set latest 0.0
    set earliest 1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [get_property $pin instance]
      if {[get_property $inst is_macro]} {
        continue
      }
      if {[dict exists $spares [get_full_name $inst]]} {
        dict set spares [get_full_name $inst] 1
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    puts $report [format "%s insertion %.1f to %.1f ps, spread %.1f ps" [get_name $clock] $earliest $latest [expr {$latest - $earliest}]]
  }
  puts $report [format "spare flip-flops and clock gates left out %d, on a clock %d" [dict size $spares] \
    [llength [lsearch -all [dict values $spares] 1]]]

  # threshold mix and hold cells
  set cells 0
  set slvt 0
  set area 0.0
  set hold_cells 0
  set hold_by_master 0
  set hold_area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" && ![string match CORE* [$master getType]]} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
    }

    # repair also resizes port buffers to delay cells, which keep their input<N> names
    set hold_named [regexp {^hold[0-9]+$} [$inst getName]]
    if {$hold_named || [string match HB* $name]} {
      incr hold_cells
      if {!$hold_named} {
        incr hold_by_master
      }
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts $report [format "cells %d slvt %d share %.4f" $cells $slvt [expr {double($slvt) / $cells}]]
  puts $report [format "cell area %.1f um2 hold cells %d (%d by master only) %.1f um2 share %.4f" \
    $area $hold_cells $hold_by_master $hold_area [expr {$hold_area / $area}]]
  close $report
}
