proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# the kit's timing groups on output pins, and the SRAM view read once a corner
suppress_msg 1140 1212

set corners $::env(CHECK_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner [require_file $lib]
  }
}

# every tile copy is linked to the tile's own netlist
read_verilog [require_file $::env(TILE_NETLIST)]
read_verilog [require_file $::env(TOP_NETLIST)]
link_design $::env(TOP_DESIGN)
set tile_instances $::env(TILE_INSTANCES)
foreach instance $tile_instances {
  if {[get_cells -quiet $instance] eq ""} {
    error "no tile instance $instance in $::env(TOP_NETLIST)"
  }
}

# parasitics of each level, where CORNER in a file name stands for the corner
if {$::env(TILE_PARASITICS) eq "" || $::env(TOP_PARASITICS) eq ""} {
  puts "note: no parasitics read, so wires count as ideal"
} else {
  foreach corner $corners {
    set tile_spef [require_file [string map [list CORNER $corner] $::env(TILE_PARASITICS)]]
    foreach instance $tile_instances {
      read_spef -corner $corner -path $instance $tile_spef
    }
    read_spef -corner $corner [require_file [string map [list CORNER $corner] $::env(TOP_PARASITICS)]]
  }
}

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc [require_file $::env(MODE_SDC)]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
