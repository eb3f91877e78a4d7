set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

# the row under a point, and the nearest legal site in it
proc place_cell {name master x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x * $::dbu >= [$box xMin] && $x * $::dbu < [$box xMax] && $y * $::dbu >= [$box yMin] && $y * $::dbu < [$box yMax]} {
      set site [[$row getSite] getWidth]
      set width [$master getWidth]
      set column [expr {round(($x * $::dbu - [$box xMin] - $width / 2.0) / $site)}]
      set column [expr {max(0, min($column, ([$box xMax] - [$box xMin] - $width) / $site))}]
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
      $inst setPlacementStatus PLACED
      return $inst
    }
  }
  error "clock trunk: no row at $x $y for $name"
}

proc add_buffer {name master x y input} {
  set inst [place_cell $name $master $x $y]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# tiles from west to east, each with its channel to the west; the east strip follows the last
set tiles [lsort -real -index 0 [lmap name $::env(TILE_INSTANCES) {
  set inst [$block findInst $name]
  list [micron [lindex [$inst getLocation] 0]] $inst
}]]
set tile_width [micron [[[lindex $tiles 0 1] getMaster] getWidth]]
proc channel_x {index} {
  if {$index < [llength $::tiles]} {
    return [expr {[lindex $::tiles $index 0] - $::env(CHANNEL_WIDTH) / 2.0}]
  }
  return [expr {[lindex $::tiles end 0] + $::tile_width + $::env(CHANNEL_WIDTH) / 2.0}]
}

# repeaters in each channel strictly between two others, so that no hop is longer than a tile pitch
proc run_between {clock tag from to y input} {
  set step [expr {$to > $from ? 1 : -1}]
  set net $input
  for {set index [expr {$from + $step}]} {$index != $to} {incr index $step} {
    set net [add_buffer ${clock}_trunk_${tag}_$index $::trunk_master [channel_x $index] $y $net]
  }
  return $net
}

# binary tree over tiles first to last - 1: a node stands in the channel at the middle of its range, and
# a node over two tiles drives the pin beside it and the one a tile to the west, in the M6 band
proc build_node {clock first last parent y input} {
  set middle [expr {($first + $last) / 2}]
  set net [run_between $clock $first$last $parent $middle $y $input]
  set net [add_buffer ${clock}_trunk_$first$last $::trunk_master [channel_x $middle] $y $net]
  if {$last - $first == 2} {
    foreach index [list $first [expr {$first + 1}]] {
      [[lindex $::tiles $index 1] findITerm $clock] connect $net
    }
  } else {
    build_node $clock $first $middle $middle $y $net
    build_node $clock $middle $last $middle $y $net
  }
}

set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
set tile_master [[lindex $tiles 0 1] getMaster]
set feed_x [expr {[lindex $tiles 0 0] - $::env(CHANNEL_WIDTH) - 2.0}]
set port_x [micron [expr {[[[lindex [$block getRows] 0] getBBox] xMin] + 1000}]]

# blocks and SRAMs leave the clock nets while the register tree is built
proc detach_blocks {} {
  set ::sram_clock_pins {}
  foreach clock {clk ring_clk} {
    foreach iterm [[[$::block findBTerm $clock] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {$master ne $::tile_master && [$master isBlock]} {
        lappend ::sram_clock_pins [list $iterm $clock]
        $iterm disconnect
      } elseif {$master eq $::tile_master} {
        $iterm disconnect
      }
    }
  }
}

# the trunk starts at the port beside the register tree, which then waits behind a delay line
proc build_trunk {clock} {
  set source [[$::block findBTerm $clock] getNet]
  set loads [$source getITerms]
  set box [[$::tile_master findMTerm $clock] getBBox]
  set pin_y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]

  set net [add_buffer ${clock}_feed_port $::trunk_master $::port_x $pin_y $source]
  set net [add_buffer ${clock}_feed_west $::trunk_master $::feed_x $pin_y $net]
  build_node $clock 0 [llength $::tiles] 0 $pin_y $net

  # Most of the delay ahead of the top's tree is a line of trunk buffers, each driving a wire about
  # a tile pitch long, so that it scales between corners as the trunk does; the buffers after it
  # set the balance.
  set net $source
  set hop_x [expr {$::feed_x - 10.0}]
  for {set hop 0} {$hop < $::env(TRUNK_DELAY_HOPS)} {incr hop} {
    set hop_y [expr {$pin_y + ($hop % 2 ? 0.5 : -0.5) * $::env(TRUNK_HOP_LENGTH)}]
    set net [add_buffer ${clock}_hop_$hop $::trunk_master $hop_x $hop_y $net]
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  set tap [add_buffer ${clock}_delay_0 $::delay_master [micron $x] [micron $y] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap
  }
}

# each SRAM clock pin joins the nearest of the deepest leaves of its register tree, so that it is
# clocked with the registers and not with the clock gates that hang from shorter branches
proc buffer_depth {inst} {
  set depth 0
  while {[string match BUF* [[$inst getMaster] getName]]} {
    incr depth
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return $depth
}

proc hang_srams {} {
  foreach pair $::sram_clock_pins {
    lassign $pair iterm clock
    set leaves {}
    set deepest 0
    foreach inst [$::block getInsts] {
      if {[regexp "^clkbuf_leaf_\\d+_${clock}\$" [$inst getName]]} {
        set depth [buffer_depth $inst]
        lappend leaves [list $inst $depth]
        set deepest [expr {max($deepest, $depth)}]
      }
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf inst depth
      if {$depth < $deepest} {
        continue
      }
      lassign [[$inst findITerm Y] getAvgXY] found bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best [[$inst findITerm Y] getNet]
        set nearest $distance
      }
    }
    $iterm connect $best
    puts "clock trunk: [[$iterm getInst] getName] on [$best getName], [format %.1f [micron $nearest]] um away"
  }
}

# lengthen the delay line ahead of the top's tree until its registers meet the blocks' mean arrival
proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc top_registers {clock} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc blocks_mean {clock block_latency} {
  set pins [lmap entry $::tiles {get_pins [[lindex $entry 1] getName]/$clock}]
  return [expr {[late_mean $pins] + $block_latency}]
}

proc delay_stages {clock} {
  set count 0
  while {[$::block findInst ${clock}_delay_$count] ne "NULL"} {
    incr count
  }
  return $count
}

proc add_delay_stage {clock} {
  set stage [delay_stages $clock]
  set last [$::block findInst ${clock}_delay_[expr {$stage - 1}]]
  set output [[$last findITerm Y] getNet]
  lassign [[$last findITerm Y] getAvgXY] found x y
  set net [odb::dbNet_create $::block ${clock}_delay_${stage}_out]
  $net setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set inst [place_cell ${clock}_delay_$stage $::delay_master [micron $x] [micron $y]]
  [$inst findITerm A] connect $output
  [$inst findITerm Y] connect $net
  return $output
}

proc remove_delay_stage {clock} {
  set stage [expr {[delay_stages $clock] - 1}]
  set last [$::block findInst ${clock}_delay_$stage]
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  odb::dbInst_destroy $last
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return $input
}

proc balance_top_tree {clock block_latency} {
  set target [blocks_mean $clock $block_latency]
  set registers [top_registers $clock]
  while {1} {
    estimate_parasitics -placement
    set mean [late_mean $registers]
    puts [format "clock trunk: %s top registers %.1f ps, blocks %.1f ps, %d delay stages" $clock $mean $target [delay_stages $clock]]
    if {$mean + $::env(TRUNK_BALANCE_STEP) / 2.0 >= $target || [delay_stages $clock] > $::env(TRUNK_MAX_DELAY_STAGES)} {
      return
    }
    add_delay_stage $clock
  }
}

# the middle of the registers' spread, which the balance aims at, since the share bounds every register
proc mid_range {pins} {
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  return [expr {($low + $high) / 2.0}]
}

# On the routed layout, where the trunk is faster than its estimate, the delay line is trimmed to the
# measured difference by whole stages, and then the last stage takes the buffer size that brings the
# middle of the top's registers nearest the blocks' mean. Returns the names of the nets whose wires
# changed.
proc trim_delay_line {clock block_latency} {
  set target [blocks_mean $clock $block_latency]
  set registers [top_registers $clock]
  set middle [mid_range $registers]
  set stage [expr {[get_property [get_pins ${clock}_delay_0/Y] arrival_max_rise] - [get_property [get_pins ${clock}_delay_0/A] arrival_max_rise]}]
  set change [expr {round(($middle - $target) / $stage)}]
  puts [format "clock trunk: %s top registers at %.1f ps mid-range, blocks %.1f ps, %.1f ps a stage, %+d stages" $clock $middle $target $stage [expr {-$change}]]
  set nets {}
  for {set count 0} {$count < $change && [delay_stages $clock] > 1} {incr count} {
    lappend nets [[remove_delay_stage $clock] getName]
  }
  for {set count 0} {$count < -$change} {incr count} {
    lappend nets [[add_delay_stage $clock] getName]
  }

  set last [$::block findInst ${clock}_delay_[expr {[delay_stages $clock] - 1}]]
  set best ""
  foreach name $::env(TRUNK_TRIM_BUFFERS) {
    $last swapMaster [[ord::get_db] findMaster $name]
    set error [expr {abs([mid_range $registers] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best]
  puts [format "clock trunk: %s last stage %s, mid-range %.1f ps from the blocks' mean" $clock $best $best_error]
  lappend nets [[[$last findITerm A] getNet] getName] [[[$last findITerm Y] getNet] getName]
  return [lmap name $nets {expr {[$::block findNet $name] eq "NULL" ? [continue] : $name}}]
}
