set design_input $::env(LEVEL_DIR)/scan.odb
source flow/open.tcl

# global placement, timing driven on ideal clocks
global_placement -timing_driven -density 0.68
estimate_parasitics -placement

# spare cells of a product that has them
if {[info exists ::env(SPARE_TCL)]} {
  source $::env(SPARE_TCL)
}

# scan chains by location
source flow/scan_stitch.tcl

# buffers at the ports, slew and load repair, the scan enable tree
buffer_ports
set_max_fanout 24 [current_design]
set repair_options {}
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
repair_design {*}$repair_options

# what the logic gives before timing repair, for the RTL
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $stage_dir/place.unrepaired.txt
report_worst_slack -max -digits 1 >> $stage_dir/place.unrepaired.txt
report_tns -digits 1 >> $stage_dir/place.unrepaired.txt

# setup repair on ideal clocks, then legal places
repair_timing -setup
detailed_placement
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $stage_dir/place.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $stage_dir/place.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/place.electrical.txt

set summary [open $stage_dir/place.summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary "placed_cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $stage_dir/place.v
