add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M6 pairs repeat every 5.4 um, offset so that the clock band falls in the middle of a gap
set pitch 5.4
set m6_pair [expr {2 * 0.288 + 0.096}]
set gap_middle [expr {$m6_pair + ($pitch - $m6_pair) / 2.0}]
set band_from_core [expr {$::env(CLOCK_BAND_Y) - $::env(CORE_MARGIN)}]
set m6_offset [expr {fmod($band_from_core - $gap_middle + 10 * $pitch, $pitch)}]

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset \
  -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
