source flow/corners.tcl
load_stage $::env(ECO_INPUT)
set out $::env(ECO_DIR)
set mode $::env(ECO_MODE)
set block [ord::get_db_block]
source_hook extraction_rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# new, resized or moved cells lose the wires of every net on their pins, and so do the nets named
proc reroute {places nets round} {
  set touched {}
  foreach name $nets {
    dict set touched $name [$::block findNet $name]
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $round, [dict size $touched] nets rerouted"
  global_route -end_incremental
  source_hook detailed_route
  detailed_route -output_drc $::out/drc_${::mode}_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  check_route $::out/drc_${::mode}_$round.rpt
  extract_wires
}

extract_wires
report_worst_slack -max > $out/before_$mode.rpt
report_worst_slack -min >> $out/before_$mode.rpt
report_checks -path_delay min_max -group_path_count 10 -format end >> $out/before_$mode.rpt

# The top's registers follow the routed trunks: early leaves are delayed, and the delay line is
# trimmed, in the first pass (shift), so that both modes' repairs see the final tree. The clock gates'
# enables are free in both modes, so every register is clocked in either.
if {$::env(CLOCK_TRUNK)} {
  source flow/clock_trunk.tcl
  set latency [open [lindex $::env(BLOCK_LATENCY_FILES) 0]]
  set block_latency [read $latency]
  close $latency
  if {$mode eq "shift"} {
    set places [cell_places]
    global_route -start_incremental
    set nets {}
    foreach {clock mean} $block_latency {
      lappend nets {*}[balance_leaves $clock]
      lappend nets {*}[trim_delay_line $clock $mean]
    }
    detailed_placement
    reroute $places $nets trunk
  }
  foreach {clock mean} $block_latency {
    report_balance $clock $mean
  }
}

# setup and hold repair where the margins are not met
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %s setup %.2f hold %.2f on the routed layout" $mode $setup_slack $hold_slack]
if {$setup_slack < $::env(SETUP_SLACK_MARGIN) || $hold_slack < $::env(HOLD_SLACK_MARGIN)} {
  set places [cell_places]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  detailed_placement
  reroute $places {} repair
}

write_db $::env(ECO_OUTPUT)
if {$mode eq "func"} {
  source flow/report.tcl
  report_stage $out
}
