source flow/load.tcl
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the band's own blockage keeps the tile's wires out, but the top must see the band free
set band_y0 [expr {round(($::env(CLOCK_BAND_Y) - $::env(CLOCK_BAND_HEIGHT) / 2.0) * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == $band_y0} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_abstract_lef $::env(VIEWS_DIR)/$::env(DESIGN).lef
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_slow -cell_name $::env(DESIGN) $::env(VIEWS_DIR)/$::env(DESIGN)_slow.lib
