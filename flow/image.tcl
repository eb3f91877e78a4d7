read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PLACE_DIR)/$::env(DESIGN).def

set options [list -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(IMAGE_AREA) ne ""} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image {*}$options $::env(IMAGE_FILE)
