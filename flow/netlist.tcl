source flow/load.tcl
read_db $::env(PLACE_DIR)/$::env(DESIGN).odb
set block [ord::get_db_block]

# the equivalence check compares the functional ports only, so the stitched scan outputs go
foreach pattern $::env(SCAN_OUTPUTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(EQUIV_NETLIST)
