set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]

# core from the synthesized cell area, grown to the final layout's area with a margin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set margin $::env(CORE_MARGIN)
set die_height $::env(DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin}]
set keepout $::env(KEEPOUT_SIZE)
set final_area [expr {$cell_area * $::env(FINAL_AREA_GROWTH) * $::env(AREA_MARGIN)}]
set core_area [expr {$final_area * 100.0 / $::env(CORE_UTILIZATION) + $keepout * $keepout}]
set core_sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set die_width [expr {$core_sites * $site_width + 2 * $margin}]
puts [format "tile: cell area %.1f um2, final estimate %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $final_area [expr {$core_sites * $site_width}] $core_height $die_width $die_height]

# A frozen outline overrides the estimate, so that a small change of the logic keeps the row and
# the top's bump lattice where they are.
if {$::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
  puts [format "tile: outline frozen at %.3f x %.3f um, %.1f%% of the estimate's core" $die_width $die_height \
    [expr {100.0 * ($die_width - 2 * $margin) / ($core_sites * $site_width)}]]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# monitor keep-out on the north edge
set keepout_x0 [expr {$margin + round(($::env(KEEPOUT_X) - $margin) / $site_width) * $site_width}]
set keepout_x1 [expr {$keepout_x0 + $keepout}]
set keepout_y0 [expr {$die_height - $keepout}]
set keepout_box [list $keepout_x0 $keepout_y0 $keepout_x1 $die_height]
puts "tile: keep-out $keepout_box"

# rows that cross the keep-out are cut, so no rail, tap or cell lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$y1 <= $keepout_y0} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set step [$site getWidth]
  set cut_x0 [expr {round($keepout_x0 * $dbu)}]
  set cut_x1 [expr {$cut_x0 + int(ceil(double($keepout) * $dbu / $step)) * $step}]
  set origin_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x0 $origin_y $orient HORIZONTAL \
    [expr {($cut_x0 - $row_x0) / $step}] $step
  odb::dbRow_create $block ${name}_east $site $cut_x1 $origin_y $orient HORIZONTAL \
    [expr {($row_x1 - $cut_x1) / $step}] $step
}
create_blockage -region $keepout_box
for {set level 1} {$level <= 6} {incr level} {
  create_obstruction -region $keepout_box -layer M$level
}

# band of free M6 tracks for the top's clock trunk
set band_y0 [expr {$::env(CLOCK_BAND_Y) - $::env(CLOCK_BAND_HEIGHT) / 2.0}]
set band_y1 [expr {$::env(CLOCK_BAND_Y) + $::env(CLOCK_BAND_HEIGHT) / 2.0}]
create_obstruction -region [list $::env(CLOCK_PIN_REACH) $band_y0 $die_width $band_y1] -layer M6

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
