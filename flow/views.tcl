source flow/hooks.tcl
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$design.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source_hook extraction_rules
extract_wires

# constraints of one mode with the budgets resolved against this tree
if {$::env(VIEW_KIND) eq "sdc"} {
  write_sdc -no_timestamp $out/${design}_$::env(VIEW_MODE).sdc
} else {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

  # mean late clock arrival at the registers, for the next level to balance its own registers against
  set report [open $out/${design}_$corner.latency w]
  foreach clock [all_clocks] {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    puts $report [format "%s %.2f" [get_name $clock] [expr {$total / $count}]]
  }
  close $report
}

# netlist, SPEF, abstract and pin order come with the slow model
if {$::env(VIEW_KIND) eq "model" && $corner eq "slow"} {
  # the kit has one set of extraction rules, so the one SPEF serves every corner
  extract_all_wires
  write_spef $out/$design.spef
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/$design.v

  # the band's blockage keeps the tile's own wires out, but the top must see the band free
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band_y0 [expr {round(($::env(CLOCK_BAND_Y) - $::env(CLOCK_BAND_HEIGHT) / 2.0) * $dbu)}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == $band_y0} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  # a block in a row is drawn in detail only near the edges where the next level meets it
  if {[info exists ::env(ABSTRACT_EDGE_WIDTH)]} {
    set abstract_drawn $out/$design.drawn.lef
    set abstract_file $out/$design.lef
    write_abstract_lef -bloat_factor 0 $abstract_drawn
    source flow/abstract_edges.tcl
    file delete $abstract_drawn
  } else {
    write_abstract_lef -bloat_factor $::env(ABSTRACT_BLOAT) $out/$design.lef
  }

  # pin order: edge, then position along it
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
          set edge west
          set along $y
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
          set along $y
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
          set along $x
        } else {
          set edge north
          set along $x
        }
        lappend pins [list $edge $along [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  set report [open $out/$design.pins w]
  puts $report "# pin direction edge layer x_um y_um"
  foreach pin [lsort -index 0 [lsort -index 1 -integer $pins]] {
    lassign $pin edge along name direction layer x y
    puts $report [format "%s %s %s %s %.3f %.3f" $name [string tolower $direction] $edge $layer $x $y]
  }
  close $report
}
