set level $::env(LEVEL)
set views $::env(VIEW_DIR)
set figures [open $::env(FIGURES) a]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_lef $views/$level.lef
read_def $views/$level.def

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die [$block getDieArea]
set abstract [$db findMaster $level]
if {$abstract eq "NULL"} {
  error "$level: the LEF has no macro $level"
}

# outline
if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy] || [$die xMin] != 0 || [$die yMin] != 0} {
  error "$level: the LEF's size [$abstract getWidth] x [$abstract getHeight] is not the DEF's die"
}
puts $figures "die_um [format %.3f [expr {double([$die dx]) / $dbu}]] [format %.3f [expr {double([$die dy]) / $dbu}]]"

# pins of the abstract against the layout, shape for shape
set layout_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set abstract_pins {}
foreach mterm [$abstract getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract_pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set layout_pins [lsort $layout_pins]
set abstract_pins [lsort $abstract_pins]
# The edge abstract adds to a pin the block's own wire on it, so the LEF may hold more shapes than
# the DEF's pins, but every DEF pin shape must be there, and every added shape must be a pin's.
set missing 0
foreach pin $layout_pins {
  if {[lsearch -sorted -exact $abstract_pins $pin] < 0} {
    incr missing
    if {$missing <= 10} {
      puts "not in the LEF: $pin"
    }
  }
}
set pin_names [lsort -unique [lmap pin $layout_pins {lindex $pin 0}]]
set strays 0
foreach pin $abstract_pins {
  if {[lsearch -sorted -exact $pin_names [lindex $pin 0]] < 0} {
    incr strays
  }
}
if {$missing || $strays} {
  error "$level: [llength $layout_pins] pin shapes in the DEF, [llength $abstract_pins] in the LEF, $missing of the DEF's not in the LEF, $strays on pins the DEF lacks"
}
puts $figures "pins [llength [$block getBTerms]] pin_shapes [llength $layout_pins] abstract_pin_shapes [llength $abstract_pins]"

# pin order file against the layout
set expected {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  dict set expected [$bterm getName] [list [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# positions are written to 1 nm
set tolerance 0.001
set order_file [open $views/$level.pins]
set rows 0
set last {}
while {[gets $order_file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 7} {
    error "$level: pin order line not understood: $line"
  }
  lassign $line name direction side layer order x y
  if {![dict exists $expected $name]} {
    error "$level: pin order names $name, which the DEF lacks"
  }
  lassign [dict get $expected $name] layout_layer layout_x layout_y
  if {$layer ne $layout_layer || abs($x - $layout_x) > $tolerance || abs($y - $layout_y) > $tolerance} {
    error "$level: pin order gives $name at $layer $x $y, the DEF at $layout_layer $layout_x $layout_y"
  }
  set along [expr {$side in {west east} ? $y : $x}]
  if {[dict exists $last $side]} {
    lassign [dict get $last $side] last_order last_along
    if {$order != $last_order + 1 || $along < $last_along} {
      error "$level: pin $name out of order on the $side side"
    }
  } elseif {$order != 1} {
    error "$level: the $side side starts at order $order"
  }
  dict set last $side [list $order $along]
  dict unset expected $name
  incr rows
}
close $order_file
if {[dict size $expected] > 0} {
  error "$level: [dict size $expected] pins missing from the pin order, such as [lindex [dict keys $expected] 0]"
}
puts $figures "pin_order_rows $rows"

# instances, for the netlists and the GDS
set instances [open $::env(INSTANCE_LIST) w]
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  puts $instances "[$inst getName] $master"
  dict incr masters $master
}
close $instances
set master_list [open $::env(MASTER_LIST) w]
puts $master_list [join [lsort [dict keys $masters]] "\n"]
close $master_list
puts $figures "def_instances [llength [$block getInsts]]"
close $figures
