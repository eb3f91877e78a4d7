proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  set twins [dict create]
  foreach pair $::env(SCAN_FLOP_MAP) {
    dict set twins {*}[split $pair :]
  }

  # a new instance takes the old one's name and nets, because the scan twin has more pins
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([^_]+)_(.+)$} $master -> base suffix] || ![dict exists $twins $base]} {
      continue
    }
    set twin [$db findMaster "[dict get $twins $base]_$suffix"]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped for scan flops"
}

proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        return [clock_source [$clock_pin getNet]]
      }
    }
  }
  return ""
}

# the flop or port behind a net, through buffers and inverters, since synthesis may put an
# inverter between a synchronizer's first stage and the register that it samples
proc data_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc net_of {object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name [string map {/ _} [$object getName]]
    if {[string match *dbITerm* $object]} {
      set name "[[$object getInst] getName]_[[$object getMTerm] getName]"
    }
    set net [odb::dbNet_create $block "scan_$name"]
    $object connect $net
  }
  return $net
}

proc scan_endpoint {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return $bterm
  }
  lassign [split $name /] inst pin
  return [[$block findInst $inst] findITerm $pin]
}

proc endpoint_y {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc stitch_scan_chains {record} {
  set block [ord::get_db_block]

  # scan flops by clock, with their synchronizer first stages marked
  set flops [dict create]
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    dict set domain [$inst getName] $clock
    dict lappend flops $clock $inst
  }
  set first_stages [dict create]
  dict for {name clock} $domain {
    set source [data_source [[[$block findInst $name] findITerm D] getNet]]
    if {$source eq "port" || ([dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
      dict set first_stages $name 1
    }
  }
  puts "scan: [dict size $first_stages] flops sample a port or the other clock and end no segment"

  # segments of one clock take bands of equal flop count, from the south, in the order of their pins
  set out [open $record w]
  dict for {clock segments} $::env(SCAN_SEGMENTS) {
    set sorted {}
    foreach segment $segments {
      lassign $segment chain direction from to
      lappend sorted [list [endpoint_y [scan_endpoint $from]] $segment]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set members {}
    foreach inst [dict get $flops $clock] {
      set box [$inst getBBox]
      lappend members [list [$inst getName] [$box xMin] [$box yMin]]
    }
    set members [lsort -integer -index 2 $members]
    set count [llength $sorted]
    set total [llength $members]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sorted $index 1] chain direction from to
      set band [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
      set band [lsort -integer -index 1 $band]
      if {$direction eq "west"} {
        set band [lreverse $band]
      }
      set order {}
      foreach member $band {
        lappend order [lindex $member 0]
      }

      # a synchronizer's first stage never drives the segment's output
      set last [expr {[llength $order] - 1}]
      for {set spare $last} {$spare >= 0 && [dict exists $first_stages [lindex $order $spare]]} {incr spare -1} {}
      if {$spare >= 0 && $spare != $last} {
        set moved [lindex $order $spare]
        set order [lreplace $order $spare $spare]
        lappend order $moved
      }

      set previous [net_of [scan_endpoint $from]]
      foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN]]
      }
      set output [scan_endpoint $to]
      set old [$output getNet]
      if {$old ne "NULL"} {
        $output disconnect
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
      $output connect $previous
      puts $out "chain $chain $direction $clock $from $to [llength $order] $order"
    }
  }
  close $out
}
