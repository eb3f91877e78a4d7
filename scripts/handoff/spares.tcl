source [file join [file dirname [info script]] ../../flow/spare_list.tcl]

set level $::env(LEVEL)
set views $::env(VIEW_DIR)
set figures [open $::env(FIGURES) a]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $views/$level.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# each listed spare in the DEF with its master, origin, orientation and input nets; positions are written to 1 nm
set listed {}
set problems {}
foreach line [read_spare_list $::env(SPARE_LIST)] {
  lassign $line name master x y orient tied
  dict set listed $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is not in the DEF"
    continue
  }
  lassign [$inst getLocation] layout_x layout_y
  if {[[$inst getMaster] getName] ne $master || abs($x * $dbu - $layout_x) > 1 || abs($y * $dbu - $layout_y) > 1 \
        || [$inst getOrient] ne $orient} {
    lappend problems "$name listed as $master at $x $y $orient, the DEF has [[$inst getMaster] getName] at\
      [expr {double($layout_x) / $dbu}] [expr {double($layout_y) / $dbu}] [$inst getOrient]"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      dict set inputs [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  set expected {}
  if {$tied ne "-"} {
    foreach pair [split $tied ,] {
      lassign [split $pair =] pin net
      dict set expected $pin $net
    }
  }
  if {[lsort -stride 2 $inputs] ne [lsort -stride 2 $expected]} {
    lappend problems "$name inputs [join $inputs { }] in the DEF, [join $expected { }] in the list"
  }
}

# every spare of the DEF listed, as many as the placement listed
set unlisted 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    incr unlisted
  }
}
if {$unlisted} {
  lappend problems "$unlisted spares of the DEF are not listed"
}
set placed [llength [read_spare_list $::env(PLACE_SPARES)]]
if {$placed != [dict size $listed]} {
  lappend problems "[dict size $listed] spares listed, $placed in the placement's list $::env(PLACE_SPARES)"
}
if {[llength $problems]} {
  error "$level: [llength $problems] spare list problems, such as [lindex $problems 0]"
}
puts $figures "spares [dict size $listed]"
close $figures
