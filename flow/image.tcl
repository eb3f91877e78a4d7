read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PLACE_DIR)/$::env(DESIGN).def
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PLACE_DIR)/$::env(DESIGN).png
