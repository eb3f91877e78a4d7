set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
proc to_sites {length} {
  return [expr {ceil($length / $::site_width - 1e-6) * $::site_width}]
}

# macros by query
set tiles {}
foreach name $::env(TILE_INSTANCES) {
  lappend tiles [$block findInst $name]
}
set input_srams {}
set output_srams {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] eq "bce_tile"} {
    continue
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    if {[string match $::env(INPUT_SRAMS) [$inst getName]]} {
      lappend input_srams $inst
    } elseif {[string match $::env(OUTPUT_SRAMS) [$inst getName]]} {
      lappend output_srams $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set input_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $input_srams]
set output_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $output_srams]

set sram_width [expr {double([[[lindex $input_srams 0] getMaster] getWidth]) / $dbu}]

# west region from the final area of the cells, grown with a margin, and of the SRAMs at the
# utilization target; then the row of tiles with a channel before each and the east strip for the U-turns
set die_height $::env(DIE_HEIGHT)
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set channel $::env(CHANNEL_WIDTH)
set final_area [expr {$cell_area * $::env(FINAL_AREA_GROWTH) * $::env(AREA_MARGIN) + $sram_area}]
set core_height [expr {$die_height - 2 * $::env(CORE_MARGIN)}]
set west_width [to_sites [expr {$final_area * 100.0 / $::env(CORE_UTILIZATION) / $core_height}]]
if {[info exists ::env(WEST_WIDTH)] && $::env(WEST_WIDTH) ne ""} {
  puts [format "top: west region sized at %.3f um, frozen at %.3f um" $west_width $::env(WEST_WIDTH)]
  set west_width $::env(WEST_WIDTH)
}

# Each tile starts on a common multiple of the site width and of the M1 to M6 track pitches
# across the row (0.054, 0.036 and 0.048 um), so that the tile's own tracks continue the top's.
# A tile half a track off left end-of-line faults along its edge in the top's route.
set tile_grid 0.432
proc to_grid {length} {
  return [expr {ceil($length / $::tile_grid - 1e-6) * $::tile_grid}]
}
set tile_pitch [to_grid [expr {$tile_width + $channel}]]
set first_tile [to_grid [expr {$west_width + $channel}]]
set die_width [expr {$first_tile + [llength $tiles] * $tile_pitch}]
puts [format "top: cells %.1f um2, SRAMs %.1f um2, west region %.3f um, tile pitch %.3f um, die %.3f x %.3f um" \
  $cell_area $sram_area $west_width $tile_pitch $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(MAKE_TRACKS)

# SRAM column flush with the west edge, mirrored so that the M4 pins face the logic; output
# buffers to the south, input buffers to the north beside the pixel port. The six are spread evenly
# over the height, so that the column's supply straps have room between them, and each origin sits
# on the M4 track pitch, which puts every pin on a track (the pins' centres are whole pitches up).
set m4_pitch 0.048
set srams [concat $output_srams $input_srams]
set sram_heights 0.0
foreach inst $srams {
  set sram_heights [expr {$sram_heights + double([[$inst getMaster] getHeight]) / $dbu}]
}
set spacing [expr {($die_height - $sram_heights) / ([llength $srams] + 1)}]
if {$spacing < $::env(SRAM_SPACING)} {
  error "the SRAM column does not fit: $spacing um between SRAMs, at least $::env(SRAM_SPACING)"
}
set y $spacing
foreach inst $srams {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set origin [expr {round($y / $m4_pitch) * $m4_pitch}]
  place_macro -macro_name [$inst getName] -location [list 0 $origin] -orientation MY -exact
  $inst setPlacementStatus FIRM
  puts [format "top: %s at y %.3f um" [$inst getName] $origin]
  set y [expr {$y + $height + $spacing}]
}

# tiles in one row, tile 0 next to the logic
set x $first_tile
foreach inst $tiles {
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $tile_pitch}]
}

# the tile whose keep-out lies nearest the monitor is closed on the top's layers too
set monitor_x [expr {$::env(MONITOR_SHARE) * $die_width}]
set best ""
foreach inst $tiles {
  set x0 [expr {double([[$inst getBBox] xMin]) / $dbu + $::env(KEEPOUT_X)}]
  set distance [expr {abs($x0 + $::env(KEEPOUT_SIZE) / 2.0 - $monitor_x)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
    set monitor_box [list $x0 [expr {$die_height - $::env(KEEPOUT_SIZE)}] \
      [expr {$x0 + $::env(KEEPOUT_SIZE)}] $die_height]
  }
}
foreach layer {M7 M8 M9} {
  create_obstruction -region $monitor_box -layer $layer
}
puts [format "top: monitor keep-out in %s at %.3f %.3f %.3f %.3f, centre at %.1f%% of the die length" [$best getName] \
  {*}$monitor_box [expr {100.0 * ([lindex $monitor_box 0] + $::env(KEEPOUT_SIZE) / 2.0) / $die_width}]]

# rows only in the west region, the channels and the east strip, each a piece of its own; a strip
# beside the SRAM column stays free for the buffers on its pins
set step [$site getWidth]
set sram_edge [expr {[to_sites [expr {$sram_width + $::env(SRAM_HALO)}]] * $dbu}]
set pieces [list $sram_edge [expr {$west_width * $dbu}] [expr {$west_width * $dbu}]]
foreach inst $tiles {
  lappend pieces [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend pieces [expr {$die_width * $dbu}]

# Rows stop a core margin short of the south and north edges, as in the tile, so that no rail,
# strap or end cap reaches past the outline.
set row_bottom [expr {round($::env(CORE_MARGIN) * $dbu)}]
set row_top [expr {round(($die_height - $::env(CORE_MARGIN)) * $dbu)}]
foreach row [$block getRows] {
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set row_height [[$row getSite] getHeight]
  odb::dbRow_destroy $row
  if {$origin_y < $row_bottom || $origin_y + $row_height > $row_top} {
    continue
  }
  set index 0
  foreach {x0 x1} $pieces {
    set x0 [expr {round($x0)}]
    odb::dbRow_create $block ${name}_$index $site $x0 $origin_y $orient HORIZONTAL \
      [expr {round(($x1 - $x0) / $step)}] $step
    incr index
  }
}

# The channel next to the logic is closed between its end caps, so that legalization cannot spill
# logic into it. The other channels and the east strip are blocked softly: they take the tie
# cells of their tile's tile_id pins, since the top has no horizontal layer across a tile.
set cap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set die_top [expr {round($die_height * $dbu)}]
foreach {x0 x1} [lrange $pieces 2 end] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0) + $cap_width}] 0 [expr {round($x1) - $cap_width}] $die_top]
  if {$x0 != [lindex $pieces 2]} {
    $blockage setSoft
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
