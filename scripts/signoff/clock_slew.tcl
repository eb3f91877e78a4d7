set mode $::env(CHECK_MODE)
set corners $::env(CHECK_CORNERS)

# tightest clock-path max transition of any level and mode, which the mode's own SDC must set as well
set limit ""
set sources {}
foreach sdc [lsort -unique [concat $::env(MODE_SDC) $::env(CLOCK_SLEW_SDCS)]] {
  set stream [open $sdc r]
  set lines [split [read $stream] "\n"]
  close $stream
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set number [expr {$index + 1}]
    set line [lindex $lines $index]
    while {[string index $line end] eq "\\" && $index + 1 < [llength $lines]} {
      incr index
      set line "[string range $line 0 end-1] [lindex $lines $index]"
    }
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} {
      continue
    }
    set values [lsearch -all -inline -regexp [regexp -all -inline {\S+} $line] {^[0-9.]+$}]
    if {[llength $values] != 1} {
      error "unparsed line in $sdc: $line"
    }
    lappend sources $sdc:$number
    if {$limit eq "" || [lindex $values 0] < $limit} {
      set limit [lindex $values 0]
    }
  }
}
if {$limit eq ""} {
  error "no SDC sets a clock-path max transition"
}
if {![llength [lsearch -all -glob $sources $::env(MODE_SDC):*]]} {
  error "$::env(MODE_SDC) sets no clock-path max transition"
}
puts "note: limit $limit ps, the tightest set_max_transition -clock_path of [join $sources {, }]"

source [file dirname [info script]]/flat_load.tcl
if {!$::clock_tree_built} {
  error "clocks are ideal before the tree, so no clock slew can be measured"
}

# spare flip-flops and clock gates, whose clock pins are tied
set spares [spare_clock_pins]

# every pin from the clock ports through buffers, gates and muxes to the register and macro clock pins
set registers {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $spares $name]} {
    dict set registers $name 1
  }
}
set tile_loads {}
foreach instance $tile_instances {
  foreach port {clk ring_clk} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
      if {[get_property $pin direction] eq "input" && [string match $instance/* [get_full_name $pin]]} {
        dict set tile_loads [get_full_name $pin] 1
      }
    }
  }
}
set pins {}
set kinds {}
set seen {}
set reached {}
set drivers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![dict exists $seen $source]} {
      dict set seen $source 1
      lappend pins $source
      dict incr kinds port
      lappend drivers $source
    }
  }
}
while {[llength $drivers]} {
  set driver [lindex $drivers end]
  set drivers [lrange $drivers 0 end-1]
  set members [$driver connected_pin_iterator]
  while {[$members has_next]} {
    set pin [$members next]
    if {![$pin is_leaf] || [get_property $pin direction] ne "input" || [dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    set name [get_full_name $pin]
    if {[dict exists $spares $name]} {
      dict set spares $name 1
      continue
    }
    lappend pins $pin
    dict set reached $name 1
    set tree_cell 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {![sta::is_clock $output]} {
        continue
      }
      set tree_cell 1
      if {![dict exists $seen $output]} {
        dict set seen $output 1
        lappend pins $output
        lappend drivers $output
        dict incr kinds "cell output"
      }
    }
    if {[dict exists $tile_loads $name]} {
      dict incr kinds "tile clock pin load"
    }
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      dict incr kinds "macro clock pin"
    } elseif {$tree_cell} {
      dict incr kinds "cell input"
    } elseif {[dict exists $registers $name]} {
      dict incr kinds "register clock pin"
    } else {
      dict incr kinds "other load"
    }
  }
  $members finish
}

# every register and tile clock pin must lie on a traced tree
set missed {}
foreach name [concat [dict keys $registers] [dict keys $tile_loads]] {
  if {![dict exists $reached $name]} {
    lappend missed $name
  }
}
if {[llength $missed]} {
  error "[llength $missed] register or tile clock pins lie on no traced clock tree, such as [lrange $missed 0 2]"
}
if {![dict exists $kinds "register clock pin"]} {
  error "no register clock pin found"
}
puts "note: $mode traces [llength $pins] pins: [join [lmap {kind count} $kinds {format "%ss %d" $kind $count}] {, }]"
puts "note: [dict size $spares] clock pins of listed spare flip-flops and clock gates left out,\
  [llength [lsearch -all [dict values $spares] 1]] of them on a traced tree"

# worst of rise and fall at each corner, as the timer reports it for that corner alone
set out $::env(REPORT_DIR)
file mkdir $out
set table [open $out/clock_slew_$mode.tsv w]
puts $table "pin\t[join [lmap corner $corners {format %s_ps $corner}] \t]"
foreach corner $corners {
  dict set scenes $corner [sta::find_scenes $corner]
  dict set over $corner 0
  dict set worst $corner 0.0
  dict set worst_pin $corner ""
}
foreach pin $pins {
  set name [get_full_name $pin]
  set row [list $name]
  foreach corner $corners {
    set value 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [dict get $scenes $corner] max 0 3]
        if {![string is double -strict $slew] || $slew > 1e6} {
          error "no slew at $name at $corner: $slew"
        }
        set value [expr {max($value, $slew)}]
      }
    }
    lappend row [format %.1f $value]
    if {$value > [dict get $worst $corner]} {
      dict set worst $corner $value
      dict set worst_pin $corner $name
    }
    if {$value > $limit} {
      dict incr over $corner
    }
  }
  puts $table [join $row \t]
}
close $table

set failed 0
foreach corner $corners {
  set text [format "%d pins, worst %.1f ps at %s, %d over %g ps, margin %.1f ps" [llength $pins] \
    [dict get $worst $corner] [dict get $worst_pin $corner] [dict get $over $corner] $limit \
    [expr {$limit - [dict get $worst $corner]}]]
  if {[dict get $over $corner]} {
    puts "FAIL clock_slew/$mode/$corner: $text"
    incr failed
  } else {
    puts "pass clock_slew/$mode/$corner: $text"
  }
}
if {$failed} {
  exit 1
}
