set level $::env(LEVEL)
set views $::env(VIEW_DIR)
set figures [open $::env(FIGURES) a]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_verilog $views/${level}_physical.v
link_design $level

set block [ord::get_db_block]
set instances [open $::env(INSTANCE_LIST) w]
foreach inst [$block getInsts] {
  puts $instances "[$inst getName] [[$inst getMaster] getName]"
}
close $instances
puts $figures "physical_netlist_instances [llength [$block getInsts]]"

# every cell tied to both rails
set unpowered 0
foreach inst [$block getInsts] {
  set rails 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr rails
    }
  }
  if {$rails < 2} {
    incr unpowered
  }
}
if {$unpowered > 0} {
  error "$level: $unpowered instances of the physical netlist lack a supply connection"
}
close $figures
