# a cell with one signal input and one signal output only repeats the clock
set repeater_of {}
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeater_of $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    dict set ::repeater_of $name [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
  }
  return [dict get $::repeater_of $name]
}
