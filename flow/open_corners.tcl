# slow and fast corners, named before any library is read
define_corners slow fast
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $design_input

# the port budgets follow the tree once it is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# wire values
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set stage_dir $::env(LEVEL_DIR)

# figures of a stage for the run table
proc write_summary {file} {
  set summary [open $file w]
  puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  foreach corner {slow fast} {
    puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  }
  set cells 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  close $summary
}

proc write_paths {prefix} {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.paths.txt
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $prefix.hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
}
