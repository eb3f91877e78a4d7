source flow/corners.tcl
load_stage $::env(TRIAL_PLACE_DB) 0
set out $::env(TRIAL_DIR)
file mkdir $out
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $out/trial_tree.rpt w]

proc note {line} {
  puts $::report $line
  puts "trial: $line"
}

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

# names as the timer prints them, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    error "the trial builds a tile's tree, and [$inst getName] is a block"
  }
}

source flow/repeaters.tcl

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# registers by field: the synthesized name is the RTL field, an optional bit and the register kind
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\$_([A-Z0-9_]+)$} [plain [$inst getName]] -> field kind] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $field -> field bit
  dict lappend registers $field [list $inst $bit]
}

proc find_registers {field {low ""} {high ""}} {
  set found {}
  foreach name [dict keys $::registers $field] {
    foreach entry [dict get $::registers $name] {
      lassign $entry inst bit
      if {$low eq "" || ($bit ne "" && $bit >= $low && $bit <= $high)} {
        lappend found $inst
      }
    }
  }
  if {![llength $found]} {
    error "no register matches $field $low $high"
  }
  return $found
}

proc signal_net {source} {
  lassign $source kind name
  if {$kind eq "register"} {
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set insts [find_registers $name $bit $bit]
    if {[llength $insts] != 1} {
      error "$name names [llength $insts] registers"
    }
    return [output_net [lindex $insts 0]]
  }
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_repeater [[[lindex $loads 0] getInst] getMaster]]} {
    set net [output_net [[lindex $loads 0] getInst]]
  }
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [signal_net [list port $::env(SCAN_ENABLE_PORT)]]

# one gate, its enable, its clock net and its registers
set plan {}
lappend plan [list u_links.u_tex_gate.u_icg {port tex_in_valid} u_links.tex_clk \
  {u_links.tex_first u_links.tex_signed u_links.tex_data}]
lappend plan [list u_links.u_tex_out_gate.u_icg {register u_links.tex_valid} u_links.tex_out_clk \
  {u_links.tex_out_first u_links.tex_out_signed u_links.tex_out_data}]

# Each wide stage has four gates: three over the endpoints in order of bit, which follows the pin
# order along the edge, and one over the remaining fields.
set slices 3
set slice_bits 64
foreach {gate enable clock endpoint rest} {
  u_links.g_ret_gate[%d].u_ret_gate.u_icg {port ret_in_valid} u_links.ret_clk[%d] u_links.ret_endpt
  {u_links.ret_index u_links.ret_mode u_links.ret_part}
  u_links.g_ret_gate[%d].u_ret_out_gate.u_icg {register u_links.ret_valid} u_links.ret_out_clk[%d] u_links.ret_out_endpt
  {u_links.ret_out_index u_links.ret_out_mode u_links.ret_out_part}
  u_best.g_chain_gate[%d].u_chain_gate.u_icg {port cand_in_valid} u_best.chain_clk[%d] u_best.chain_endpt
  {u_best.chain_err u_best.chain_index u_best.chain_mode u_best.chain_part}
  u_best.g_chain_gate[%d].u_out_gate.u_icg {register u_best.chain_valid} u_best.out_clk[%d] u_best.cand_out_endpt
  {u_best.cand_out_err u_best.cand_out_index u_best.cand_out_mode u_best.cand_out_part}
} {
  for {set slice 0} {$slice < $slices} {incr slice} {
    set low [expr {$slice * $slice_bits}]
    lappend plan [list [format $gate $slice] $enable [format $clock $slice] \
      [list [list $endpoint $low [expr {$low + $slice_bits - 1}]]]]
  }
  lappend plan [list [format $gate $slices] $enable [format $clock $slices] $rest]
}

# the flops give QN alone, and the enable's polarity does not matter to the tree
lappend plan [list u_quantizer.u_select_gate.u_icg {register u_quantizer.phase[5]} u_quantizer.select_clk \
  {u_quantizer.fit u_quantizer.mode u_quantizer.precision u_quantizer.valid}]

# registers moved onto gates that exist
set moves {
  u_quantizer.u_magnitude_gate.u_icg u_quantizer.late_*
  u_quantizer.u_hold_gate.u_icg u_quantizer.first_*
}

proc hang {registers net} {
  foreach inst $registers {
    if {![regexp {\$_(DFF_P|DFFE_PP)_$} [$inst getName]]} {
      error "[plain [$inst getName]] has a reset or set and stays on clk"
    }
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne $::clock_net} {
      error "[plain [$inst getName]] is not clocked from the clk port's net"
    }
    $pin disconnect
    $pin connect $net
  }
}

proc centroid {registers} {
  set x 0.0
  set y 0.0
  foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $registers]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set gated {}
set moved {}
set new_gates {}
if {$::env(TRIAL_GATES)} {
  set master [[ord::get_db] findMaster $::env(TRIAL_GATE_CELL)]
  if {$master eq "NULL"} {
    error "no cell $::env(TRIAL_GATE_CELL)"
  }
  set power [$block findNet VDD]
  set ground [$block findNet VSS]

  foreach entry $plan {
    lassign $entry name enable clock fields
    set members {}
    foreach field $fields {
      lappend members {*}[find_registers {*}$field]
    }
    set gate [odb::dbInst_create $block $master [escaped $name]]
    set gated_clock [odb::dbNet_create $block [escaped $clock]]
    $gated_clock setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect [signal_net $enable]
    [$gate findITerm SE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated_clock
    [$gate findITerm VDD] connect $power
    [$gate findITerm VSS] connect $ground
    hang $members $gated_clock
    lassign [centroid $members] x y
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend new_gates $gate
    foreach inst $members {
      dict set gated [plain [$inst getName]] $name
    }
  }

  foreach {name field} $moves {
    set gate [$block findInst [escaped $name]]
    if {$gate eq "NULL"} {
      error "no gate $name"
    }
    set members [find_registers $field]
    hang $members [[$gate findITerm GCLK] getNet]
    foreach inst $members {
      dict set moved [plain [$inst getName]] $name
    }
    note [format "moved %d registers %s onto %s" [llength $members] $field $name]
  }
  detailed_placement
}
estimate_parasitics -placement

# tree as in the clock tree stage
set_cts_config -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
source_hook cts
if {![source_hook clock_tree]} {
  clock_tree_synthesis
}
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $out/skew_tree.rpt
report_clock_latency > $out/latency_tree.rpt

# cells from the clk port to each register, the gate nearest above it, and the cells under each gate
set clock_cells 0
set path_of {}
set gate_depth {}
set under_gate {}
proc trace {net stages gate} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && [[$pin getMTerm] getName] eq "CLK"} {
      dict set ::gate_depth [plain [$inst getName]] $stages
      trace [[$inst findITerm GCLK] getNet] [expr {$stages + 1}] [plain [$inst getName]]
    } elseif {[is_repeater $master]} {
      incr ::clock_cells
      if {$gate ne ""} {
        dict incr ::under_gate $gate
      }
      trace [output_net $inst] [expr {$stages + 1}] $gate
    } elseif {[[$pin getMTerm] getName] eq "CLK"} {
      dict set ::path_of [plain [$inst getName]] [list $stages $gate]
    }
  }
}
trace $clock_net 0 ""

# The property arrival_*_rise takes the extremes over every corner, so the slow corner's paths are
# read one by one. Latency lies midway between the early and the late arrival, so the derates cancel.
proc slow_arrival {pin min_max} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) \S+ (\S+) } [$path tag] -> corner clock]} {
        error "unparsed path tag [$path tag]"
      }
      if {$corner ne "slow" || $clock ne "clk"} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($min_max eq "max" ? $arrival > $found : $arrival < $found)} {
        set found $arrival
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "no slow arrival of clk at [get_full_name $pin]"
  }
  return $found
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d registers, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" [llength $values] $mean \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set table [open $out/clock_arrivals_SS.tsv w]
puts $table "pin\tgate\tcells\tlatency_ps"
set groups {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set register [string range $name 0 [expr {[string last / $name] - 1}]]
  set latency [expr {([slow_arrival $pin max] + [slow_arrival $pin min]) / 2.0}]
  lassign {"" ""} stages gate
  if {[dict exists $path_of $register]} {
    lassign [dict get $path_of $register] stages gate
  }
  dict lappend groups all $latency
  if {[dict exists $gated $register]} {
    dict lappend groups new $latency
    dict lappend groups $gate [list $latency $stages]
  } elseif {[dict exists $moved $register]} {
    dict lappend groups moved $latency
  } elseif {$gate eq ""} {
    dict lappend groups free $latency
  } else {
    dict lappend groups other $latency
  }
  puts $table [format "%s\t%s\t%s\t%.2f" $name $gate $stages $latency]
}
close $table

note "place database $::env(TRIAL_PLACE_DB)"
if {[llength $new_gates]} {
  note "new gates [llength $new_gates] of $::env(TRIAL_GATE_CELL)"
}
set root [[lindex [$clock_net getITerms] 0] getInst]
lassign [$root getLocation] x y
note [format "clock buffers and inverters %d, root %s %s at (%.2f, %.2f) um" $clock_cells [$root getName] \
  [[$root getMaster] getName] [micron $x] [micron $y]]
note "clk at SS: [summary [dict get $groups all]]"
foreach {group text} {new "behind the new gates" moved "moved onto gates" other "behind the other gates" \
    free "behind no gate"} {
  if {[dict exists $groups $group]} {
    note "$text: [summary [dict get $groups $group]]"
  }
}

# each new gate, where it stands, what it drives and how deep its registers hang
foreach gate $new_gates {
  set name [plain [$gate getName]]
  set loads 0
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  lassign [$gate getLocation] x y
  set entries [dict get $groups $name]
  set depth [dict get $gate_depth $name]
  set repeaters 0
  if {[dict exists $under_gate $name]} {
    set repeaters [dict get $under_gate $name]
  }
  set below [lsort -integer -unique [lmap entry $entries {expr {[lindex $entry 1] - $depth - 1}}]]
  note [format "gate %s %s at (%.2f, %.2f) um, %d cells above, fanout %d, %d repeaters below, %s below to a register: %s" \
    $name [[$gate getMaster] getName] [micron $x] [micron $y] $depth $loads $repeaters \
    [join $below ,] [summary [lmap entry $entries {lindex $entry 0}]]]
}
close $report

write_db $out/$::env(DESIGN).odb
