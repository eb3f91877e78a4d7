# Lines of path, point, via and rect, as eco_def.py writes them, laid in as the net's wire, which
# they replace.
proc lay_wire {net lines} {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      path {
        set layer [$tech findLayer [lindex $words 1]]
        if {$rule ne "NULL" && [lindex $words 2] ne "taper"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
      }
      point {
        $encoder addPoint {*}[lrange $words 1 end]
      }
      via {
        set via [$tech findVia [lindex $words 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$block findVia [lindex $words 1]]] ne "NULL"} {
          $encoder addVia $via
        } else {
          error "eco: via [lindex $words 1] of net [$net getName] is not in the design"
        }
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
      default {
        error "eco: cannot lay '$line' into net [$net getName]"
      }
    }
  }
  $encoder end
}

# The net's wire turned into special wire, which the router holds as fixed shapes. Above routing
# level $top only a via's landing below is kept, since a lone via top breaks the minimum area rule.
# With $landings set, each landing also gets a pin of the net, so that the router keeps the wire
# that reaches it and does not trim it as a dead end.
proc hold_wire {net {top 0} {landings 0}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set shape [odb::dbShape]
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
      if {$top == 0 || [[$via getTopLayer] getRoutingLevel] <= $top} {
        odb::dbSBox_create $special $via $x $y NONE
        continue
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} {
          continue
        }
        set corners [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        odb::dbSBox_create $special $layer {*}$corners NONE
        if {$landings} {
          # a pin of the layer's width at the via's centre, where the route must end
          set half [expr {[$layer getWidth] / 2}]
          set bterm [odb::dbBTerm_create $net "[$net getName]__landing[incr ::landing_count]"]
          $bterm setIoType INOUT
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
          $pin setPlacementStatus FIRM
        }
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  if {[llength [$special getWires]] == 0} {
    odb::dbSWire_destroy $special
  }
}
