# spare clusters on a regular grid over the level's logic rows, for metal-only fixes
proc spare_region {block} {
  set blocks {}
  set hard {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [$blockage getBBox]
    }
  }
  set west_of_blocks 1e12
  foreach box $blocks {
    if {[$box xMin] > 0} {
      set west_of_blocks [expr {min($west_of_blocks, [$box xMin])}]
    }
  }

  # rows west of the first hardened block and clear of hard blockages, such as a closed channel
  set region {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $west_of_blocks} {
      continue
    }
    set blocked 0
    foreach other $hard {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  return [list $region $hard]
}

# the row under a point, or the nearest one at the same height
proc spare_row {block x y} {
  set best ""
  set best_distance 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc insert_spares {list_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)
  lassign [spare_region $block] region hard
  lassign $region x0 y0 x1 y1
  set columns $::env(SPARE_COLUMNS)
  set rows $::env(SPARE_ROWS)
  set pitch_x [expr {double($x1 - $x0) / $columns}]
  set pitch_y [expr {double($y1 - $y0) / $rows}]
  set band_y0 [expr {round(($::env(CLOCK_BAND_Y) - $::env(CLOCK_BAND_HEIGHT) / 2.0) * $dbu)}]
  set band_y1 [expr {round(($::env(CLOCK_BAND_Y) + $::env(CLOCK_BAND_HEIGHT) / 2.0) * $dbu)}]
  puts [format "spares: grid of %d x %d over %.3f %.3f %.3f %.3f um, pitch %.3f x %.3f um" $columns $rows \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

  # cells already fixed in the rows, such as taps and end caps
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend fixed [$inst getBBox]
    }
  }

  set low_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  set low_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
  set high_master [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
  set clusters 0
  set cells 0
  set area 0.0
  set skipped {}
  set list [open $list_file w]
  puts $list "# instance master x_um y_um orient tied_inputs"
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set cluster [format "%sc%d_r%02d" $prefix $column $row_index]
      set point_x [expr {round($x0 + ($column + 0.5) * $pitch_x)}]
      set point_y [expr {round($y0 + ($row_index + 0.5) * $pitch_y)}]

      # cluster cells side by side, a spare clock gate in every few clusters
      set kinds {}
      foreach cell $::env(SPARE_CELLS) {
        lappend kinds $cell
      }
      if {($row_index * $columns + $column) % $::env(SPARE_GATE_EVERY) == 0} {
        lappend kinds $::env(SPARE_GATE_CELL)
      }
      set width [expr {[$low_master getWidth] + [$high_master getWidth]}]
      foreach kind $kinds {
        set width [expr {$width + [[$db findMaster $kind] getWidth]}]
      }

      set in_blockage 0
      foreach box $hard {
        if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
          set in_blockage 1
        }
      }
      if {$in_blockage} {
        lappend skipped "$cluster (keep-out)"
        continue
      }
      set row [spare_row $block $point_x $point_y]
      if {$row eq ""} {
        lappend skipped "$cluster (no row)"
        continue
      }
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set cluster_y0 [$row_box yMin]
      set cluster_y1 [$row_box yMax]
      if {$cluster_y0 < $band_y1 && $band_y0 < $cluster_y1} {
        lappend skipped "$cluster (clock band)"
        continue
      }

      # the first start from the grid point outward that clears fixed cells and hard blockages
      set origin_x [lindex [$row getOrigin] 0]
      set start [expr {$origin_x + round(double($point_x - $width / 2 - $origin_x) / $site_width) * $site_width}]
      set placed_x ""
      for {set step 0} {$step < 200} {incr step} {
        set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
        set candidate [expr {$start + $offset}]
        if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} {
          continue
        }
        set clear 1
        foreach box [concat $fixed $hard] {
          if {$candidate < [$box xMax] && [$box xMin] < $candidate + $width && $cluster_y0 < [$box yMax] && [$box yMin] < $cluster_y1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set placed_x $candidate
          break
        }
      }
      if {$placed_x eq ""} {
        lappend skipped "$cluster (no free span)"
        continue
      }

      # the low tie feeds every input of the cluster; the high tie stays free for a fix
      set low [odb::dbNet_create $block ${cluster}_low]
      set x $placed_x
      set ties [list tielo [$low_master getName] tiehi [$high_master getName]]
      foreach {name master_name} [concat $ties [spare_names $kinds]] {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${cluster}_$name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $cluster_y0
        $inst setPlacementStatus FIRM
        set x [expr {$x + [$master getWidth]}]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        incr cells
        if {$name eq "tielo"} {
          [$inst findITerm $low_pin] connect $low
        }
        set tied {}
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
            $iterm connect $low
            lappend tied "[[$iterm getMTerm] getName]=[$low getName]"
          }
        }

        # Flip-flops and clock gates stay movable by the tools' own rules: their clock pins are tied,
        # so the tree builder never reaches them.
        set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
        if {!$sequential} {
          $inst setDoNotTouch 1
        }
        puts $list [format "%s %s %.3f %.3f %s %s" [$inst getName] [$master getName] \
          [expr {double($x - [$master getWidth]) / $dbu}] [expr {double($cluster_y0) / $dbu}] [$inst getOrient] \
          [expr {$tied eq "" ? "-" : [join $tied ,]}]]
      }
      $low setDoNotTouch 1
      incr clusters
    }
  }
  close $list
  global_connect
  puts [format "spares: %d clusters, %d cells, %.1f um2" $clusters $cells $area]
  foreach line $skipped {
    puts "spares: no cluster at $line"
  }
}

# instance names by kind, numbered within the cluster
proc spare_names {masters} {
  set names {}
  set counts [dict create]
  foreach master $masters {
    regexp {^(.*?)x[0-9p]+_} $master -> kind
    set kind [string tolower $kind]
    dict incr counts $kind
    lappend names ${kind}_[dict get $counts $kind] $master
  }
  return $names
}
