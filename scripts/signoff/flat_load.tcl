proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# the kit's timing groups on output pins, and the SRAM view read once a corner
suppress_msg 1140 1212

proc has_loads {driver} {
  set members [$driver connected_pin_iterator]
  set found 0
  while {!$found && [$members has_next]} {
    set pin [$members next]
    set found [expr {[$pin is_leaf] && [get_property $pin direction] eq "input"}]
  }
  $members finish
  return $found
}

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

# both levels' parasitics in one file a corner, since a second read_spef into a corner replaces the first
if {$::env(FLAT_PARASITICS) eq ""} {
  puts "note: no parasitics read, so wires count as ideal"
} else {
  foreach corner $corners {
    set spef [require_file [string map [list CORNER $corner] $::env(FLAT_PARASITICS)]]
    sta::redirect_string_begin
    set failed [catch {read_spef -corner $corner $spef} result]
    set messages [sta::redirect_string_end]
    if {$failed} {
      error $result
    }
    if {[regexp {Warning[^\n]*} $messages warning]} {
      error "parasitics that do not fit the netlist: $warning"
    }
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
  if {[llength $counts] != 4} {
    error "unparsed annotation report"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {[string match "Found * partially*" $line]} {
      break
    }
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [has_loads $pin]} {
      lappend loaded [get_full_name $pin]
    }
  }
  puts "note: [lindex $counts 1] drivers without parasitics, [llength $loaded] of them with loads,\
    [lindex $counts 3] partly annotated"
  if {$::env(FLAT_PARASITICS_COMPLETE) && [llength $loaded]} {
    error "[llength $loaded] loaded nets have no parasitics, such as [lrange $loaded 0 2]"
  }
  if {$::env(FLAT_PARASITICS_COMPLETE) && [lindex $counts 3]} {
    error "[lindex $counts 3] nets across a tile pin have parasitics on one side only"
  }
}

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc [require_file $::env(MODE_SDC)]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock pins of the listed spare flip-flops and clock gates, each tile's under every tile instance. Their
# clock pins are tied, and the clock checks leave them out of every figure.
proc spare_clock_pins {} {
  set names {}
  foreach {variable prefixes} [list TILE_SPARES [lmap instance $::tile_instances {string cat $instance /}] TOP_SPARES {{}}] {
    set path [require_file $::env($variable)]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 6} {
        error "unparsed line in $path: $line"
      }
      foreach prefix $prefixes {
        lappend names $prefix[lindex $line 0]
      }
    }
    close $stream
  }
  set pins {}
  foreach name $names {
    if {[get_cells -quiet $name] eq ""} {
      error "listed spare $name is not in the netlist"
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      dict set pins [get_full_name $pin] 0
    }
  }
  puts "note: [llength $names] listed spares, [dict size $pins] of them flip-flops and clock gates"
  return $pins
}
