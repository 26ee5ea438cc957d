foreach lib $::env(BANK_LIBS) {
  read_liberty $lib
}
read_db $::env(BANK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The model would count the port driver into every arc, and the top derates
# the bank as a cell, so the model is written from a copy of the constraints
# without set_driving_cell and set_timing_derate.
set views $::env(VIEWS_DIR)
file mkdir $views
set source [open $::env(BANK_SDC)]
set copy [open $views/rce_bank.model.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {set_driving_cell|set_timing_derate} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# a routed bank is timed on its own extracted wires and built tree
set spef [file rootname $::env(BANK_DB)].spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $views/rce_bank.model.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_sdc $views/rce_bank.model.sdc
  estimate_parasitics -placement
}
set corner [string tolower $::env(CORNER)]
write_abstract_lef -bloat_occupied_layers $views/rce_bank.lef
write_timing_model -library_name rce_bank_$corner -cell_name rce_bank $views/rce_bank_$corner.lib
