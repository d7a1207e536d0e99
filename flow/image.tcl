# PICTURE
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)


save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
exit
