read_db $::env(REGRID_INPUT)

# The supply pins are the old straps' ends at the die edge, so they go with the straps.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

source $::env(REGRID_PDN)
write_def $::env(REGRID_OUTPUT)
