foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
