source flow/load.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set out $::env(METAL_ECO_DIR)
set prefix $::env(SPARE_PREFIX)

# the start as the comparisons read it
write_def $out/start.def
drt::check_drc -output_file $out/start_drc.rpt

# spares: the prefix in the database, cross-checked with the placement's list
source flow/spare_list.tcl
set listed {}
foreach line [read_spare_list $::env(ECO_SPARE_LIST)] {
  dict set listed [lindex $line 0] 1
}
set spares {}
set unlisted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $prefix* $name]} {
    if {[dict exists $listed $name]} {
      dict set spares $name 1
    } else {
      lappend unlisted $name
    }
  }
}
set missing [expr {[dict size $listed] - [dict size $spares]}]

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# INST/PIN to an instance terminal, or a reason
proc find_pin {text} {
  if {![regexp {^(.+)/([^/]+)$} $text -> inst_name pin_name]} {
    return [list "" "$text is not INST/PIN"]
  }
  set inst [find_instance $inst_name]
  if {$inst eq "NULL"} {
    return [list "" "no cell $inst_name"]
  }
  set master [$inst getMaster]
  if {[$master findMTerm $pin_name] eq "NULL"} {
    return [list "" "pin $pin_name does not exist on $inst_name ([$master getName])"]
  }
  return [list [$inst findITerm $pin_name] ""]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "INPUT" && [lsearch {POWER GROUND} [$mterm getSigType]] < 0}]
}

# the pin's outline in database units, for the split of nets that reach above the ECO's layers
proc pin_box {pin} {
  if {[string match PIN/* $pin]} {
    set box [[$::block findBTerm [string range $pin 4 end]] getBBox]
  } else {
    set box [[lindex [find_pin $pin] 0] getBBox]
  }
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [lsort $pins]
}

# dont_touch is lifted for the edit and set again after it
set untouched {}
proc free {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::untouched $object
  }
}

# patch lines, with the nets named by a pin resolved on the start
set problems {}
set lines {}
set new_nets {}
set patch [open $::env(ECO_PATCH)]
set number 0
foreach line [split [read $patch] \n] {
  incr number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {$words eq ""} {
    continue
  }
  set keyword [lindex $words 0]
  set arguments [lrange $words 1 end]
  if {$keyword eq "net" && ([llength $arguments] == 1 || [llength $arguments] == 2 && [lindex $arguments 1] eq "new")} {
    set name [lindex $arguments 0]
    set net ""
    if {[llength $arguments] == 2} {
      if {[string first / $name] >= 0 || [$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
        lappend problems "line $number: new net $name needs a plain name that is not in use"
      }
      dict set new_nets $name 1
    } elseif {[string first / $name] >= 0} {
      lassign [find_pin $name] iterm reason
      if {$reason ne ""} {
        lappend problems "line $number: $reason"
      } elseif {[set net [$iterm getNet]] eq "NULL"} {
        lappend problems "line $number: $name is on no net"
      }
    } elseif {[set net [$block findNet $name]] eq "NULL"} {
      lappend problems "line $number: no net $name"
    }
    if {$net eq "NULL"} {
      set net ""
    } elseif {$net ne "" && [$net isSpecial]} {
      lappend problems "line $number: [$net getName] is a supply net"
      set net ""
    }
    lappend lines [list $number net $arguments $net]
  } elseif {[lsearch {break join} $keyword] >= 0 && [llength $arguments] == 1} {
    lappend lines [list $number $keyword [lindex $arguments 0] ""]
  } else {
    lappend problems "line $number: cannot read '[string trim $line]'"
  }
}
close $patch

# the edits, in order
set net ""
set before {}
set spliced {}
set broken {}
set used {}
foreach entry $lines {
  lassign $entry number keyword argument resolved
  if {$keyword eq "net"} {
    set net $resolved
    if {[llength $argument] == 2} {
      set name [lindex $argument 0]
      if {[string first / $name] < 0 && [$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        dict set before $name new
      }
    }
    if {$net eq ""} {
      set net unknown
    }
    continue
  }
  if {$net eq ""} {
    lappend problems "line $number: $keyword $argument comes before any net line"
    continue
  }
  if {$net eq "unknown"} {
    continue
  }
  lassign [find_pin $argument] iterm reason
  if {$reason ne ""} {
    lappend problems "line $number: $reason"
    continue
  }
  set inst [$iterm getInst]
  set spare [dict exists $spares [$inst getName]]
  if {[lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0} {
    lappend problems "line $number: $argument is a supply pin"
    continue
  }
  if {!$spare && [string match $prefix* [$inst getName]]} {
    lappend problems "line $number: [$inst getName] is not a listed spare (missing from $::env(ECO_SPARE_LIST))"
    continue
  }
  if {!$spare && ![is_input $iterm]} {
    lappend problems "line $number: [$inst getName] is not a listed spare, and of an existing cell only an input may be spliced"
    continue
  }
  set old [$iterm getNet]
  if {$keyword eq "break" && ($old eq "NULL" || $old ne $net)} {
    lappend problems "line $number: $argument is not on [$net getName]"
    continue
  }
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && ![dict exists $before [$touched getName]]} {
      dict set before [$touched getName] [net_pins $touched]
    }
  }
  if {$spare} {
    dict set used [$inst getName] 1
  }
  free $inst
  if {$old ne "NULL"} {
    free $old
  }
  $iterm disconnect
  if {$keyword eq "join"} {
    free $net
    $iterm connect $net
    dict unset broken $iterm
    if {!$spare} {
      dict set spliced $iterm $net
    }
  } else {
    dict set broken $iterm 1
  }
}

# no input left open, one driver a net, and a spliced input driven by a spare
foreach iterm [dict keys $broken] {
  if {[is_input $iterm]} {
    lappend problems "[pin_name $iterm] is left unconnected"
  }
}
set changed {}
foreach name [dict keys $before] {
  set net [$block findNet $name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[lsearch {OUTPUT INOUT} [[$iterm getMTerm] getIoType]] >= 0} {
      lappend drivers [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[lsearch {INPUT INOUT} [$bterm getIoType]] >= 0} {
      lappend drivers PIN/[$bterm getName]
    }
  }
  if {[llength $drivers] > 1} {
    lappend problems "net $name would have [llength $drivers] drivers: [join $drivers {, }]"
  }
  dict set driver_of $name $drivers
  if {[dict get $before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
dict for {iterm net} $spliced {
  set drivers [dict get $driver_of [$net getName]]
  if {[llength $drivers] != 1 || ![dict exists $spares [lindex [split [lindex $drivers 0] /] 0]]} {
    lappend problems "[pin_name $iterm] joins [$net getName], whose driver is not a spare"
  }
}

if {$changed eq "" && $problems eq ""} {
  lappend problems "the patch changes no net"
}
if {$problems ne ""} {
  foreach problem $problems {
    puts "eco: refused: $problem"
  }
  error "eco: patch $::env(ECO_PATCH) refused, [llength $problems] problems"
}
foreach object $untouched {
  $object setDoNotTouch 1
}

# With ECO_KEEP_WIRES a changed net keeps its wires, and the router trims the branches to pins
# that left and adds branches to new ones, so that its wires above the ECO's layers stay as they
# were. Otherwise every changed net is routed anew.
set summary [open $out/patch.txt w]
set names [open $out/changed.txt w]
set pin_file [open $out/pins.txt w]
puts $summary "spares: [dict size $spares] in the database and the list, [llength $unlisted] unlisted, $missing listed but absent"
puts $summary "spares used: [llength [dict keys $used]]"
foreach name [lsort [dict keys $used]] {
  puts $summary "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $summary "changed nets: [llength $changed]"
foreach net $changed {
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict get $before $name] eq "new"} {
    set kind new
    set gained $pins
    set lost {}
  } else {
    set kind changed
    set gained {}
    set lost {}
    foreach pin $pins {
      if {[lsearch -exact [dict get $before $name] $pin] < 0} {
        lappend gained $pin
      }
    }
    foreach pin [dict get $before $name] {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend lost $pin
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$::env(ECO_KEEP_WIRES)} {
    odb::dbWire_destroy $wire
    set kind "$kind, wires removed"
  }
  set edits $kind
  if {$gained ne ""} {
    append edits ", joined by [join $gained {, }]"
  }
  if {$lost ne ""} {
    append edits ", left by [join $lost {, }]"
  }
  puts $summary "  $name: $edits"
  puts $names $name
  foreach pin [concat $pins $lost] {
    set state old
    if {[lsearch -exact $lost $pin] >= 0} {
      set state lost
    } elseif {[lsearch -exact $gained $pin] >= 0} {
      set state gained
    }
    puts $pin_file "$name $pin $state [pin_box $pin]"
  }
}
close $summary
close $names
close $pin_file

write_db $out/patched.odb
write_def $out/patched.def
