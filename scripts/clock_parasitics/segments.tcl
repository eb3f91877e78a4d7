source scripts/signoff/flat_load.tcl

set corner $::env(CHECK_CORNERS)
set out [open $::env(TRACE_OUT) w]
puts $out "pin\tkind\tlate_ps\tearly_ps\tslew_ps"

proc arrival {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]
}

# top clock cells
foreach cell [get_cells -quiet {clk_* clkbuf_*}] {
  foreach pin [get_pins -of_objects $cell] {
    if {![sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      continue
    }
    lassign [arrival $pin] late early slew
    puts $out [format "%s\t%s\t%s\t%s\t%s" [get_full_name $pin] top_cell $late $early $slew]
  }
}

# first loads inside each tile
foreach instance $tile_instances {
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input" && [string match $instance/* $name]} {
      lassign [arrival $pin] late early slew
      puts $out [format "%s\t%s\t%s\t%s\t%s" $name tile_pin $late $early $slew]
    }
  }
}

# every register clock pin and the leaf that drives it
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  lassign [arrival $pin] late early slew
  puts $out [format "%s\t%s\t%s\t%s\t%s" [get_full_name $pin] register:[get_full_name [lindex $driver 0]] $late $early $slew]
}
close $out
