if {[file extension $design_input] eq ".v"} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
  }
  read_verilog $design_input
  link_design $::env(LEVEL)
} else {
  read_db $design_input
  foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
  }
}
read_sdc $::env(SDC)

# wire values
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set stage_dir $::env(LEVEL_DIR)
