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
  # The first hop stands beside the port, as the trunk's first buffer does, so that the port's
  # driver sees a short wire.
  set net [add_buffer ${clock}_hop_0 $::trunk_master $::port_x [expr {$pin_y - 2.0}] $source]
  set hop_x [expr {$::feed_x - 10.0}]
  for {set hop 1} {$hop < $::env(TRUNK_DELAY_HOPS)} {incr hop} {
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

# Each SRAM takes the nearest deepest leaf that carries no other SRAM: an SRAM's clock pin loads a
# leaf like several registers, and two of them on one leaf broke the clock-slew limit.
proc hang_srams {} {
  set taken {}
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
      if {[[[$inst findITerm Y] getNet] getName] in $taken} {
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
    lappend taken [$best getName]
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
# measured difference by whole stages. Then one stage more, as many or one fewer, each with every
# buffer size on its last two stages, are timed, and the one that brings the middle of the top's
# registers nearest the blocks' mean is kept. Returns the names of the delay line's nets.
proc set_delay_stages {clock count} {
  while {[delay_stages $clock] > $count} {
    remove_delay_stage $clock
  }
  while {[delay_stages $clock] < $count} {
    add_delay_stage $clock
  }
}

proc trim_delay_line {clock block_latency} {
  set target [blocks_mean $clock $block_latency]
  set registers [top_registers $clock]
  set middle [mid_range $registers]
  set stage [expr {[get_property [get_pins ${clock}_delay_0/Y] arrival_max_rise] - [get_property [get_pins ${clock}_delay_0/A] arrival_max_rise]}]
  set change [expr {round(($middle - $target) / $stage)}]
  set count [expr {max(2, [delay_stages $clock] - $change)}]
  puts [format "clock trunk: %s top registers at %.1f ps mid-range, blocks %.1f ps, %.1f ps a stage, %d stages for %d" \
    $clock $middle $target $stage $count [delay_stages $clock]]

  set best ""
  foreach stages [list [expr {$count - 1}] $count [expr {$count + 1}]] {
    if {$stages < 2} {
      continue
    }
    set_delay_stages $clock $stages
    set last [$::block findInst ${clock}_delay_[expr {$stages - 1}]]
    set before [$::block findInst ${clock}_delay_[expr {$stages - 2}]]
    foreach first $::env(TRUNK_TRIM_BUFFERS) {
      $before swapMaster [[ord::get_db] findMaster $first]
      foreach second $::env(TRUNK_TRIM_BUFFERS) {
        $last swapMaster [[ord::get_db] findMaster $second]
        set error [expr {[mid_range $registers] - $target}]
        if {$best eq "" || abs($error) < abs([lindex $best 3])} {
          set best [list $stages $first $second $error]
        }
      }
    }
    $before swapMaster $::delay_master
    $last swapMaster $::delay_master
  }
  lassign $best stages first second error
  set_delay_stages $clock $stages
  [$::block findInst ${clock}_delay_[expr {$stages - 2}]] swapMaster [[ord::get_db] findMaster $first]
  [$::block findInst ${clock}_delay_[expr {$stages - 1}]] swapMaster [[ord::get_db] findMaster $second]
  puts [format "clock trunk: %s %d stages, the last two %s and %s, mid-range %+.1f ps from the blocks' mean" \
    $clock $stages $first $second [expr {[mid_range $registers] - $target}]]

  set nets {}
  for {set index 0} {$index < $stages} {incr index} {
    set inst [$::block findInst ${clock}_delay_$index]
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  return [lsort -unique $nets]
}

# Registers that a clock gate does not delay hang closer to the root than those behind the gates,
# so their leaves come early. Each leaf whose registers are on average more than
# LEAF_BALANCE_THRESHOLD ahead of the median register gets a buffer in front of it, and a second where
# one is not enough, each of the size that brings the leaf's mean nearest the median. Returns the
# names of the nets whose wires change.
proc leaf_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc balance_leaves {clock} {
  set registers [top_registers $clock]
  set arrivals [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set latest [lindex $arrivals end]
  set leaves [dict create]
  foreach pin $registers {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict lappend leaves [get_full_name [get_property $driver instance]] $pin
  }

  set nets {}
  set count 0
  dict for {name pins} $leaves {
    set early [expr {$median - [late_mean $pins]}]
    if {$early <= $::env(LEAF_BALANCE_THRESHOLD)} {
      continue
    }
    set inst [$::block findInst $name]
    set input [leaf_input $inst]
    set output [[$inst getFirstOutput] getNet]
    if {$input eq "" || [llength [$output getITerms]] != [llength $pins] + 1} {
      puts [format "clock trunk: %s leaf %s %.1f ps early, left as it is: not a buffer or gate that drives only registers" $clock $name $early]
      continue
    }
    lassign [$input getAvgXY] found x y
    set sizes {}
    for {set stage 0} {$stage < 2 && [expr {$median - [late_mean $pins]}] > $::env(LEAF_BALANCE_THRESHOLD) / 2.0} {incr stage} {
      set before_error [expr {abs($median - [late_mean $pins])}]
      set parent [$input getNet]
      set buffer [place_cell ${clock}_leaf_delay_$count $::delay_master [micron $x] [micron $y]]
      set net [odb::dbNet_create $::block ${clock}_leaf_delay_${count}_out]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      $input disconnect
      $input connect $net
      [$buffer findITerm Y] connect $net
      lappend nets [$parent getName] [$net getName]
      incr count
      set best ""
      foreach size $::env(TRUNK_TRIM_BUFFERS) {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set error [expr {abs($median - [late_mean $pins])}]
        if {$best eq "" || $error < $best_error} {
          set best $size
          set best_error $error
        }
      }
      # A buffer that leaves the leaf further from the median than it was is taken out again, unless
      # the leaf still ends before the latest register: the share bounds the earliest and the latest
      # register against the blocks' mean, so an early leaf moved inside the range only narrows it.
      $buffer swapMaster [[ord::get_db] findMaster $best]
      set leaf_latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
      if {$best_error >= $before_error && $leaf_latest >= $latest} {
        $input disconnect
        $input connect $parent
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set nets [lrange $nets 0 end-2]
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster $best]
      lappend sizes $best
      set input [$buffer findITerm A]
    }
    if {$sizes eq ""} {
      puts [format "clock trunk: %s leaf %s, %d registers %.1f ps early, left as it is: a buffer would make it later still" \
        $clock $name [llength $pins] $early]
      continue
    }
    puts [format "clock trunk: %s leaf %s, %d registers %.1f ps early, now %+.1f ps after %s" $clock $name [llength $pins] \
      $early [expr {[late_mean $pins] - $median}] [join $sizes " and "]]
  }
  return [lsort -unique $nets]
}

# the spread of the top's registers against the blocks' mean, for the log
proc report_balance {clock block_latency} {
  set registers [top_registers $clock]
  set arrivals [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
  set target [blocks_mean $clock $block_latency]
  puts [format "clock trunk: %s %d top registers at %.1f to %.1f ps, blocks' mean %.1f ps, worst %.1f ps off" $clock \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target \
    [expr {max($target - [lindex $arrivals 0], [lindex $arrivals end] - $target)}]]
}
