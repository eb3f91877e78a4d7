source flow/corners.tcl
source flow/eco_wires.tcl
set out $::env(METAL_ECO_DIR)

# A scratch session from the patched DEF, since one from the database can crash. Every net
# that the patch leaves alone becomes special, with its wires as special wires, so that the
# router keeps them as fixed shapes and moves nothing but the changed nets.
read_def $out/patched.def
set block [ord::get_db_block]
set changed {}
set names [open $out/changed.txt]
foreach name [split [string trim [read $names]] \n] {
  dict set changed $name 1
}
close $names

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net setSpecial
  hold_wire $net
  incr held
}

# pieces of the changed nets that reach above the ECO's layers
set pieces {}
set data [open $out/pieces.txt]
foreach line [split [read $data] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      set net [$block findNet [lindex $words 1]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    piece {
      lassign $words - name kind
      dict set pieces $name [dict create net $net kind $kind pins {} path {} hold {}]
    }
    pin {
      dict update pieces $name piece {
        dict lappend piece pins [lindex $words 1]
      }
    }
    "" {
    }
    default {
      if {[lindex $words 0] in {path hold}} {
        set part [lindex $words 0]
      }
      dict update pieces $name piece {
        dict lappend piece $part $line
      }
    }
  }
}
close $data

# Each piece is a net of its own in this session. A held piece is fixed like the other nets, and a
# routed one keeps its wire on the ECO's layers, with the vias up to the layers above held, so
# that the router joins new pins to it and trims branches to pins that left.
lassign [split $::env(ECO_LAYERS) -] bottom top
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
dict for {name piece} $pieces {
  set net [dict get $piece net]
  if {$name ne [$net getName]} {
    set net [odb::dbNet_create $block $name]
    $net setSigType [[dict get $piece net] getSigType]
  }
  foreach pin [dict get $piece pins] {
    if {[string match PIN/* $pin]} {
      [$block findBTerm [string range $pin 4 end]] connect $net
    } else {
      regexp {^(.+)/([^/]+)$} $pin -> instance terminal
      [[$block findInst $instance] findITerm $terminal] connect $net
    }
  }
  if {[dict get $piece hold] ne ""} {
    lay_wire $net [string map {"hold " "path "} [dict get $piece hold]]
    hold_wire $net $top_level [expr {[dict get $piece kind] eq "routed"}]
  }
  if {[dict get $piece kind] eq "held"} {
    $net setSpecial
    incr held
  } elseif {[dict get $piece path] ne ""} {
    lay_wire $net [dict get $piece path]
  }
}
puts "eco: $held nets and pieces held, [dict size $changed] nets to route, [dict size $pieces] pieces"

# A hook may hold options that keep the route to metal, such as antenna cures without cells.
set route_options {}
source_hook eco_route
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
global_route

# The top layer is the ECO's own for every net. The router routes a net with wire above it anew,
# which is why the pieces above keep such wire out of the routed nets.
source_hook detailed_route
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 {*}$route_options
check_route $out/route_drc.rpt
write_def $out/routed.def
