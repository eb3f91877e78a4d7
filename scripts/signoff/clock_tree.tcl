set corner $::env(CHECK_CORNERS)
if {$corner ni {SS FF}} {
  error "the clock limits are read at SS or FF, one corner a run, not $corner"
}
source [file dirname [info script]]/flat_load.tcl

set insertion_limit 595.0
set skew_limit 100.0
set tile_pin_limit 30.0
set top_offset_limit 20.0
set tile_spread_limit 40.0

set out $::env(REPORT_DIR)
file mkdir $out
if {!$::clock_tree_built} {
  error "clocks are ideal before the tree, so no insertion can be measured"
}

# latency of each register, midway between the early and the late arrival
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end]
}

# spare flip-flops and clock gates, whose clock pins are tied
set spares [spare_clock_pins]
set spares_on_clock 0
foreach name [dict keys $spares] {
  if {[sta::is_clock [get_pins $name]]} {
    incr spares_on_clock
  }
}
puts "note: [dict size $spares] clock pins of listed spare flip-flops and clock gates left out, $spares_on_clock of them on a clock"

set group_of {}
foreach instance $tile_instances {
  dict set group_of $instance/ $instance
}
set arrivals {}
set table [open $out/clock_arrivals_$corner.tsv w]
puts $table "pin\tgroup\tlatency_ps"
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $spares $name]} {
    continue
  }
  set group top
  set slash [string first / $name]
  if {$slash > 0 && [dict exists $group_of [string range $name 0 $slash]]} {
    set group [dict get $group_of [string range $name 0 $slash]]
  }
  set time [latency $pin]
  dict lappend arrivals $group $time
  puts $table [format "%s\t%s\t%.2f" $name $group $time]
}
close $table
if {![dict exists $arrivals top]} {
  error "no top register on clk"
}
foreach instance $tile_instances {
  if {![dict exists $arrivals $instance]} {
    error "no register on clk inside $instance"
  }
}

# The limits hold at SS, and the top registers' share at FF as well, because the top's chain of cells and the
# tiles' wire-heavy trees scale differently between corners. Other figures at FF are printed as notes.
set judged_at_ff {top_registers}
set failed 0
proc judge {name value limit text} {
  set line [format "%s/%s: %s, limit %g ps, margin %.1f ps" $name $::corner $text $limit [expr {$limit - $value}]]
  if {$::corner eq "FF" && $name ni $::judged_at_ff} {
    puts "note $line"
  } elseif {$value <= $limit} {
    puts "pass $line"
  } else {
    puts "FAIL $line"
    incr ::failed
  }
}

# whole tree
set everything [concat {*}[dict values $arrivals]]
lassign [spread $everything] earliest latest
judge insertion $latest $insertion_limit [format "%.1f ps at the latest of %d registers" $latest [llength $everything]]
judge skew [expr {$latest - $earliest}] $skew_limit [format "%.1f ps (%.1f to %.1f ps)" [expr {$latest - $earliest}] $earliest $latest]

# tile clock pins, taken at the loads of each tile's clk net
set pin_times {}
foreach instance $tile_instances {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input" && [string match $instance/* $name] && ![dict exists $spares $name]} {
      lappend loads [latency $pin]
    }
  }
  if {![llength $loads]} {
    error "no load on the clk net inside $instance"
  }
  lappend pin_times [lindex [spread $loads] 0]
}
lassign [spread $pin_times] earliest latest
judge tile_pins [expr {$latest - $earliest}] $tile_pin_limit \
  [format "tile clock pins at %s ps, spread %.1f ps" [join [lmap time $pin_times {format %.1f $time}] ", "] [expr {$latest - $earliest}]]

# top registers against the mean of the tiles' registers
set tile_times [concat {*}[lmap instance $tile_instances {dict get $arrivals $instance}]]
set mean [expr {[tcl::mathop::+ {*}$tile_times] / [llength $tile_times]}]
lassign [spread [dict get $arrivals top]] earliest latest
set offset [expr {max($latest - $mean, $mean - $earliest)}]
judge top_registers $offset $top_offset_limit \
  [format "%d top registers at %.1f to %.1f ps, tiles' mean %.1f ps, %.1f ps off" [llength [dict get $arrivals top]] $earliest $latest $mean $offset]

# SRAM clock pins, for information
set sram_times {}
foreach sram [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sram_times [latency $pin]
    }
  }
}
if {[llength $sram_times]} {
  lassign [spread $sram_times] earliest latest
  puts [format "note: %d SRAM clock pins at %.1f to %.1f ps" [llength $sram_times] $earliest $latest]
}

# inside each tile
foreach instance $tile_instances {
  lassign [spread [dict get $arrivals $instance]] earliest latest
  judge tile_spread/$instance [expr {$latest - $earliest}] $tile_spread_limit \
    [format "%.1f to %.1f ps" $earliest $latest]
}

if {$failed} {
  puts "clock tree at $corner: $failed limits missed"
  exit 1
}
puts "clock tree at $corner: every limit met"
