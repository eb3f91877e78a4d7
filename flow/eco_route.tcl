source flow/corners.tcl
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

set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco: $held nets held, [dict size $changed] to route"

# A hook may hold the router's own means to keep new wires on the ECO's layers, and options that
# keep the route to metal, such as antenna cures without cells.
lassign [split $::env(ECO_LAYERS) -] bottom top
set route_options {}
source_hook eco_route
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
global_route

# Kept wires may reach above the ECO's layers, and the router routes such nets anew under a lower
# top layer, so with kept wires its top stays at the level's own.
if {$::env(ECO_KEEP_WIRES)} {
  set top $::env(MAX_ROUTING_LAYER)
}
source_hook detailed_route
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 {*}$route_options
check_route $out/route_drc.rpt
write_def $out/routed.def
