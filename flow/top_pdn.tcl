add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps where the top has rows; M7 over everything; M8 and M9 carry power only
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.0
# M8 at the widest strap and the wide-metal spacing, because it carries the SRAM column's ground
# current sideways from the VSS bumps 25 um east of the column
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Each bump lands on three M9 straps under its 16 um pad. The bump columns are 50 um apart on each
# rail, with VDD over the SRAM column and VSS 25 um east of it. The straps are 5 um apart because
# pdngen left out every second strap, without a message, at 3.2 and 4 um. They run to the die edge,
# so that the outer rows of feed points do not depend on where the last M8 strap lies.
set bump_pitch 50.0
foreach {net column} {VDD 10.0 VSS 35.0} {
  foreach shift {-5.0 0.0 5.0} {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch $bump_pitch -offset [expr {$column + $shift}] \
      -nets $net -extend_to_boundary
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their own M5 and M6 grid down to the M4 supply pins
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# tiles: their M6 supply pins meet the top's M7 straps
define_pdn_grid -name tile -macro -cells bce_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# The tiles own M1 to M6 over their area, so the top's M5 and M6 straps are kept off them by
# blockages that last only while the grid is built.
set grid_blockages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bce_tile"} {
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend grid_blockages [odb::dbObstruction_create [ord::get_db_block] \
        [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
pdngen
foreach blockage $grid_blockages {
  odb::dbObstruction_destroy $blockage
}
