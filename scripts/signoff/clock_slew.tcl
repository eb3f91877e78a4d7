set typical_limit 60.0
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNERS)

# tightest clock-path max transition of any level and mode
set limit ""
foreach sdc $::env(CLOCK_SLEW_SDCS) {
  set stream [open $sdc r]
  set text [read $stream]
  close $stream
  regsub -all {\\\n} $text " " text
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} {
      continue
    }
    set values [lsearch -all -inline -regexp [regexp -all -inline {\S+} $line] {^[0-9.]+$}]
    if {[llength $values] != 1} {
      error "unparsed line in $sdc: $line"
    }
    if {$limit eq "" || [lindex $values 0] < $limit} {
      set limit [lindex $values 0]
    }
  }
}

# without a limit, only the typical corner in func is looked at
set information 0
if {$limit eq ""} {
  if {$corner ne "TT" || $mode ne "func"} {
    exit 0
  }
  puts "note: no SDC sets a clock-path max transition"
  set information 1
  set limit $typical_limit
}

source [file dirname [info script]]/flat_load.tcl
if {!$::clock_tree_built} {
  error "clocks are ideal before the tree, so no clock slew can be measured"
}

proc slew {pin} {
  set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$value > 1e6} {
    error "no slew at [get_full_name $pin]"
  }
  return $value
}

# every pin from the clock ports through buffers, gates and muxes to the register clock pins
set pins {}
if {$information} {
  set pins [all_registers -clock_pins]
} else {
  set seen {}
  set drivers {}
  foreach clock [all_clocks] {
    lappend drivers {*}[get_property $clock sources]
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
      lappend pins $pin
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output] && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend pins $output
          lappend drivers $output
        }
      }
    }
    $members finish
  }
}
if {![llength $pins]} {
  error "no clock pin found"
}

set over 0
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set value [slew $pin]
  if {$value > $worst} {
    set worst $value
    set worst_pin [get_full_name $pin]
  }
  if {$value > $limit} {
    incr over
  }
}

set text [format "%d pins, worst %.1f ps at %s, %d over %g ps" [llength $pins] $worst $worst_pin $over $limit]
if {$information} {
  puts "note: register clock pins at TT in $mode, for information: $text"
} elseif {$over} {
  puts "FAIL clock_slew/$mode/$corner: $text"
  exit 1
} else {
  puts "pass clock_slew/$mode/$corner: $text"
}
