read_db $::env(VIEW_DB)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)

# wire values as in the flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}

file mkdir $::env(VIEW_DIR)
estimate_parasitics -placement -spef_file $::env(VIEW_DIR)/estimate.spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(VIEW_DIR)/netlist.v
