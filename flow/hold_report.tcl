source flow/corners.tcl
load_stage $::env(HOLD_REPORT_DB)
set out $::env(HOLD_REPORT_DIR)
file mkdir $out
set block [ord::get_db_block]
switch $::env(HOLD_REPORT_WIRES) {
  placement {
    estimate_parasitics -placement
  }
  global {
    source_hook extraction_rules
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    global_route -congestion_iterations $::env(CONGESTION_ITERATIONS)
    estimate_parasitics -global_routing
  }
  extracted {
    source_hook extraction_rules
    extract_wires
  }
  default {
    error "HOLD_REPORT_WIRES is placement, global or extracted, not $::env(HOLD_REPORT_WIRES)"
  }
}
# the port budgets count from the register at the mean arrival with these wires
read_sdc $::env(SDC_FILE)

proc plain {name} {
  return [string map {\\ ""} $name]
}

source flow/repeaters.tcl

proc lookup {values key fallback} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $fallback
}

# the same rule as the area count: a delay cell, or a cell that hold repair named
proc is_hold_cell {inst} {
  return [expr {[string match HB* [[$inst getMaster] getName]] || [regexp {^hold\d+$} [$inst getName]]}]
}

proc pin_of {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($io eq "in" && [$iterm isInputSignal]) || ($io eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return NULL
}

# pins where a repeated signal ends, and the pin or port that starts it
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set next [[pin_of $inst out] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[sinks $next]
      }
    } else {
      lappend found [list [plain [$inst getName]] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        return [source_of [[pin_of $inst in] getNet]]
      }
      return [list [plain [$inst getName]] [[$iterm getMTerm] getName]]
    }
  }
  return {none none}
}

# the gate above each register, through the clock buffers
set gate_of {}
proc mark_gate {net gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set name [plain [$inst getName]]
      dict set ::gate_of $name $gate
      mark_gate [[$inst findITerm GCLK] getNet] $name
    } elseif {[is_repeater [$inst getMaster]]} {
      mark_gate [[pin_of $inst out] getNet] $gate
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set ::gate_of [plain [$inst getName]] $gate
    }
  }
}
mark_gate [[$block findBTerm clk] getNet] ""

# link stages by their gates
proc stage_of {register} {
  if {![dict exists $::gate_of $register]} {
    return ""
  }
  set gate [dict get $::gate_of $register]
  foreach {pattern stage} {
    u_links.u_tex_gate.u_icg {texel input}
    u_links.u_tex_out_gate.u_icg {texel output}
    u_links.g_ret_gate*.u_ret_gate.u_icg {return input}
    u_links.g_ret_gate*.u_ret_out_gate.u_icg {return output}
    u_best.g_chain_gate*.u_chain_gate.u_icg {chain input}
    u_best.g_chain_gate*.u_out_gate.u_icg {chain output}
  } {
    if {[string match $pattern $gate]} {
      return $stage
    }
  }
  return ""
}

proc group_of {source sink} {
  lassign $source from from_pin
  lassign $sink to to_pin
  if {$to eq "port"} {
    return "output ports"
  }
  if {$to_pin eq "SI"} {
    if {$from eq "port"} {
      return "scan inputs"
    }
    return "scan links"
  }
  if {$to_pin eq "SE"} {
    return "scan enable"
  }
  if {$to_pin eq "ENA"} {
    if {$from eq "port"} {
      return "link enables"
    }
    return "other gate enables"
  }
  set stage [stage_of $to]
  if {$stage ne ""} {
    return $stage
  }
  if {$from eq "port"} {
    return "other inputs"
  }
  return "other"
}

# hold cells by the group of the ends they feed; a cell before several groups is split among them
set cells {}
set areas {}
set examples {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set source [source_of [[pin_of $inst in] getNet]]
  set ends [sinks [[pin_of $inst out] getNet]]
  if {![llength $ends]} {
    dict incr cells "no end"
    continue
  }
  set share [expr {1.0 / [llength $ends]}]
  foreach end $ends {
    set group [group_of $source $end]
    dict set cells $group [expr {[lookup $cells $group 0.0] + $share}]
    dict set areas $group [expr {[lookup $areas $group 0.0] + $share * $area}]
    if {![dict exists $examples $group]} {
      dict set examples $group "[join $source /] to [join $end /]"
    }
  }
}

# clock arrivals midway between early and late, as the port budgets read them
set arrivals [::clock_arrival::sinks clk]
set report [open $out/hold_groups.rpt w]
foreach corner [dict keys $arrivals] {
  set pins [dict get $arrivals $corner]
  set mean [::clock_arrival::mean $pins]
  set values [dict values $pins]
  puts $report [format "clk %s: %d registers, mean %.1f ps, %.1f to %.1f ps" $corner [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  set by_stage {}
  set by_gate {}
  dict for {pin latency} $pins {
    set name [get_full_name $pin]
    set register [string range $name 0 [expr {[string last / $name] - 1}]]
    set stage [stage_of $register]
    if {$stage eq ""} {
      set stage "rest"
    }
    dict lappend by_stage $stage $latency
    if {[dict exists $gate_of $register] && [dict get $gate_of $register] ne ""} {
      dict lappend by_gate [dict get $gate_of $register] $latency
    }
  }
  foreach stage [lsort [dict keys $by_stage]] {
    set values [dict get $by_stage $stage]
    set stage_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "  %-14s %5d registers, mean %+6.1f ps, %+6.1f to %+6.1f ps against the mean" $stage \
      [llength $values] [expr {$stage_mean - $mean}] [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  }
  foreach gate [lsort [dict keys $by_gate]] {
    if {![string match u_links.* $gate] && ![string match u_best.g_chain* $gate]} {
      continue
    }
    set values [dict get $by_gate $gate]
    set gate_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "  gate %-44s %4d registers, mean %+6.1f ps, %+6.1f to %+6.1f ps" $gate [llength $values] \
      [expr {$gate_mean - $mean}] [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  }
}

set total_cells 0.0
set total_area 0.0
puts $report [format "%-20s %8s %8s  %s" group cells um2 example]
foreach group [lsort [dict keys $cells]] {
  set count [dict get $cells $group]
  set area [lookup $areas $group 0.0]
  set total_cells [expr {$total_cells + $count}]
  set total_area [expr {$total_area + $area}]
  puts $report [format "%-20s %8.0f %8.1f  %s" $group $count $area [lookup $examples $group ""]]
}
puts $report [format "%-20s %8.0f %8.1f" total $total_cells $total_area]
puts $report [format "worst slack setup %.2f ps hold %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

# ends short of the hold margin, by group
set short {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_name [get_full_name $end]
  set slash [string last / $end_name]
  if {$slash < 0} {
    set sink [list port $end_name]
  } else {
    set sink [list [string range $end_name 0 [expr {$slash - 1}]] [string range $end_name [expr {$slash + 1}] end]]
  }
  set start_name [get_full_name $start]
  set source [expr {[string first / $start_name] < 0 ? [list port $start_name] : [list register $start_name]}]
  set group [group_of $source $sink]
  set slack [get_property $path slack]
  dict lappend short $group $slack
}
set report [open $out/hold_groups.rpt a]
puts $report "ends short of the $::env(HOLD_SLACK_MARGIN) ps margin in $::env(SDC_FILE)"
foreach group [lsort [dict keys $short]] {
  set values [dict get $short $group]
  puts $report [format "  %-20s %5d ends, worst %+.1f ps" $group [llength $values] [tcl::mathfunc::min {*}$values]]
}
close $report
