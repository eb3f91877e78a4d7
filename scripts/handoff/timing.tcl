set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set figures [open $::env(FIGURES) a]

foreach lib [concat $::env(CELL_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $views/$level.v
link_design $level
read_sdc $views/${level}_$::env(MODE).sdc
read_spef $views/${level}_$corner.spef
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
puts $annotation

# A driver without a load has no wire and so no parasitics, for instance an adder's unused carry.
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> partial] && $partial > 0} {
    error "$level: $partial drivers partly without parasitics"
  }
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "$level: unannotated driver $name not found"
    }
    set net [get_nets -of_objects $pin]
    # an output left without a net, as an adder's carry once repair has taken it from a majority gate
    if {$net eq "NULL" || [llength $net] == 0} {
      incr unloaded
      continue
    }
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      error "$level: no parasitics for $name, which drives a load"
    }
    incr unloaded
  }
}
puts $figures "spef_${corner}_unloaded_drivers $unloaded"

report_checks -path_delay min_max -digits 2

puts $figures "timing_${corner}_setup_ps [format %.2f [worst_slack -max]]"
puts $figures "timing_${corner}_hold_ps [format %.2f [worst_slack -min]]"
puts $figures "netlist_instances [llength [get_cells *]]"
if {[info exists ::env(INSTANCE_LIST)]} {
  set instances [open $::env(INSTANCE_LIST) w]
  foreach cell [get_cells *] {
    puts $instances "[get_full_name $cell] [get_property $cell ref_name]"
  }
  close $instances
}

# the level's own model, read after the link so that the netlist keeps the level's name
read_liberty $views/${level}_$corner.lib
set model [get_lib_cells */$level]
if {[llength $model] != 1} {
  error "$level: [llength $model] cells of that name in the Liberty of $corner"
}
# a bus is listed by its name and by each bit, the netlist's ports by bit only
set buses {}
foreach pin [get_lib_pins -of_objects $model] {
  if {[regexp {^([^\[]+)\[} [get_property $pin name] -> bus]} {
    dict set buses $bus 1
  }
}
set model_pins {}
foreach pin [get_lib_pins -of_objects $model] {
  set name [get_property $pin name]
  if {![dict exists $buses $name]} {
    lappend model_pins [list $name [get_property $pin direction]]
  }
}
set netlist_pins {}
foreach port [get_ports *] {
  lappend netlist_pins [list [get_property $port name] [get_property $port direction]]
}
set model_pins [lsort -unique $model_pins]
set netlist_pins [lsort -unique $netlist_pins]
if {$model_pins ne $netlist_pins} {
  error "$level: the $corner model's pins differ from the netlist's ports"
}
puts $figures "liberty_${corner}_pins [llength $model_pins]"
close $figures
