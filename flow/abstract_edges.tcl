set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set strip [expr {round($::env(ABSTRACT_EDGE_WIDTH) * $dbu)}]
set west_end [expr {[$die xMin] + $strip}]
set east_start [expr {[$die xMax] - $strip}]

# routing layers that the block owns
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set closed_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend closed_layers [$layer getName]
  }
}

# The next level reaches the block only in the strips along its west and east edges, in the clock
# band on M6 and on pins that cross the block, so the drawn shapes are kept there alone.
set band_bottom [expr {round(($::env(CLOCK_BAND_Y) - $::env(CLOCK_BAND_HEIGHT) / 2.0) * $dbu)}]
set band_top [expr {round(($::env(CLOCK_BAND_Y) + $::env(CLOCK_BAND_HEIGHT) / 2.0) * $dbu)}]
set open_rows [dict create M6 [list [list $band_bottom $band_top]]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] < $east_start && [$box xMax] > $west_end} {
        dict lappend open_rows [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
      }
    }
  }
}

proc in_strips {x0 x1} {
  expr {$x0 < $::west_end || $x1 > $::east_start}
}

proc in_open_rows {layer y0 y1} {
  if {[dict exists $::open_rows $layer]} {
    foreach row [dict get $::open_rows $layer] {
      if {$y0 < [lindex $row 1] && $y1 > [lindex $row 0]} {
        return 1
      }
    }
  }
  return 0
}

# The abstract writer leaves every cut out, but the next level's vias at the pins must keep their
# spacing to the block's own, so the cuts within the strips are added.
set cuts [dict create]
proc add_cuts {via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set x0 [expr {$x + [$box xMin]}]
    set x1 [expr {$x + [$box xMax]}]
    if {[in_strips $x0 $x1]} {
      dict lappend ::cuts [$layer getName] [list $x0 [expr {$y + [$box yMin]}] $x1 [expr {$y + [$box yMax]}]]
    }
  }
}

# signal wires: a via shape is the via's box moved to its place
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] || ![in_strips [$shape xMin] [$shape xMax]]} {
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set extent [$via getBBox]
    add_cuts $via [expr {[$shape xMin] - [$extent xMin]}] [expr {[$shape yMin] - [$extent yMin]}]
  }
}

# supply wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![in_strips [$box xMin] [$box xMax]]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      add_cuts $via $x $y
    }
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect_line {x0 y0 x1 y1} {
  return "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Signal pins in buckets of 1 um along y. A drawn shape that overlaps a signal pin is the pin's own
# wire, and is moved into the pin within the strip, because as an obstruction it would put a
# foreign line end next to each of the next level's wires that end on the pin.
set pin_buckets [dict create]
set bucket_size [expr {$dbu}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bucket [expr {[$box yMin] / $bucket_size}]} {$bucket <= [$box yMax] / $bucket_size} {incr bucket} {
        dict lappend pin_buckets [[$box getTechLayer] getName],$bucket $pin
      }
    }
  }
}

proc owning_pin {layer x0 y0 x1 y1} {
  for {set bucket [expr {$y0 / $::bucket_size}]} {$bucket <= $y1 / $::bucket_size} {incr bucket} {
    if {![dict exists $::pin_buckets $layer,$bucket]} {
      continue
    }
    foreach pin [dict get $::pin_buckets $layer,$bucket] {
      lassign $pin name pin_x0 pin_y0 pin_x1 pin_y1
      if {$x0 < $pin_x1 && $x1 > $pin_x0 && $y0 < $pin_y1 && $y1 > $pin_y0} {
        return $pin
      }
    }
  }
  return ""
}

# drawn obstructions: kept where the next level can come near them
set drawn [open $abstract_drawn r]
set header {}
while {[gets $drawn line] >= 0} {
  lappend header $line
  if {[string trim $line] eq "OBS"} {
    break
  }
}
if {[string trim [lindex $header end]] ne "OBS"} {
  error "abstract: no obstructions in $abstract_drawn"
}
set obstructions {}
set pin_wires [dict create]
set layer ""
set obstruction_layer ""
set kept 0
set moved 0
set dropped 0
set ended 0
while {[gets $drawn line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 3 && [lindex $words 0] eq "LAYER" && [lindex $words 2] eq ";"} {
    set layer [lindex $words 1]
    continue
  }
  if {[llength $words] == 6 && [lindex $words 0] eq "RECT" && [lindex $words 5] eq ";"} {
    lassign [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {![in_strips $x0 $x1] && ![in_open_rows $layer $y0 $y1]} {
      incr dropped
      continue
    }
    set pin [owning_pin $layer $x0 $y0 $x1 $y1]
    if {$pin eq ""} {
      if {$layer ne $obstruction_layer} {
        lappend obstructions "    LAYER $layer ;"
        set obstruction_layer $layer
      }
      lappend obstructions $line
      incr kept
      continue
    }
    incr moved
    if {[lrange $pin 1 end] eq [list $x0 $y0 $x1 $y1]} {
      continue
    }
    if {![in_open_rows $layer $y0 $y1]} {
      if {$x1 <= $east_start} {
        set x1 [expr {min($x1, $west_end)}]
      } elseif {$x0 >= $west_end} {
        set x0 [expr {max($x0, $east_start)}]
      }
    }
    dict lappend pin_wires [lindex $pin 0] $layer [rect_line $x0 $y0 $x1 $y1]
    continue
  }
  if {$words eq "END"} {
    set ended 1
    break
  }
  error "abstract: line not understood in the obstructions: $line"
}
if {!$ended} {
  error "abstract: no end of the obstructions in $abstract_drawn"
}

# pins with their own wires added to the first port
set abstract [open $abstract_file w]
set pin ""
foreach line $header {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  }
  if {$line eq "    END" && [dict exists $pin_wires $pin]} {
    foreach {layer rect} [dict get $pin_wires $pin] {
      puts $abstract "      LAYER $layer ;"
      puts $abstract "   $rect"
    }
    dict unset pin_wires $pin
  }
  puts $abstract $line
}
if {[dict size $pin_wires] > 0} {
  error "abstract: no port found for pins [dict keys $pin_wires]"
}
foreach line $obstructions {
  puts $abstract $line
}

# each owned layer closed between the strips, but for its open rows
foreach layer $closed_layers {
  puts $abstract "    LAYER $layer ;"
  set rows {}
  if {[dict exists $open_rows $layer]} {
    set rows [lsort -integer -index 0 [dict get $open_rows $layer]]
  }
  set y [$die yMin]
  foreach row $rows {
    lassign $row row_y0 row_y1
    if {$row_y0 > $y} {
      puts $abstract [rect_line $west_end $y $east_start $row_y0]
    }
    set y [expr {max($y, $row_y1)}]
  }
  if {$y < [$die yMax]} {
    puts $abstract [rect_line $west_end $y $east_start [$die yMax]]
  }
}

# cuts in the strips
set cut_count 0
foreach layer [lsort [dict keys $cuts]] {
  puts $abstract "    LAYER $layer ;"
  foreach cut [lsort -unique [dict get $cuts $layer]] {
    puts $abstract [rect_line {*}$cut]
    incr cut_count
  }
}

puts $abstract "  END"
while {[gets $drawn line] >= 0} {
  puts $abstract $line
}
close $drawn
close $abstract
puts "abstract: kept $kept, moved $moved into their pins and dropped $dropped drawn obstructions, added $cut_count cuts within [microns $strip] um of the west and east edges"
