source flow/corners.tcl
load_stage $::env(PLACE_DIR)/$::env(DESIGN).odb 0
set out $::env(CTS_DIR)
set block [ord::get_db_block]

# a macro whose pins miss their layer's tracks gives the router no access to them, so it is moved
# onto the nearest track here; the move is reported and should go back into the floorplan
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set center [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set index [lsearch -bisect -integer $tracks $center]
    set below [lindex $tracks $index]
    set above [lindex $tracks [expr {$index + 1}]]
    set shift [expr {$center - $below <= $above - $center ? $below - $center : $above - $center}]
    if {$shift != 0} {
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + $shift}]
      $inst setPlacementStatus $status
      puts "cts: [$inst getName] moved by $shift database units onto the [$layer getName] tracks"
      incr moved
    }
    break
  }
}
if {$moved > 0} {
  detailed_placement
}
estimate_parasitics -placement

# tree from the clock pins on the west edge
set_cts_config -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
source_hook cts
if {$::env(CLOCK_TRUNK)} {
  source flow/clock_trunk.tcl
  detach_blocks
}
if {![source_hook clock_tree]} {
  clock_tree_synthesis
}
set_propagated_clock [all_clocks]

# blocks on trunks along the row, SRAMs on the register tree, and the registers at the blocks' mean arrival
if {$::env(CLOCK_TRUNK)} {
  hang_srams
  set latency [open [lindex $::env(BLOCK_LATENCY_FILES) 0]]
  foreach {clock mean} [read $latency] {
    build_trunk $clock
    balance_top_tree $clock $mean
  }
  close $latency
}
detailed_placement
estimate_parasitics -placement
report_clock_skew > $out/skew_tree.rpt
report_clock_latency > $out/latency_tree.rpt

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# setup at slow, then hold at fast with margin for the flat timing at the top
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# the kit's delay cells give about twice the hold delay of a buffer for their area
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/report.tcl
report_stage $out
write_db $out/$::env(DESIGN).odb
