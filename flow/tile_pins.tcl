set die_box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]

# link pins sit on M4 tracks, three tracks apart, each west pin level with its east partner
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {3 * $track_pitch}]
set band_y0 [expr {$::env(CLOCK_BAND_Y) - $::env(CLOCK_BAND_HEIGHT) / 2.0}]
set band_y1 [expr {$::env(CLOCK_BAND_Y) + $::env(CLOCK_BAND_HEIGHT) / 2.0}]
set group_gap 1.0

proc on_track {y phase} {
  set track [expr {int(round(($y - $::track_offset) / $::track_pitch))}]
  set track [expr {$track - ($track % 3) + $phase}]
  return [expr {$::track_offset + $track * $::track_pitch}]
}

proc place_pair {west east y} {
  place_pin -pin_name $west -layer M4 -location [list 0 $y] -force_to_die_boundary
  if {$east ne ""} {
    place_pin -pin_name $east -layer M4 -location [list $::die_width $y] -force_to_die_boundary
  }
}

proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set partners {
  tex_in_ tex_out_ cand_in_ cand_out_ ret_out_ ret_in_
  ring_in_ ring_out_ ring_ret_out_ ring_ret_in_
  ring_rst_in ring_rst_out rst_in rst_out scan_en_in scan_en_out
}

# The candidate chain and the return path share fields, so their bits alternate: at tile 7 each
# U-turn from cand_out to ret_in is then one short jog in the east strip.
proc interleaved {first second} {
  set names {}
  foreach name [bits $first] {
    lappend names $name
    set partner [string map [list [string trimright $first *] [string trimright $second *]] $name]
    if {[llength [get_ports -quiet $partner]] > 0} {
      lappend names $partner
    }
  }
  return $names
}

set west_order [concat [bits {tex_in_* rst_in scan_en_in}] [list GAP] \
  [interleaved cand_in_* ret_out_*] [list GAP] \
  [interleaved ring_in_* ring_ret_out_*] ring_rst_in [bits tile_id*]]

# from the south, skipping the clock band
set y [on_track $::env(LINK_PINS_FROM) 0]
foreach west $west_order {
  if {$west eq "GAP"} {
    set y [on_track [expr {$y + $group_gap}] 0]
    continue
  }
  if {$y > $band_y0 - $group_gap && $y < $band_y1 + $group_gap} {
    set y [on_track [expr {$band_y1 + $group_gap}] 0]
  }
  set east ""
  if {![string match tile_id* $west]} {
    set east [string map $partners $west]
  }
  place_pair $west $east $y
  set y [expr {$y + $pin_pitch}]
}

# clocks on M6 inside the band, where the top's trunk reaches them
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$::env(CLOCK_BAND_Y) - 0.48}]] -force_to_die_boundary
place_pin -pin_name ring_clk -layer M6 -location [list 0 [expr {$::env(CLOCK_BAND_Y) + 0.48}]] -force_to_die_boundary

# scan segments in chain order from the south, one track off the link pins, below the keep-out
set margin $::env(CORE_MARGIN)
set slot_height [expr {($die_height - $::env(KEEPOUT_SIZE) - $margin) / 18.0}]
for {set chain 0} {$chain < 9} {incr chain} {
  foreach {direction slot} [list east [expr {2 * $chain}] west [expr {2 * $chain + 1}]] {
    set y [on_track [expr {$margin + ($slot + 0.5) * $slot_height}] 1]
    if {$direction eq "east"} {
      place_pair "scan_east_in\[$chain\]" "scan_east_out\[$chain\]" $y
    } else {
      place_pair "scan_west_out\[$chain\]" "scan_west_in\[$chain\]" $y
    }
  }
}
