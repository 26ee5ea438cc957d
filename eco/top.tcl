foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# the release's top layout on the ECO bank's abstract
read_def $::env(RELEASE_DEF)
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
