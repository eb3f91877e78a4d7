read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(IMAGE_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
