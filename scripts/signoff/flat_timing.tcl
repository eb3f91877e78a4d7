source [file dirname [info script]]/flat_load.tcl

set mode $::env(CHECK_MODE)
set out $::env(REPORT_DIR)
file mkdir $out
set failed 0
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set wns [worst_slack -corner $corner -$side]
    set tns [total_negative_slack -corner $corner -$side]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
      error "no $check slack at $corner in $mode"
    }
    set verdict pass
    if {$wns < 0} {
      set verdict FAIL
      incr failed
    }
    puts [format "%s %s/%s/%s: wns %.1f ps, tns %.1f ps" $verdict $check $mode $corner $wns $tns]
    report_checks -path_delay $side -scenes $corner -group_path_count 20 -format end > $out/${check}_$corner.rpt
    report_checks -path_delay $side -scenes $corner -group_path_count 3 -fields {slew cap fanout} >> $out/${check}_$corner.rpt
  }
}

if {$failed} {
  puts "flat timing $mode: $failed of [expr {2 * [llength $corners]}] checks have negative slack"
  exit 1
}
puts "flat timing $mode: setup and hold met at $corners"
