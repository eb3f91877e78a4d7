# every port on the west edge, on M6 over the SRAM column, five tracks apart
set track_offset 0.016
set track_pitch 0.064
set pin_pitch [expr {5 * $track_pitch}]
set group_gap 2.0

proc on_track {y} {
  return [expr {$::track_offset + round(($y - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

proc bits {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_column {names y step} {
  foreach name $names {
    place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  return $y
}

# clocks, resets, ring and scan around the band of the clock trunk
set control [concat clk ring_clk rst_n ring_rst_n ring_sdi ring_shift ring_update ring_sdo scan_en \
  [bits scan_in*] [bits scan_out*]]
set control_top [on_track [expr {$::env(CLOCK_BAND_Y) + [llength $control] * $pin_pitch / 2.0}]]
set control_bottom [on_track [expr {$control_top - ([llength $control] - 1) * $pin_pitch}]]
place_column $control $control_top [expr {-$pin_pitch}]

# pixel port to the north beside the input buffers, block port to the south beside the output buffers
set pixel [bits {pix_valid pix_ready pix_signed pix_addr* pix_data*}]
place_column $pixel [on_track [expr {$control_top + $group_gap}]] $pin_pitch
set block [bits {blk_valid blk_ready blk_addr* blk_data*}]
place_column $block [on_track [expr {$control_bottom - $group_gap}]] [expr {-$pin_pitch}]
