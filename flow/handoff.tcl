set design $::env(DESIGN)
set out $::env(HANDOFF_LEVEL_DIR)

read_db $::env(FINAL_DIR)/$design.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# netlist with fill, decap and taps, and their supply connections
write_verilog -include_pwr_gnd $out/${design}_physical.v

# The kit's rules hold one model, so every extraction corner is this one extraction under its
# corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $out/${design}_$corner.spef
}

# pin order: each signal pin's side, then its place along that side from the south or west
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} {
        set side west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set along $y
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set along $x
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set along $x
      } else {
        error "pin [$bterm getName] does not reach the die edge"
      }
      dict lappend pins $side [list $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

set report [open $out/$design.pins w]
puts $report "# pin direction side layer order x_um y_um"
foreach side {west north east south} {
  if {![dict exists $pins $side]} {
    continue
  }
  set order 0
  foreach pin [lsort -integer -index 0 [dict get $pins $side]] {
    lassign $pin along name direction layer x y
    incr order
    puts $report [format "%s %s %s %s %d %.3f %.3f" $name $direction $side $layer $order $x $y]
  }
}
close $report

# spare cells as built, for metal-only fixes: origin, orientation and the net on each input
set spares [open $out/$design.spares w]
puts $spares "# instance master x_um y_um orient tied_inputs"
set count 0
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set tied {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      lappend tied "[$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
  puts $spares [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$inst getOrient] [expr {$tied eq "" ? "-" : [join $tied ,]}]]
  incr count
}
close $spares
if {$count == 0} {
  error "no instance named $::env(SPARE_PREFIX)* in the final database"
}
